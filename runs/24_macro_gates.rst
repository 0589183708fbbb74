Run 24: macro gates fed by their drivers' arrivals
=================================================

Every gated SRAM clock pin of release 1.1 lies 21 to 59 ps after the registers that drive
its macro (design review T-4, the ``own:clock_tree:sram_offset`` row of ``signoff/pending``;
the plan allows 20 ps). The tree stage left each macro gate where the tree builder put it:
a sink of the gates' tree, whose leaves come about as late as the register leaves, with an
ICGx4 and 25 fF of SRAM clock pin behind it. This run adds a step to the tree stage that
moves each macro gate to the clock net that brings its SRAM clock pins nearest the middle of
its drivers' arrivals, and takes it through the whole flow and sign-off from a clean
checkout.

Run 23
------

Run 23 was ``make signoff JOBS=14`` from a clean checkout of ``42e4126`` (the tree stage of
run 22) with an empty build folder. It was stopped in global routing, after its tree stage,
to start run 24; its ``4_cts.odb`` is the baseline below. Its synthesis, floorplan and
placement are the same as run 24's: the two checkouts hash the same for every flow input up
to placement, and both ran at 14 threads.

Trials
------

Each trial ran ``make cts`` on a copy of run 23's results up to placement, with the flow's
input hash written for the new scripts: trial A at ``JOBS=4``, trial B at ``JOBS=1``; run 24
ran its tree stage at 14 threads inside its own flow. Each figure is from
``checks/clock_tree.tcl`` with placement parasitics
(``ESTIMATE_PARASITICS=1``) on the tree stage's ``4_cts.odb``, every mode at SS and FF, and
from ``checks/hold_cells.tcl`` on the same database. Setup is the stage's own figure after
its repair (``report_clock_min_period``). Placement parasitics read the tree later than the
extracted ones (run 22: 357.3 against 335.6 ps of insertion at SS), so the figures compare
trials with each other, not with sign-off.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ``func`` at SS unless named
     - run 23 (no step)
     - trial A
     - run 24
     - trial B
   * - macro gate step
     - none
     - nets within 40 um, 3 tries, no delay limit
     - nets within 80 um, 4 tries, other sinks at most 2 ps later
     - as run 24, 6 tries, each net also through a BUFx12f feed buffer at its pin nearest
       the gate (the tree stage of ``0a2b96d``)
   * - macro gates moved
     - 0
     - 13
     - 10
     - 17, all through a feed buffer
   * - worst SRAM offset, SS / FF (ps)
     - 55.7 / 39.8
     - 53.5 / 38.1
     - 53.5 / 38.1
     - 29.8 / 26.1
   * - mean of the 17 pins' worst offsets at SS (ps)
     - 44.7
     - 29.5
     - 35.6
     - 23.1
   * - pins over 20 ps at SS
     - 17
     - 13
     - 15
     - 14
   * - insertion delay, SS / FF (ps)
     - 357.3 / 249.1
     - 355.8 / 251.4
     - 355.1 / 249.5
     - 354.1 / 249.1
   * - skew, SS / FF (ps)
     - 62.7 / 43.8
     - 61.2 / 46.1
     - 60.5 / 44.3
     - 55.0 / 42.2
   * - hold delay cells (at SRAM inputs)
     - 7,275 (186)
     - 6,976 (90)
     - 7,049 (142)
     - 6,886 (43)
   * - setup after the stage's repair (ps)
     - +1.3
     - -13.1
     - -18.1
     - -17.1

``runs/24_sram_offsets.py`` puts the four SRAM tables side by side and gives the worst, the
mean and the count over 20 ps.

The SRAM clock pins were the tree's latest sinks in run 23 (``u_lit_buf1``, 357.3 ps), so a
gate moved earlier also shortens the insertion delay. Hold cells fell, most of them at the
SRAM inputs, whose hold the earlier SRAM clock eases.

What limits the step:

