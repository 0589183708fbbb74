Run 28: release 1.2
===================

Run 27 (``runs/27_clean_run.rst``) missed the own clock check's skew: 85.9 ps at SS and
75.6 ps at FF against 80, with the ungated registers of ``gen_hist[2].u_lane`` on
``clknet_leaf_3_core_clk_regs`` first (261.7 ps) and the ``u_builder.list_pair`` registers
behind the gate copy ``_069561__cluster_5`` last (347.5 ps). This record traces that pair,
gives the change to the tree stage, and records release 1.2.

Why that leaf came first and that gate copy last
------------------------------------------------

Run 27's tree was timed at SS in ``func`` three ways: its ``4_cts.odb`` with placement
parasitics (the estimate the tree stage itself balances on), its ``5_1_grt.odb`` with
global-route parasitics, and its final database with the extracted SPEF of its views. The
arrivals of the clock edge at every tree cell's input and output were compared (scratch
scripts, not committed).

The late end. The gate copy ``_130854__cluster_5`` (net ``_069561__cluster_5``) hangs on the
leaf buffer ``clkbuf_leaf_49_core_clk``, one of ten leaf buffers on the gates' second-level
net ``clknet_2_0_0_core_clk``. That net spreads over 90 x 44 um around its BUFx24 driver,
and ``clkbuf_leaf_49_core_clk`` lies 47 um from it at the far end. Routed, the net runs 100
um on M5 and 98 um on M6 with 93 vias, about 4.5 kohm in all and 1.8 to 2.0 kohm from the
driver to its far loads (extracted SPEF).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At SS, ``func``
     - placement parasitics
     - extracted
   * - ``clkbuf_2_0_0_core_clk`` output
     - 221.7 ps
     - 196.5 ps
   * - ``clkbuf_leaf_49_core_clk`` input (slew)
     - 252.7 ps (100.9 ps)
     - 241.2 ps (139.0 ps)
   * - ``_130854__cluster_5`` output
     - 345.2 ps
     - 338.8 ps
   * - ``clkbuf_2_1_0_core_clk_regs`` output
     - 241.0 ps
     - 217.2 ps
   * - ``clkbuf_leaf_3_core_clk_regs`` output
     - 286.5 ps
     - 260.4 ps

Extracted, every tree runs earlier than the estimate, mostly because the trunk and the nets
above the leaves route on M6 and M7, whose resistance is about 0.62 of M5's, the layer the
tree stage estimates clock wires on (trunk 132.2 ps against 154.0 ps). Grouped by the
second-level net above them, the branches' outputs came 26 to 33 ps earlier than estimated
(medians), except the 150 branches below ``clknet_2_0_0_core_clk``, which came only 8 ps
earlier: the wire to the far leaf took 44.7 ps against 31.0 ps estimated, and its 139 ps of
input slew made the leaf buffer itself slower (42.4 ps). The balance, which works on the
estimate, could not see it, so the gates below that net came last.

The early end. ``clknet_2_1_0_core_clk_regs`` drives nine register leaves. Its leaves came
29 to 41 ps before the median on placement parasitics, and the balance put a BUFx2 in front
of eight of them. The ninth, ``clkbuf_leaf_3_core_clk_regs``, had its latest register just
inside the 25 ps window and was left alone. The eight BUFx2 inputs then loaded the net far
less than the eight BUFx12f had, the net became faster, and that leaf came earliest of all
sinks after the balance (288.0 ps), since the balance ran only once. Its 31 registers spread
over 13 ps, on a net routed on M2 to M4. Extracted, it is 261.7 ps.

Change
------

``c119d71`` changes the tree stage (``flow/cts_post.tcl``):

* A net above the leaves whose worst load reads more than 80 ps of slew at SS on placement
  parasitics is cut in two along the longer side of its loads' box, and each half gets its
  own copy of the driver at its centre, fed from the same net; no level is added. The driver
  above a split net becomes a BUFx16f from three tree buffers and a BUFx24 from five. On run
  27's placement 7 of the 8 second-level nets were split, ``clknet_2_0_0_core_clk`` (100.9
  ps) among them, and the leaf buffer ``clkbuf_leaf_49_core_clk`` then read 31.0 ps of input
  slew.
* The branch balance is timed again and repeated, up to three passes: 93, 24 and 4 branches
  got a BUFx2 in the three passes on run 27's placement (97 in run 27's single pass), 121
  in all.

