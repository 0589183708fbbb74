Run 18: leakage recovery by threshold on run 17's routed database
===================================================================

Release 1.0 (run 17) closes setup at +3.1 ps and hold at +3.9 ps, but most of its logic has
far more slack than that and still sits on the thresholds that synthesis and repair gave it.
Sign-off's power run on run 17 puts standard-cell power at 13.3 mW at SS, of which 1.37 mW is
leakage. The 5,181 SLVT cells (6.3% of cells) leak 0.48 mW of it, and the LVT cells the rest.
About 0.54 mW of that leakage is in cells that we keep as built: the clock tree and its gates,
which are SLVT on purpose (0.20 mW), and the flops (0.34 mW).

This run measures a new last session of the engineering change, ``flow/eco_power.tcl``, on a
copy of run 17's ``eco/6_final.odb``. No flow stage ran again, and no GDS was made. Of
sign-off, only its power check ran on the changed databases.

Method
------

The session loads the database as ``flow/eco_vt.tcl`` does: the flow's SS and FF Liberty, the
change's own extracted ``5_4_eco2.spef`` in both corners, and the flow's constraints, which time
``func``, ``shift`` and ``bist`` in one session. Clock network cells, clock gates, sequential
cells and cells marked don't touch are left alone. Every other cell of the faster threshold
whose worst setup slack is at least 10 ps takes the twin of the next slower threshold (SLVT to
LVT, then LVT to RVT when the session has RVT Liberty). The session then takes back, round by
round, each swap that lies on a path that ends below 10 ps of setup or 3 ps of hold, or that
drives or loads a slew or capacitance violation. Cells on a path that was already below the
margin are never candidates, since their own slack is below it too. The wires are detached while
masters change and put back afterwards, as in ``flow/eco_vt.tcl``.

The kit's SLVT, LVT and RVT LEFs differ only in the implant layer of each cell's obstruction,
with the same size and pin shapes for all 212 cells. The session still compares outline and pin
shapes of every kept swap and stops on a mismatch. The same comparison, run alone, rejects
INVx1 against INVx2 and NAND2xp5 against NOR2xp33. A comparison of the input and output
databases found no moved cell, no master change other than the threshold, and the same wire
length and shape count on all 83,404 nets. The Makefile's ``finish`` rule remakes the final
report and GDS whenever ``6_1_fill.odb`` is newer than the GDS, so a new GDS is made from the
changed database.

At the time of these measurements the flow read only LVT and SLVT, so the RVT step was
skipped in ``make``. To measure it, the session was also run with
``ASAP7_USE_VT="LVT SLVT RVT"`` on the command line, and it read the RVT LEF into the
database itself. The flow now runs it so (see below).

Results
-------

Swaps and leakage come from the change's session (the timer's own leakage, standard cells only,
SS, default state probabilities). Sign-off's activity gives about 12% more (1.37 against
1.22 mW on run 17).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Change session (flow constraints, ``5_4_eco2.spef``)
     - Run 17
     - SLVT to LVT (default)
     - with LVT to RVT
   * - swapped, taken back (rounds)
     - none
     - 4,344, 1,080 (8)
     - SLVT 4,344, 1,080 (8); LVT 66,339, 16,078 (34)
   * - cells kept swapped
     - none
     - 3,264 SLVT to LVT
     - 1,924 SLVT to RVT, 1,340 SLVT to LVT, 48,337 LVT to RVT
   * - SLVT cells
     - 5,181 (6.3%)
     - 1,917 (2.3%)
     - 1,917 (2.3%)
   * - leakage at SS
     - 1.220 mW
     - 1.086 mW (-11.0%)
     - 0.803 mW (-34.2%)
   * - worst setup, worst hold
     - +3.1, +4.0 ps
     - +3.2, +4.0 ps
     - +5.7, +4.0 ps
   * - slew violations
     - 0
     - 0
     - 0