- The worst pin, ``u_lit_buf0``, did not move in any trial. Its drivers arrive from 301.0 to
  345.0 ps, so its best offset is 22 ps, with the SRAM clock at 323 ps. From its gate's clock
  pin (299.2 ps) to the SRAM clock pin (355.1 ps) is about 56 ps, so the gate needs a net at
  about 267 ps. ``runs/24_clock_nets_near.tcl`` on run 23's tree lists none there within
  80 um: the gates' leaves arrive at 279 to 296 ps, and the gates' tree's third level
  (``clknet_3_0_0_core_clk`` 13 um away, ``clknet_3_2_0_core_clk`` 24 um away) at 242 and
  245 ps, with six loads each. Trial B tries a feed buffer between such a net and the gate.
- The delay limit of run 24 keeps a gate off a net whose other sinks it would make more than
  2 ps later. With it, 7 gates stayed where they were, three of them gates that trial A had
  moved (``u_code_table3``, ``u_hist2``'s write gate and ``u_hist3``'s write gate), so the
  mean offset is 6.1 ps higher than trial A's.
- Setup after the stage's repair: the worst path runs from the builder's
  ``u_describe.count_n[0]`` into the enable of the clock gate ``_130804_`` in every trial.
  In run 23 it meets with +3.2 ps (the stage's own figure is +1.3 ps on another path); in run
  24 it misses by 18.1 ps. A report of the path on both databases shows the launch clock 2.0
  ps later (the two code tables' gates on the launch branch's net ``clknet_3_4_0_core_clk``,
  its leaves 0.9 ps later), the capture clock 0.9 ps later and the data path 20.1 ps slower
  after the repair: the repair,
  which takes a tenth of the violating endpoints, chose other cells. With the SRAM clocks
  earlier the paths into the SRAM inputs lose slack (``u_lit_buf0``'s ``ce_in`` -5.6 ps in
  run 24), which is one candidate for where the repair went; it was not traced. Global
  routing's repair brought run 24 to +0.03 ps. Trial B has the same path at -17.1 ps.

Trial B moved all 17 gates, each through a feed buffer, onto a branch net of the gates' tree
(``clknet_3_*``) or of the register tree (``clknet_2_*__leaf_core_clk_regs``), and brought
the worst pin from 55.7 to 29.8 ps at SS (``u_code_table2``) and from 39.8 to 26.1 ps at
FF. ``u_lit_buf0`` went from 53.5 to 25.5 ps. Skew fell from 62.7 to 55.0 ps, since the
SRAM clock pins had been the latest sinks, and the hold cells at SRAM inputs from 186 to 43.
It still misses the plan's 20 ps: the drivers of each macro spread over 24 to 44 ps of
arrival (placement parasitics, SS), so even a centred pin lies 12 to 22 ps from the
farthest driver. Trial B was taken on to global routing (``make global-route JOBS=4``): 0
overflow, setup +1.2 ps after that stage's repair and 127 hold buffers (run 24: +0.03 ps and
156). The tree stage on ``main`` carries trial B's step (``0a2b96d``); it has not been
through detailed routing, the change or sign-off.

Run 24
------