``063d326`` restates the macros' power goal in ``signoff/fecamp_hle.toml`` as their power at
release 1.0's power window: ``33.8 + (macro_power_mw - 33.8) * bench_workload_end_ns /
24216``, at most 59.97 mW. 24,216 ns is the length of the workload run in release 1.0's bench
(``dc5912a``, run 17), whose power window ran to the end of that run; it was read by
running that commit's bench with one line added to print the end time. The 33.8 mW are the
specification's fixed SRAM figures. On run 27's figures the goal reads 59.967 mW (sign-off's
``bench``, ``power`` and ``goals`` on run 27's build).

Trial on run 27's placement
---------------------------

Before the clean run, the tree stage of ``c119d71`` ran on a copy of run 27's build folder up
to its placed database, at 4 threads, through global routing (not committed; the same steps
as ``runs/26_tree_trials.sh``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run 27's tree stage
     - ``c119d71``
   * - sinks after the balance, placement parasitics (tree stage's own report)
     - 288.0 to 353.0 ps
     - 291.6 to 350.4 ps
   * - own clock check on ``4_cts.odb``, placement parasitics: skew SS / FF
     - 65.3 / 55.2 ps
     - 60.6 / 40.9 ps
   * - branch outputs, global-route parasitics: earliest, latest
     - 274.4, 348.3 ps
     - 274.9, 336.4 ps
   * - standard cells after the tree stage, workload estimate (``make power-estimate STAGE=4_cts``)
     - 11.789 mW
     - 11.845 mW (clock tree 3.155 against 3.066 mW)

The late end came 12 ps earlier at global routing; the early end, ``clkbuf_leaf_3_core_clk_regs``,
did not move, since its latest register lies inside the window.

Run
---

``make signoff JOBS=11`` from a clean clone of ``c119d71`` with an empty build folder
(09:41). Synthesis and placement repeated run 27's: the placed database is the same file.
The tree stage repeated the trial: 7 nets
split, 121 delay buffers, sinks from 291.6 to 350.4 ps on placement parasitics. Detailed
routing ended at 11:25 with 0 violations.

The own clock check on the routed database with the change's first extraction (before any
engineering change) read skew 68.0 ps at SS and 49.2 ps at FF, insertion 329.9 ps and an
SRAM offset of 59.4 ps at SS; the earliest sinks were still on
``clknet_leaf_3_core_clk_regs`` (261.9 ps), the latest an SRAM pin (``u_hist1``'s write
clock, 329.9 ps), the latest registers 325.1 ps.

* Round 1 of the change split 7 clock nets (the worst ``clknet_leaf_12_core_clk``, 74.1 ps
  at TT) and ``net12127`` into 50, 50 and 49, and added 53 cells. Its first routing attempt
  stopped with DRT-1231; the retry routed to 0 violations. Round 2 added 25 cells and routed
  to 0 violations in its first attempt. The leakage recovery took the cells' leakage at SS
  from 1.312 to 0.901 mW; its session counted 12 slew violations before and after.
* Sign-off of that database (13:06) failed ``electrical`` alone: 12 pins of ``net9135``, a
  BUFx24 (``place9136``) with 85 loads over 37 x 29 um, read up to 332 ps at FF against 320,
  while SS and TT passed. Rounds 1 and 2 split only nets of more than 100 loads. The run was
  stopped, and ``d55b5b2`` and ``8b777a0`` add round 3 to the change.
* Round 3 (13:19 to 13:42, in the same build folder, with the commands ``make`` gives) read
  12 pins over the limit on one net, split ``net9135`` by two BUFx16f into 43 and 42 loads,
  repaired (38 buffers in 23 nets for slew on estimated wires, 3 hold buffers) and routed to
  0 violations in its first attempt. Sign-off of that database (``make signoff`` at
  ``8b777a0``) failed ``electrical`` alone again: 3 pins of ``net14920`` at SS, up to
  327.2 ps, driven by the RVT hold cell ``hold14921`` that round 3 had placed 58 um from its
  loads.
* ``59b5b85`` adds the threshold step for slew. On round 3's extracted wires it swapped
  ``hold14921`` to LVT and left no pin over the limit, with hold (+10.3 ps) and setup
  (+6.9 ps) unchanged in its session. ``make signoff JOBS=11`` at ``59b5b85`` then wrote the
  final files and the GDS, ran sign-off and the own checks (14:17 to 15:45).

.. image:: 28_final.png

Sign-off
--------

``make signoff`` at ``59b5b85`` gave ``SIGNOFF PASS fecamp_hle: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, with ``--record`` writing
``runs/signoff.csv``. The release run, ``signoff run signoff/fecamp_hle.toml --release --out
build/signoff/release -j 8`` in the same checkout, gave ``SIGNOFF PASS fecamp_hle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``record`` passing on all 24 recorded figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off unless named)
     - Run 28
     - Run 27
   * - setup, worst of every mode and corner
     - +6.9 ps
     - +7.8 ps
   * - hold
     - +10.3 ps
     - +10.8 ps
   * - data slew
     - no pin over 320 ps; worst 289.0 ps at SS
     - no pin over; worst 317.5 ps at SS
   * - clock slew at TT
     - 51.2 ps
     - 51.3 ps
   * - port registers against their mean (``func``, 255 registers)
     - 17.6, 15.9 and 15.0 ps at SS, TT and FF
     - 24.0, 22.3 and 22.8 ps
   * - drop
     - 1.14% (VDD), 1.08% (VSS)
     - 1.44% (VDD), 1.32% (VSS)
   * - power, workload at SS
     - 71.089 mW (goal 71.2)
     - 71.056 mW
   * - standard cells: clock network, sequential, combinational
     - 11.091 mW (goal 11.3): 4.639, 3.118, 3.334
     - 11.057 mW: 4.582, 3.118, 3.357
   * - macros (estimate, typical-only SRAM views)
     - 59.999 mW; 59.966 mW at release 1.0's power window (goal 59.97)
     - 59.999 mW; 59.967 mW at release 1.0's power window
   * - placed cells, cell area
     - 81,771, 11,667 um²
     - 82,293, 11,710 um²
   * - wire length
     - 635,938 um
     - 634,915 um
   * - ``section_cycles`` (bench)
     - 2,586.8
     - 2,586.8

The clock network draws 0.057 mW more than in run 27 (the driver copies and the extra delay
buffers of the tree stage); ``power_mw`` meets its goal by 0.111 mW.
Own checks
----------

``make checks`` ran inside ``make signoff`` at ``59b5b85``.

* ``clock_tree`` fails on the SRAM offset alone (``signoff/pending``): 63.2 ps at SS and
  41.8 ps at FF, worst at ``u_lit_buf0`` (run 27: 80.0 and 65.1 ps). Skew reads 65.8 ps at
  SS and 44.7 ps at FF in every mode (limit 80; run 27: 85.9 and 75.6 ps). The earliest
  register is ``gen_encode[2].u_lane.entry_pair[9]`` behind the gate copy net
  ``_069513__cluster_4`` (261.8 ps), the latest sink ``u_lit_buf0``'s SRAM clock pin
  (327.5 ps). Insertion reads 327.5 ps at SS and 225.2 ps at FF (limit 350); the trunk 130.0
  to 131.6 ps at SS (budget 100, a note). One ICG level at most.
* ``views`` failed once: ``manifest fecamp_hle.lef.tmp.1 unlisted``, an empty file left in
  ``build/views`` at 13:14 by the views step of the ``make signoff`` that was stopped before
  round 3. The file was removed and ``make check-views`` passed (19 views listed, run commit
  ``59b5b85``; ``runs/28_views_manifest.txt``).
* The others pass: scan flush (16 chains of 827 and 828 flops), four-state reset, layout
  (utilization 54.2%, SLVT 3.6%, LVT 34.3%, RVT 62.1%), hold cells (7,257, of them 261 at
  SRAM inputs, 0.13 a pin; run 27: 7,849 and 328), BIST paths, power sources, drop maps
  (1.135% on VDD, 1.083% on VSS) and the power runs (the power virus, the workload case alone, draws 10.830 mW against at most 9.514 mW for the other 11 runs, estimate).

``make bad-inputs JOBS=8``, run in the same checkout after the own checks and the release
run, caught all 20 bad inputs.

The release run is release 1.2. Release 1.1 (run 21) builds from ``bf56dfe``.

Not checked
-----------

* A clean checkout of ``59b5b85`` was not run through ``make signoff`` in one command. Run 28
  is a clean checkout of ``c119d71`` up to the leakage recovery, and ``59b5b85`` changes
  nothing that runs before round 3 (rounds 1 and 2 select the same nets and name their
  buffers as before), so such a run is expected to repeat it at 11 threads. This is
  reasoning, not a run.
* A further change of the balance was tried on run 27's placement only, at global routing:
  judging an early branch by its earliest register rather than its latest moved
  ``clkbuf_leaf_3_core_clk_regs`` too, and the branch outputs spread over 56.7 ps against
  61.5 ps with global-route parasitics. It is not in the flow, since run 28 meets the skew
  without it.