Each mode was also timed in a session of its own, one corner at a time, with
``checks/timing_session.tcl``, the mode's constraints and run 17's ``eco/6_final.spef``. Slacks
are in ps as setup / hold.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode, corner
     - Run 17
     - SLVT to LVT
     - with LVT to RVT
   * - ``func`` SS
     - 3.1 / -1.3
     - 3.2 / -1.3
     - 5.7 / 10.3
   * - ``func`` TT
     - 218.2 / 0.5
     - 218.2 / 0.5
     - 174.5 / 0.5
   * - ``func`` FF
     - 260.2 / -7.8
     - 260.2 / -7.8
     - 241.0 / -7.8
   * - ``bist`` SS
     - 3.1 / -1.3
     - 3.2 / -1.3
     - 5.7 / 10.3
   * - ``bist`` FF
     - 260.2 / -7.8
     - 260.2 / -7.8
     - 241.0 / -7.8
   * - ``shift`` SS
     - 4,778.9 / -0.6
     - 4,778.9 / -0.6
     - 4,409.0 / 10.9
   * - ``shift`` FF
     - 5,219.5 / -7.2
     - 5,219.5 / -7.2
     - 5,117.8 / -7.2

The worst setup path in ``func`` and ``bist`` stays the workspace write data
(``u_workspace.u_macro/wd_in[130]``) in every column. In ``shift`` the RVT cells cost up to
370 ps of a 10 ns period. Setup improves in the RVT column because slower cells off the path present less
input capacitance to its drivers.

These sessions disagree with sign-off on hold. On run 17 itself they give -1.3 ps at SS,
+0.5 ps at TT and -7.8 ps at FF in ``func``, where sign-off gives +11.4, +12.9 and +3.9 ps.
The worst endpoints are the scan inputs of ``u_builder.ring[6]`` (SS) and
``u_lit_buf1.u_collar.group_mismatch[14]`` (FF), on which the change's own session gives
+12.3 and +4.0 ps. The required times agree, and the data arrives 11.8 to 13.7 ps earlier in
the check session. ``checks/timing_session.tcl`` without the RVT Liberty that our measurement
added gives the same -7.8 ps (``func`` at FF), so the gap lies in that session and not in the
swaps. The swaps leave every hold figure the same or better. The cause has not been found.

Sign-off's power check (``signoff run signoff/fecamp_hle.toml --only power``, with the
changed database in place of ``eco/6_final.odb``) simulates the power-virus workload again and
extracts afresh:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sign-off power at SS (mW)
     - Run 17
     - SLVT to LVT
     - with LVT to RVT
   * - clock network
     - 4.576
     - 4.576
     - 4.577
   * - flops
     - 4.464
     - 4.465
     - 4.469
   * - logic
     - 4.193
     - 3.982
     - 3.283
   * - standard cells
     - 13.233
     - 13.022 (-1.6%)
     - 12.328 (-6.8%)
   * - of which leakage
     - 1.369
     - 1.203
     - 0.842

Against the target
------------------

Standard-cell power must fall by 15%, which is 2.0 mW of 13.3 mW. Thresholds act mainly on
leakage, and all of it is 1.37 mW (10.3%). Sign-off's power check puts the saving at 0.21 mW
(1.6%) with SLVT to LVT and 0.90 mW (6.8%) with RVT as well, where the RVT cells also draw
0.35 mW less internal power. The rest of the 15% has to come from dynamic power, which this
change does not touch. At sign-off the clock network draws 4.6 mW, the flops 4.5 mW and the
logic 4.2 mW.

RVT in the flow
---------------

Commit ``4bbc170`` turns the RVT step on. The Makefile gives the recovery session and the
final report and GDS ``ASAP7_USE_VT="LVT SLVT RVT"`` (the change's flow variant only, so that
synthesis, repair and the change's earlier sessions keep LVT and SLVT), and the views
(``views/corner.tcl``), the views check's bare sessions and ``checks/timing_session.tcl``
read RVT as well. ``flow/eco_clock_slew.tcl`` reads typical LVT and SLVT, and no RVT cell
exists in its round, so it is unchanged. ``checks/power_runs.py``, ``checks/gate_netlist.py``
and ``checks/layout.tcl`` already listed RVT, and sign-off's power run reads the RVT SS
Liberty. Run 19 is the first full run with the step.

Not checked
-----------

- Of sign-off, only the power check ran, so DRC, LVS, IR drop, clock and port checks and
  sign-off's own slacks after the swaps are not measured.
- TT was timed in ``func`` only, with the kit's typical Liberty in place of the SS or FF
  list of ``checks/timing_session.tcl``.
- The GDS was not made. The ``finish`` rule was read, not run.
- A full ``make eco`` with the new session was not run, but the committed session, run again
  on the copy, gave the same 3,264 swaps and figures. The session ran alone, at 1 and
  2 threads (SLVT to LVT about 7 minutes and 3.3 GB, with RVT about 13 minutes and 3.6 GB).