``make signoff JOBS=14`` from a clean checkout of ``cfccf63`` with an empty build folder, then
``signoff run signoff/fecamp_hle.toml --release --out build/signoff/release -j 8`` in the
same clone, and ``make bad-inputs``. The later commits ``0ddee11`` and ``0a2b96d`` change the
tree stage (a comment, then trial B's feed buffers), so ``main`` does not build this run.

.. image:: 24_final.png
   :alt: Routed layout of run 24

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Stage
     - Time (end, from start)
     - Result
   * - synthesis
     - 2 min
     - 74,596 cells, 13,126 flops (as runs 19 to 22)
   * - floorplan, placement
     - 14 min
     -
   * - clock tree and repair
     - 1 h 0 min
     - 818 gate copies; the macro gate step moved 10 of 17 gates (u_code_table0 to 2,
       u_hist0's two, u_hist3's read gate, u_lit_buf1, u_str_buf0 and 1, u_workspace);
       setup -18.1 ps after the stage's repair (above); 7,049 hold cells. The step took
       about 38 minutes of the stage (68 parasitic estimates)
   * - global route and repair
     - 1 h 11 min
     - setup +0.03 ps, 156 hold buffers
   * - detailed route
     - 1 h 41 min
     - 26,069, 3,538, 2,614, 90, 15, 5, 5, 0 violations in 30 min; peak 37.5 GB
   * - change, round 1
     - 2 h 3 min
     - 2 clock nets over 52 ps at TT split: ``clknet_3_4_0_core_clk`` (65.0 ps, the branch
       net that took the two code tables' gates, with stubs of about 65 um) and
       ``clknet_leaf_13_core_clk`` (52.9 ps, as in run 22); 186 cells added, 396 nets
       touched; routed to 0 violations in the first attempt, with no DRT-1231 (T-1)
   * - change, round 2
     - 2 h 23 min
     - 22 cells added, 56 nets touched; routed to 0 violations in one attempt
   * - threshold swap, leakage recovery
     - 2 h 45 min
     - no swap needed; leakage at SS 0.858 mW against 1.301 mW in the session
   * - final report and GDS
     - 2 h 50 min
     -
   * - sign-off (``--record``)
     - 3 h 10 min
     - ``SIGNOFF PASS``, 28 checks

Sign-off
--------

``SIGNOFF PASS`` with 28 checks passing. ``--record`` wrote its figures into the clone's
``runs/signoff.csv``; the file on ``main`` keeps release 1.1's (run 21), since run 24 is no
release.
Against release 1.1 (run 21) and run 22:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off)
     - run 21 (release 1.1)
     - run 22
     - run 24
   * - setup slack, worst of every mode and corner
     - +2.6 ps
     - +5.2 ps
     - +5.4 ps
   * - hold slack, worst of every mode and corner
     - +9.8 ps
     - +10.5 ps
     - +9.9 ps
   * - worst clock pin slew (TT)
     - 51.3 ps
     - 49.0 ps
     - 49.9 ps
   * - clock skew, port skew
     - 58.2, 36.4 ps
     - 55.4, 35.0 ps
     - 55.1, 35.3 ps
   * - drop (worst rail)
     - 1.36%
     - 1.15%
     - 1.21% (VSS; VDD 1.16%)
   * - power in the workload run at SS, standard cells
     - 70.35, 10.39 mW
     - 70.69, 10.72 mW
     - 70.70, 10.74 mW
   * - placed cells, utilization
     - 81,714, 54.2%
     - 81,694, 54.6%
     - 81,606, 54.6%
   * - wire length
     - 643,461 um
     - not in its record
     - 646,841 um

The power split (``make power-split``, workload at SS): clock tree 2.944 mW, clock gates
1.485, flops 3.014, logic 1.975, data buffers 1.203, hold cells 0.119 (7,382 cells); standard
cells 10.740 mW, of it 0.899 mW leakage; macros 59.962 mW (estimate, typical-only views). The
tree's buffers and gates draw 0.37 mW more than in release 1.1 (2.701 and 1.359 mW), the cost
of run 22's load-sized tree; the macro gate step moved no clock cell's size.

Own checks
----------

``make checks`` ran inside ``make signoff`` on the final database, netlist and views of
``cfccf63``.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Check
     - Result
     - Figures
   * - ``scan_flush``
     - pass
     - 16 chains, 14 of 820 flops (true) and two of 821 (inverted), 13,122 scan flops
   * - ``reset_x``
     - pass
     - every control output known in every checked cycle after reset; ``s_axis_tready``
       high 71 cycles after release
   * - ``clock_tree``
     - fail
     - insertion 335.8 ps (``func``, ``bist``) and 334.1 ps (``shift``) at SS, 231.8 ps at
       FF; skew 71.1 ps at SS, 51.8 ps at FF; trunk 134.8 ps at SS (budget 100, a note); one
       ICG level everywhere; SRAM offset 65.0 ps at SS (``u_lit_buf0``), 48.4 ps at FF, every
       one of the 17 pins over 20 ps at SS (the pending row)
   * - ``bist_paths``
     - pass
     - 1,808 of 1,808 SRAM input pins timed from the 13 collar selects in ``bist``, worst
       setup +30.4 ps at SS; none timed in ``func``
   * - ``hold_cells``
     - pass
     - 7,382 hold delay cells, 143 of them at SRAM inputs (0.07 a pin)
   * - ``layout``
     - pass
     - utilization 54.2%, 81,606 standard cells, SLVT 3.0%, LVT 32.7%, RVT 64.3%
   * - ``power_sources``
     - pass
     - the committed feed points match the floorplan
   * - ``views``
     - pass
     - 19 views named ``commit cfccf63``; every port in the LEF and in each of the four
       Liberty models, each SDC read alone in a bare ``sta`` session. Each model was written
       in a session of its own corner: ``m_axis_tvalid``'s clock-to-output reads 254 to 375
       ps in the fast model against 420 to 712 ps in the slow one
   * - ``ir_maps``
     - pass
     - 1.158% on VDD, 1.209% on VSS
   * - ``power_runs``
     - pass
     - ``+test=workload`` draws 10.49 mW of standard-cell power against at most 9.18 mW
       (``+test=reset_output``) for the other 11 runs (final netlist with run 24's
       parasitics, SS, estimate)

Extracted, the step's gain is smaller than on placement parasitics, and the worst pin is
worse than in release 1.1 (59.0 ps at SS) and run 22 (63.6 ps). ``runs/24_sram_offsets.py``
on the final database's report at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SRAM clock pin
     - run 24 placed (``4_cts``)
     - run 24 final, extracted
   * - ``u_code_table0`` to ``2`` (moved)
     - 17.8 to 22.1 ps
     - 20.2 to 23.5 ps
   * - ``u_code_table3`` (not moved)
     - 52.7 ps
     - 50.9 ps
   * - ``u_hist0`` to ``3``
     - 35.3 to 41.2 ps
     - 36.9 to 46.8 ps
   * - ``u_lit_buf0`` (not moved), ``u_lit_buf1``
     - 53.5, 46.6 ps
     - 65.0, 49.1 ps
   * - ``u_str_buf0``, ``u_str_buf1``
     - 24.2, 27.5 ps
     - 24.8, 36.0 ps
   * - ``u_workspace``
     - 45.4 ps
     - 50.2 ps
   * - worst, mean of 17
     - 53.5, 35.6 ps
     - 65.0, 40.2 ps

The change split ``clknet_3_4_0_core_clk``, the branch net that took the two moved code
tables' gates, into two halves. That net drives 9 leaf buffers of the gates' tree besides
the two gates, so the split moved the arrival of part of the gates' tree, and of the gated
registers below it, after the step had placed the gates. With placement parasitics the net
read 46.5 ps of slew at SS at its driver's output (``runs/24_gate_enable_path.tcl`` on run 24's ``4_cts.odb``), within the
step's slew limit; extracted, it read 65.0 ps at TT. Trial B's feed buffers keep the gates'
stubs off the tree's own nets.

