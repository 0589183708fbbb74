Run 14: the engineering change against run 13's misses, and sign-off
=====================================================================

Run 13 (``runs/13_clean_signoff.rst``) reached ``SIGNOFF FAIL`` on three classes, each found
on the routed database only:

- ``slack``: -10.3 ps at SS in ``func`` and ``bist`` on three paths to the workspace macro's
  write data, after the engineering change had repaired them to +5.1 ps on estimated wires;
- ``clocks``: 113 clock pins over 60 ps of slew at TT, worst 112.0 ps, on seven nets;
- ``drc``: two M6.W.3 markers at (84.94, 50.77) um.

This run changes only the engineering change (``flow/eco*.tcl``, ``flow/eco_spef_filter.py``
and its Makefile rule). Its other stages are those of run 13: the flow's inputs (RTL,
constraints and every other flow script) hash the same as run 13's checkout of ``a36c82a``,
so the Makefile took run 13's results from synthesis to detailed routing as they stood
(``build/flow/inputs.sha`` equal; a copy of run 13's build folder without its ``eco``
variant), and ran the change, the final report and GDS, sign-off and the own checks. Every
command is ``make signoff JOBS=14`` in a clean clone of the commit named, with ``build``
linked to that folder.

Causes
------

Each miss was read at its place before anything changed:

