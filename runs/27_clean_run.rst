Run 27: a clean checkout without the macro gate step
=====================================================

Run 26 missed the power goal ``power_mw`` by 0.048 mW (71.248 mW against 71.2). On run 25's
placement, the tree stage's feed buffers for the macro gates drew 0.145 mW of standard-cell
power after the tree stage (``runs/26_tree_trials.rst``, estimate), and the macro gate step
had not met the SRAM offset once extracted in any run (run 24: 65.0 ps at SS; runs 25 and 26:
55.2 and 55.1 ps).

Change
------

``70f8261`` takes the macro gate step out of the tree stage (``flow/cts_post.tcl``): each
macro gate stays where the tree builder put it, as in release 1.1. Nothing else changed
against run 26's flow, whose engineering change (``c892f72``) splits data nets of more than
100 loads.

Run
---

``make signoff JOBS=11`` from a clean clone of ``70f8261`` with an empty build folder. The
flow took 3 h 33 min to the GDS (02:32 to 06:05), sign-off 20 min, and the own checks ran
after it inside the same command.

* The tree stage left all 17 macro gates in place. Global routing: 0 overflow, setup
  -1.9 ps and 409 hold buffers after its repair, the figures of the trial without the step on
  run 25's placement (``runs/26_tree_trials.rst``). Detailed routing: 0 violations.
* The engineering change split 7 clock nets in round 1 (run 26: 5), the worst
  ``clknet_leaf_12_core_clk`` at 77.1 ps at TT, and ``net12127`` (149 loads) into 50, 50 and
  49. Round 1 added 418 cells (230 hold buffers); its first routing attempt stopped with
  DRT-1231 on ``net18529``, and the retry in a new session routed to 0 violations (design
  review T-1). Round 2 added 37 cells and routed to 0 violations in its first attempt.
* The leakage recovery took the cells' leakage at SS from 1.326 to 0.906 mW in 35 rounds,
  with 0 slew violations after it.

.. image:: 27_final.png

Sign-off
--------

``make signoff`` ran sign-off with ``signoff/pending`` as run 26 left it: ``SIGNOFF FAIL``,
27 checks pass and ``goals`` fails only on the pending row of ``power_mw``, which now passes
(``nothing fails under the pending row fecamp_hle:goals:power_mw: remove the row``). The row
is removed (``a9e0bf1``). Sign-off was then run again without ``--record`` from a clean
clone whose build folder points at run 27's flow results. At ``a9e0bf1`` it gave ``SIGNOFF
FAIL`` on ``record`` alone: ``runs/signoff.csv`` still held release 1.1's figures, against
which the mended builder's ``bench_section_cycles`` (2,586.8 against 2,505) and the
standard-cell power (11.057 against 10.386 mW) lie beyond 2%, and six of the bench's new
figures were not listed. ``60e7eec`` commits the file as ``make signoff --record`` wrote it
in run 27, and ``signoff run signoff/fecamp_hle.toml --out build/signoff/pending_rerun2 -j
12`` at that commit gave ``SIGNOFF OPEN fecamp_hle (not signed off): 28 passed; open:
goals``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off unless named)
     - Run 27
     - Run 26
   * - setup, worst of every mode and corner
     - +7.8 ps
     - +5.3 ps
   * - hold
     - +10.8 ps
     - +10.5 ps
   * - data slew
     - no pin over 320 ps; worst 317.5 ps at SS, on a clock gate's enable in the formatter
     - no pin over; worst 318.6 ps at SS
   * - clock slew at TT
     - 51.3 ps
     - 52.0 ps
   * - port registers against their mean (``func``, 255 registers)
     - 24.0, 22.3 and 22.8 ps at SS, TT and FF
     - not read
   * - drop
     - 1.44% (VDD), 1.32% (VSS)
     - 1.48% (VDD), 1.35% (VSS)
   * - power, workload at SS
     - 71.056 mW (goal 71.2)
     - **71.248 mW**
   * - standard cells: clock network, sequential, combinational
     - 11.057 mW (goal 11.3): 4.582, 3.118, 3.357
     - 11.247 mW: 4.766, 3.120, 3.361
   * - macros (estimate, typical-only SRAM views)
     - **59.999 mW** (goal 59.97)
     - **60.000 mW**
   * - placed cells, utilization
     - 82,293, 54.6%
     - 82,029, 54.6%
   * - wire length
     - 634,915 um
     - 635,759 um
   * - ``section_cycles`` (bench)
     - 2,586.8
     - 2,586.8

Without the step the clock network draws 0.184 mW less than in run 26, and ``power_mw``
meets its goal by 0.144 mW. The macro goal misses as before: the macros' energy per section
is unchanged, and the mended builder sends the workload's sections every 2,576.2 cycles
against release 1.0's 2,580.0.

Own checks
----------

``make checks`` ran inside ``make signoff``. ``clock_tree`` fails, and on both of its missed
figures run 27 reads worse than run 26:

* skew 85.9 ps at SS and 75.6 ps at FF (limit 80; run 26: 82.1 and 69.9 ps). The pair is the
  same kind as in run 26: the ungated registers of ``gen_hist[2].u_lane`` on
  ``clknet_leaf_3_core_clk_regs`` at 261.7 ps, and ``u_builder.list_pair`` registers behind
  the gate copy ``_069561__cluster_5`` at 347.5 ps (run 26: 259.6 and 341.8 ps). The step
  did not cause the skew, but the branch behind that copy came 5.7 ps later without it.
* SRAM offset 80.0 ps at SS and 65.1 ps at FF (limit 20; run 26 with feed buffers 55.1 and
  45.7 ps; release 1.1 without the step 59.0 and 41.2 ps), worst at ``u_lit_buf0`` and
  ``u_code_table0`` (74.0 ps).
* insertion 347.5 ps at SS and 254.6 ps at FF (limit 350; run 26: 341.8 and 249.2 ps); trunk
  132.2 ps (budget 100, a note).

The others pass: scan flush (16 chains of 827 and 828 flops), four-state reset, layout (utilization 54.3%, SLVT 3.8%, LVT 33.4%, RVT
62.9%), hold cells (7,849, of them 328 at SRAM inputs; run 26: 7,573 and 163), views, BIST
paths, power sources, drop maps and the power runs (the power virus, the workload case
alone, draws 10.654 mW against at most 9.336 mW for the other 11 runs, estimate). ``make
bad-inputs JOBS=4``, run in the same checkout after the own checks and the sign-off re-runs
had ended, caught all 20 bad inputs.

Run 27 is not a release. The release stays 1.1 (run 21, ``bf56dfe``).

Not checked
-----------

* Why the branch behind ``_069561__cluster_5`` comes last, and why the leaf of
  ``gen_hist[2].u_lane``'s ungated registers comes first, was not traced; a delay on that
  leaf or a faster path to that gate copy was not tried.
* The release run (``signoff run --release``) was not made, since sign-off does not pass.