Views, release run and bad inputs
---------------------------------

``make views`` ran inside ``make signoff``, and ``make checks``' views check passed on the 19
views named ``commit cfccf63``. In the same clone, ``signoff run signoff/fecamp_hle.toml
--release --out build/signoff/release -j 8`` gave ``SIGNOFF PASS`` with 29 checks, the
record included. ``make checks`` ended with exit status 1 on ``clock_tree`` alone (the SRAM
offset, a pending row), so ``make signoff`` ended with "sign-off exit status 0, own checks
exit status 2" and make's error.

``make bad-inputs`` was started while ``make checks`` was still in its power runs, and caught
19 of its 20 bad inputs. It missed ``power_runs``: that group reuses the power runs' windows
and activity files, which did not exist yet (``No such file or directory: windows.json``).
Run again alone once the checks had ended (``ONLY=power_runs make bad-inputs``), it caught
it: with ``+test=sizes`` named as the power virus, ``+test=workload`` draws 10.49 mW against
its 8.33 mW. The miss was the order of the two commands, not the check.

Not run or open
---------------

- The SRAM offset stays open in ``signoff/pending``: 65.0 ps at SS extracted in this run,
  worse than release 1.1's 59.0 ps, and skew 71.1 ps against 66.9 ps. Run 24 therefore does
  not replace release 1.1.
- Trial B (feed buffers, the tree stage on ``main``) was taken to global routing only: 0
  overflow, setup +1.2 ps after global routing's repair, 127 hold buffers (run 24: +0.03 ps,
  156). It has not been through detailed routing, the change or sign-off, and its clock slew
  at TT is not known.
- The change still split ``clknet_leaf_13_core_clk`` (52.9 ps at TT), the leaf of 13 gates
  of T-5.
- Setup after the tree stage's repair misses by 17 to 18 ps with the step on the same
  enable path, which global routing's repair recovers; where the stage's repair went was not
  traced.
