Run 20: port register drivers in the tree stage
===============================================

``make signoff JOBS=14`` in a clean clone of ``3adde7f`` with an empty build folder. The
commit adds one step to the tree stage of release 1.1 (run 19): each clock driver of a port
register that lies more than 15 ps from the mean register arrival takes its own cell in SLVT
or LVT, with no delay or a BUFx2 in SLVT or LVT in front, whichever brings its port registers
nearest the mean (``flow/cts_post.tcl``, section Port register drivers). Everything else is
as in run 19. The flow ran from synthesis to GDS in 2 h 39 min.

Sign-off of the clean run failed: the new step named each delay buffer like its net
(``clock_port_delay_0`` to ``_2``), and a written netlist cannot hold a cell and a wire of
one name. The layout itself was then measured on a copy of the final database with the three
buffers renamed and nothing else changed. Run 20 is therefore no release: release 1.1 stays
run 19, and the fix has still to pass in a clean-checkout run.

.. image:: 20_final.png
   :alt: Routed layout of run 20 (renamed copy)

Drop maps of the renamed copy (from sign-off's ``ir`` check, ``make views``):
``20_ir_VDD.png`` and ``20_ir_VSS.png``.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Stage
     - Time (end, from start)
     - Result
   * - synthesis
     - 3 min
     - 74,596 cells, as in run 19
   * - floorplan, placement
     - 21 min
     - as in run 19
   * - clock tree and repair
     - 39 min
     - port register drivers: the output port branch (5 registers, -39.6 ps from the mean)
       to BUFx24 LVT behind an LVT BUFx2 (-10.7 ps), leaf 4 (-34.3 ps) to LVT behind an LVT
       BUFx2 (-9.6 ps), one gate (-18.2 ps) behind an SLVT BUFx2 (+6.5 ps); 230 port
       registers from 323.7 to 340.9 ps against 294.8 to 340.5 ps in run 19 (placement
       parasitics, SS). The step took about 9 min of the stage's 18.
   * - global route and repair
     - 50 min
     - 0 overflow; setup +0.29 ps after repair (run 19: +0.47 ps), 222 hold buffers
       (run 19: 212), 792,846 um of wire
   * - detailed route
     - 1 h 23 min
     - 26,087, 3,681, 2,646, 88, 18, 18, 0 violations in 32 min; peak 37.7 GB
   * - change, round 1
     - 2 h 03 min
     - 8 clock nets over 52 ps at TT split (run 19: 8), 89 cells added, 207 nets touched;
       the first routing attempt stopped with DRT-1231 on
       ``gen_encode[3].u_lane.g_piece[6].piece[17]$_DFF_P_/SE``, the second, in a new
       session, routed to 0 violations
   * - change, round 2
     - 2 h 25 min
     - 23 cells added, 44 nets touched; routed to 0 violations in one attempt
   * - threshold swap and leakage recovery
     - 2 h 35 min
     - no swap needed (setup +5.0 ps, hold +9.9 ps extracted); 1,912 SLVT to RVT, 1,192
       SLVT to LVT, 48,621 LVT to RVT; leakage at SS 0.837 mW against 1.255 mW
   * - final report and GDS
     - 2 h 39 min
     -

Sign-off of the clean run
-------------------------

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 12 s
           error run: yosys exited with 1: .../layout/final.v:290348: ERROR: Cannot add cell
           `\clock_port_delay_0' because a signal with the same name was already created at
           .../layout/final.v:35779.7-35779.25!
   FAIL  parasitics   0 of 3 items passed, 307 s
           fail SS: 3 of 83363 loaded nets have no or partial parasitics (unrouted or open?):
           clock_port_delay_1, clock_port_delay_0, clock_port_delay_2
   SIGNOFF FAIL fecamp_hle (not signed off): 19 passed; failed: gatesim, equiv, rtl,
   structure, crossings, power, ir, parasitics, goals

The same netlist error stopped ``structure``, ``crossings``, ``equiv``, ``gatesim``,
``power`` and ``ir``. The tree stage now names the buffers ``clock_port_delay_buffer_N``, and
``flow/name_check.tcl``, sourced at the end of the tree stage, stops the flow on any net that
shares its name with an instance. On run 20's ``4_cts.odb`` it fails with
``[ERROR FLW-0038] 3 nets share their names with instances (first clock_port_delay_1)``; on
run 19's it passes. That commit has not run through the flow.

Sign-off of the renamed copy
----------------------------

``runs/20_rename_trial.tcl`` (a trial that the flow does not run) renamed the three buffers
on a copy of run 20's ``6_final.odb`` and in its ``6_final.v``, and left every cell, wire and
placement as it was. ``signoff run signoff/fecamp_hle.toml -j 14`` on that copy, with run
20's GDS and synthesized netlist, took 17 min and passed, including the goals and the
comparison with ``runs/signoff.csv``:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1020 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fecamp_hle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran without ``--record``, so ``runs/signoff.csv`` keeps run 19's figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off)
     - Run 17 (release 1.0)
     - Run 19 (release 1.1)
     - Run 20, renamed copy
   * - setup, worst of every mode and corner
     - +3.1 ps
     - +5.3 ps
     - +2.6 ps
   * - hold, worst of every mode and corner
     - +3.9 ps
     - +9.8 ps
     - +9.8 ps
   * - worst clock slew at TT
     - 51.9 ps
     - 51.7 ps
     - 51.3 ps
   * - port registers against their mean, ``func`` and ``bist``, SS / TT / FF
     - 22.6 / 25.2 / 27.1 ps
     - **41.8** / **31.7** / 27.2 ps
     - 28.7 / 24.4 / 23.1 ps
   * - port skew in ``shift`` (every scan flop, bar 500 ps), SS
     - 37.5 ps
     - 41.8 ps
     - 36.4 ps
   * - mean clock arrival, ``func``, SS / FF
     - 276.5 / 192.4 ps
     - 283.3 / 193.4 ps
     - 281.6 / 191.6 ps
   * - clock skew (sign-off's figure)
     - 66.0 ps
     - 66.5 ps
     - 58.2 ps
   * - drop, VDD (estimate)
     - 1.373%
     - 1.357%
     - 1.360%
   * - power in the workload run at SS (estimate)
     - 73.20 mW
     - 70.37 mW
     - 70.35 mW
   * - standard cells
     - 13.233 mW
     - 10.408 mW
     - 10.386 mW
   * - ``section_cycles``
     - 2,505
     - 2,505
     - 2,505
   * - cells placed, wire length
     - 81,738, 635,892 um
     - 81,764, 643,213 um
     - 81,714, 643,461 um

The earliest port registers are now ``u_formatter.busy`` and ``fmt_done`` on leaf 22
(28.7 ps before the mean at SS) and ``u_control.bist_done`` and ``bist_fail`` on leaf 25
(28.1 ps), which the tree stage's estimate placed within its 15 ps window and left alone.
The output branch sits 10.7 to 11.1 ps before the mean at SS. The margin to 30 ps is 1.3 ps
at SS. The figures per register come from ``runs/19_port_branch_trial.tcl`` run with no
swaps on the renamed copy and sign-off's SPEF of each corner, which gives the same worst
register and offsets as sign-off.

The worst setup fell from +5.3 to +2.6 ps (``u_builder.head_window0[104]`` at SS). The
port registers' paths were not among the worst.

Power by kind
-------------

``power/split.py`` on sign-off's instance power of the renamed copy (workload at SS;
estimates, since the macros' views are typical only):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Kind (mW)
     - Run 19
     - Run 20
   * - clock tree
     - 2.714
     - 2.701
   * - clock gates
     - 1.358
     - 1.359
   * - flops
     - 3.019
     - 3.020
   * - logic
     - 1.983
     - 1.979
   * - data buffers
     - 1.201
     - 1.199
   * - hold cells
     - 0.133
     - 0.129
   * - standard cells
     - 10.408
     - 10.386
   * - of it leakage
     - 0.880
     - 0.877

Own checks
----------

``make checks RUN="run 20, buffers renamed"`` on the renamed copy, its netlist, sign-off's
output and the views it made. It ended with exit status 2 on ``clock_tree`` alone (the SRAM
offset, a pending row).

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Check
     - Result
     - Figures
   * - ``scan_flush``
     - pass
     - 16 chains of 820 and 821 flops, 13,122 scan flops
   * - ``reset_x``
     - pass
     - every control output known in every checked cycle after reset
   * - ``clock_tree``
     - fail
     - insertion 330.7 ps (``func``, ``bist``) and 329.1 ps (``shift``) at SS, 230.1 ps at
       FF (run 19: 335.6 and 236.9 ps); skew 66.9 ps at SS, 53.0 ps at FF (run 19: 76.7
       and 59.1 ps); trunk 135.1 ps at SS; one ICG level; SRAM offset 59.0 ps at SS
       (``u_hist3``), 41.2 ps at FF (run 19: 60.8 and 45.1 ps), the pending row
   * - ``bist_paths``
     - pass
     - the SRAM input pins timed from the collar selects in ``bist``; none timed in ``func``
   * - ``hold_cells``
     - pass
     - 7,526 hold delay cells, 200 of them at SRAM inputs (run 19: 7,589 and 193)
   * - ``layout``
     - pass
     - utilization 54.2%, 81,714 standard cells, SLVT 2.7%, LVT 35.5%, RVT 61.8%
   * - ``power_sources``
     - pass
     - the committed feed points match the floorplan
   * - ``views``
     - pass
     - 19 views named ``run 20, buffers renamed``; every port in each Liberty model, each
       SDC read alone in a bare ``sta`` session
   * - ``ir_maps``
     - pass
     - 1.360% on VDD, 1.115% on VSS
   * - ``power_runs``
     - pass
     - the power virus (``+test=workload``) draws 10.05 mW of standard-cell power, against
       at most 8.74 mW (``+test=reset_output``) for the other 11 bench runs (estimate)

Not run or open
---------------

- The tree stage with the renamed buffers and ``flow/name_check.tcl`` (``449c74e``) has not
  run through the flow, so no clean-checkout run has yet signed off with the port fix.
- The release run (``--release``) and ``make bad-inputs`` were not run on run 20.
- Leaves 22 and 25 stay in SLVT; a window of 10 ps in the tree stage would have taken them
  in, at the cost of more candidates to time. Not tried.