- Clock slew. A typical-corner session on run 13's final database and sign-off's TT SPEF
  found the same 113 pins and 112.0 ps as sign-off, on five BUFx16f leaf nets of 60
  registers (bounding boxes up to 39 x 28 um, the tree builder's clusters) and two ICGx4
  gates of 32. The flow's sessions load only SS and FF, where these nets read 73 to 114 ps
  and wire-dominated and gate-dominated nets scale differently (SS over TT 1.02 to 1.42), so
  the check has to be made at TT.
- DRC. The two markers are the two vertical edges of a 100 x 64 nm M6 rectangle between a
  V5 and a V6 cut at the output of the halfway trunk buffer: the trunk's routing rule gives
  M6 and M7 a width of 64 nm, an even multiple of the 32 nm minimum, which M6.W.3 and
  M7.W.3 reject, and which the kit's width table (32, 160, 288, 416, 544 nm) leaves out. It
  shows only where a short M6 piece ends alone.
- Setup. A session on run 13's final database with its extracted parasitics gave the same
  -10.3 ps as sign-off. A threshold-only repair there (``repair_timing -sequence vt_swap``)
  reached +5.1 ps with 24 swaps and no wire changed.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Commit
     - Change
     - Outcome
   * - ``85ea985``
     - The change lists clock nets over 52 ps at TT in a session of its own and splits each
       by a copy of its driver; sets the trunk rule's width to 32 nm on M6 and M7 and routes
       the trunk again; after routing, repairs setup by threshold swaps that keep every
       outline and pin shape.
     - 35 nets split (14 leaf buffers, 21 gates), 258 cells added, estimated +6.7 ps setup
       and +10.0 ps hold. The first routing attempt stopped at 30% of its first pass with
       DRT-1231 on ``net11642`` (a scan-enable pin of ``gen_hist[0]``); the second, in a new
       session, routed to 0 violations in 2,612 s (35.9 GB). Extracted: setup -8.6 ps, taken
       to +13.8 ps by 22 swaps; hold **-9.2 ps** at FF (-22.4 ps in all, behind the split leaf
       ``clknet_leaf_11_core_clk_regs``); slew 320 to 343 ps on 15 scan-enable pins of
       register-bank gates. Worst clock slew at TT 51.8 ps (own session). Stopped before the
       final report.
   * - ``dc8c948``
     - A second round of the same scripts on the first round's routed and filled result.
     - Its repair found 14 slew and 52 hold misses and added 69 cells; its detailed routing
       counted 2.59 million violations at the end of the first pass (0 at 20%), with 298
       ``Error2: bp.y() >= ep.y()`` lines. Stopped; not diagnosed.
   * - ``dfd34e2``
     - One round; the split moved after the extracted parasitics are read, so that the timer
       estimates the rewired nets; slew repaired 10% inside the limit.
     - ``repair_design`` stopped with EST-0104 (inconsistent parasitics state).
   * - ``e70302d``
     - The split before the estimate again; the 89 nets on every split driver and its copy
       and the two trunk nets are left out of the copy of the extracted SPEF that is read
       over the estimate, so that they keep their placement estimate.
     - this run, below

The first attempt's hold and slew misses came from the parasitics that the change read: the
split nets, their parent nets and the scan-enable nets of the copied gates kept the extracted
parasitics of their old pins (read again over the estimate by name), so the repair saw
neither the later clock behind a moved leaf buffer nor the longer scan-enable nets.

The change of this run
----------------------

.. code-block:: text

   ECO: 13719 clock pins on 734 nets at TT, worst 112.0 ps on clknet_leaf_7_core_clk_regs; 35 nets over 52 ps listed
   ECO figures as routed (run 13's routed database): setup -14.6 ps (TNS -84.6), hold -5.6 ps
   ECO: clock trunk width on M6 0.064 -> 0.032 um, on M7 0.064 -> 0.032 um, 2 trunk nets
   SPEF filter: 82992 nets read, 89 left out for estimates, 35 named nets not in the SPEF (new)
   repair_design: 23 slew violations, 4 resized, 25 buffers in 21 nets
   repair_setup: 51 endpoints, 4 buffers, 2 resized
   repair_hold: 784 endpoints, 99 hold buffers
   after repair, estimated: setup +7.3 ps, hold +10.0 ps
   ECO: 344 cells added, 385 new, resized or moved, 746 nets touched, wires of 402 nets removed

Routing: the first attempt stopped at 30% of its first pass with DRT-1231 on ``net11642``
(pin ``gen_hist[0].u_lane.write_word[59]$_DFF_P_/SE``), as in run 13 and in the first
attempt above. The database it wrote back has 747 nets without wires, exactly the change's
746 and the stopped net, so the stopped pass left nothing in it. The second attempt, in a
new session, routed to 0 violations in 2,495 s (36.6 GB peak).

.. code-block:: text

   after the change, extracted:     setup -11.5 ps (TNS -38.0), hold -12.0 ps (TNS -36.1)
   threshold swap:                  31 cells swapped with wires unchanged, 1 swap taken back
                                    (_087898_ AO32x1_ASAP7_75t_L -> AO32x2_ASAP7_75t_L, pins differ)
   after the swap, extracted:       setup +11.5 ps, hold -12.0 ps (TNS -36.1)
   slew over 320 ps:                6 scan-enable pins of u_fetch.g_lane[1] gates, up to 325.5 ps

Sign-off
--------

``make signoff`` went on to the final report and GDS and to ``signoff run ... --record``
(``runs/signoff.csv`` changed by it). ``signoff/pending`` had lost the rows of run 13's
setup, clock-slew and M6.W.3 misses (``ea46a69``, pulled into the run's clone while it
routed; it changes no input of the flow), so that sign-off judged them again.

.. code-block:: text

   SIGNOFF FAIL fecamp_hle (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  clocks       15 of 15 items (TT clock slew: no pin over 60 ps; run 13: 113)
   PASS  ir           drop 1.37% at 73.20 mW (estimate)
   PASS  rtl, equiv, gatesim (24 of 24), bench, coverage, mutants, power, crossings, sdc, ...
   FAIL  slack        setup met in every mode and corner (+11.5 ps at SS, after the swap);
                      hold -12.6 ps at SS, -9.0 ps at TT: scan_in[6] to u_builder.ring[90]$_DFFE_PP_/SI
                      (1 endpoint); -8.6 ps at FF: u_input.queue_read_slot to _132895_/D (9 endpoints)
   FAIL  electrical   6 scan-enable pins of u_fetch.g_lane[1] gates at 325.5 ps against 320 ps
   FAIL  routing      Min_Area M2 30,000, M3 2,010, M4 1,634, M5 803, M6 70; Corner_Spacing M2 776,
                      M3 5,500, M4 1,447, M5 70, M6 9, M7 2; end-of-line and spacing on M3 and M4 34
   FAIL  drc          (104 of 520 windows) V1.M2.EN.2 28,937, M3.S.6 2,161, M2.S.6 372, V1.S.3 10,
                      M4.S.2 4, M2.S.2 1; gds/wires: 9 M2 shapes of the database missing from the GDS;
                      no M6.W.3 marker
   FAIL  lvs          gds/wires, the same 9 shapes

The final report's GDS merge warned nine times "Joining path (or parts of it) because of
short-edged begin or end segments (layer M2)", at the places of the nine missing shapes; the
DEF paths there carry two vias at one point (for example ``NEW M2 ( 201429 138861 )
( 201789 * ) VIA23 ( * 138699 ) VIA23 VIA12``). Run 13's merge gave none.

Diagnosis
---------

- Clock slew, trunk rule and setup are closed at their causes as the change can reach them:
  ``clocks`` passes, no M6.W.3 marker remains, and setup passed after the threshold swap.
- Routing, DRC and LVS. The router ended with 0 violations, and the database that the
  DRT-1231 retry wrote has no wire from the stopped pass (747 nets without wires, exactly the
  change's own and the stopped net). What follows the routing is the same as in run 13
  (antennas, fill, extraction) except the threshold swap, which detaches every wire, swaps
  masters and attaches the wires again. A test clears it: on run 13's final database the
  DEF written after detaching every wire, swapping seven masters by the same repair and
  attaching the wires again equals the DEF written before, apart from the seven masters
  (and a detach and attach alone changes nothing). The other step that run 13 did not have
  is routing in a new session on the database that the stopped session wrote; the second
  round tried above also read a database made that way, and began with 2.59 million
  violations. That is the remaining suspect, not confirmed by a run (design review T-7).
- Hold and slew. The nets that the split rewired were estimated from placement, and the
  routed ones came out slower: the moved leaf buffers' input wires (in the first attempt,
  ``clkbuf_leaf_11_core_clk_regs`` took
  69 ps at FF from its parent's output to its own) and the scan-enable nets of the gate
  copies (325.5 ps where the repair aimed at 288 ps). The ``scan_in[6]`` path has no hold
  cell: the first flop of chain 6 sits on a leaf 51 ps later than the port's reference
  register, and the repair's estimate showed it met (design review T-6).

Not done: the own checks of ``make checks`` were still running when the work was landed
(see below for what had finished), and the hand-off views of this run were not checked. The
flow at ``7047685`` left the swap out on the first suspicion; ``7047685`` was taken back after
the test above, so the flow at the head of the repository is run 14's.

Own checks
----------

Run beside ``make checks`` on the final database with the change's extracted SPEF
(``6_final.spef``), before the views existed; on a database that sign-off's routing check
fails, so the figures below stand on damaged wires:

.. code-block:: text

   clock_tree   FAIL   SRAM offset only. Insertion 332.4 ps in func and bist, 330.7 ps in shift
                       at SS (limit 350; run 13: 329.9), 237.5 ps at FF; skew 75.2 ps at SS
                       (limit 80; run 13: 68.8), 60.3 ps at FF; trunk 134.4 ps (budget 100);
                       one ICG level everywhere. SRAM offset 54.7 ps at SS, 34.9 ps at FF
                       (u_code_table0; limit 20; run 13: 52.2 and 41.2). The registers that
                       drive one macro spread over up to 48 ps among themselves
                       (u_lit_buf1: -22.7 to +25.4 ps from its pin)
   hold_cells   PASS   7,361 hold delay cells, 127 at the 2,064 SRAM input pins (run 13: 7,091, 122)
   layout       PASS   81,673 cells, SLVT 6.4%, utilization 54.1%, core 253.206 x 194.940 um

The rest of ``make checks`` (scan flush, four-state reset, BIST paths, feed points, views,
drop maps, power runs) had not finished when the work was landed.
