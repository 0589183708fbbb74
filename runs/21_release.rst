Run 21: release 1.1 from a clean checkout
=========================================

``make signoff JOBS=14`` in a clean clone of ``083cc03`` with an empty build folder. The
commit carries release 1.1's power changes as run 19 did, the tree stage's port register
drivers (design review V-10) and their delay buffers named apart from their nets (V-11).
While the flow was in placement, the clone was moved to ``bf56dfe``, which changes only
``checks/timing_session.tcl`` (the own checks read the parasitics before the SDC, V-9), a
trial script in ``runs/`` and documents. None of the flow's inputs up to the routed database
differ between the two commits; the engineering change reads the session script for its
timer view procedure, which did not change, and its rule ran after the move. The run is
therefore a run of ``bf56dfe``, and the views are named ``commit bf56dfe``. The flow ran from
synthesis to GDS in 2 h 22 min, sign-off took 17 min, and the own checks ran inside the
target, which ended after 3 h 18 min.

.. image:: 21_final.png
   :alt: Routed layout of run 21

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Stage
     - Time (end, from start)
     - Result
   * - synthesis
     - 2 min
     - 74,596 cells, 13,126 flops (as run 19)
   * - floorplan, placement
     - 15 min
     -
   * - clock tree and repair
     - 32 min
     - 105 tree buffers from BUFx16f to BUFx12f; three port register drivers changed:
       ``clock_port_buffer_output`` to BUFx24 LVT behind a BUFx2 LVT (five registers from
       -39.6 to -10.7 ps of the mean), ``clkbuf_leaf_4_core_clk_regs`` to LVT behind a BUFx2
       LVT (-34.3 to -9.6 ps), and the gate ``_131042_`` behind a BUFx2 SLVT (-18.2 to +6.5
       ps); 230 port registers from 323.7 to 340.9 ps on placement parasitics; setup period
       999.71 ps
   * - global route and repair
     - 43 min
     - 0 overflow, 222 hold buffers
   * - detailed route
     - 1 h 15 min
     - 26,087, 3,681, 2,646, 88, 18, 18, 0 violations in 28 min; peak 37.0 GB
   * - change, round 1
     - 1 h 51 min
     - 8 clock nets over 52 ps at TT split (as run 19), no trunk net to route again, 89 cells
       added, 207 nets touched; the first routing attempt stopped with DRT-1231 on
       ``gen_encode[3].u_lane.g_piece[6].piece[17]$_DFF_P_/SE``, the second, in a new
       session, routed to 0 violations
   * - change, round 2
     - 2 h 9 min
     - 23 cells added, 44 nets touched; routed to 0 violations in one attempt
   * - threshold swap
     - 2 h 11 min
     - extracted: no swap needed; setup +5.0 ps, hold +9.9 ps in the session
   * - leakage recovery
     - 2 h 18 min
     - 1,912 SLVT to RVT, 1,192 SLVT to LVT, 48,621 LVT to RVT; leakage at SS 0.837 mW
       against 1.255 mW in the session; setup +2.6 ps, hold +9.8 ps
   * - final report and GDS
     - 2 h 22 min
     -

The change's sessions read the parasitics of every net by name: the three delay nets of the
tree stage, which in run 20 shared their names with their buffers and lost their parasitics
(``STA-1652``), now read without a warning.

Sign-off
--------

.. code-block:: text

   PASS  slack        72 of 72 items passed, 231 s
   PASS  power        3 of 3 items passed, 312 s
   PASS  clocks       15 of 15 items passed, 424 s
   PASS  ir           2 of 2 items passed, 526 s
   PASS  gatesim      24 of 24 items passed, 627 s
   PASS  drc          3 of 3 items passed, 715 s
   PASS  routing      6 of 6 items passed, 771 s
   PASS  mutants      2 of 2 items passed, 818 s
   PASS  rtl          7 of 7 items passed, 1025 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS fecamp_hle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of sign-off's report equals that of run 20's renamed copy
(``runs/20_port_drivers.rst``), so renaming the buffers in the tree stage gave the layout
that the trial predicted. ``--record`` wrote the figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off)
     - Run 17 (release 1.0)
     - Run 19
     - Run 21
   * - setup, worst of every mode and corner
     - +3.1 ps
     - +5.3 ps
     - +2.6 ps (``func`` and ``bist`` at SS)
   * - hold, worst of every mode and corner
     - +3.9 ps
     - +9.8 ps
     - +9.8 ps (FF)
   * - worst clock slew at TT
     - 51.9 ps
     - 51.7 ps
     - 51.3 ps
   * - clock skew (sign-off)
     - 66.0 ps
     - 66.5 ps
     - 58.2 ps
   * - port registers against their mean, ``func`` and ``bist``, SS / TT / FF
     - 22.6 / 25.2 / 27.1 ps
     - **41.8** / **31.7** / 27.2 ps
     - 28.7 / 24.4 / 23.1 ps, earliest ``u_formatter.busy``, 254 registers
   * - mean clock arrival, ``func``, SS / FF
     - 276.5 / 192.4 ps
     - 283.3 / 193.4 ps
     - 281.6 / 191.6 ps
   * - drop, VDD / VSS (estimate)
     - 1.373% / 1.361%
     - 1.357% / 1.129%
     - 1.360% / 1.115%
   * - power in the workload run at SS (estimate)
     - 73.20 mW
     - 70.37 mW
     - 70.35 mW
   * - clock network / sequential / combinational
     - 4.576 / 4.464 / 4.193 mW
     - 4.072 / 3.019 / 3.317 mW
     - 4.059 / 3.020 / 3.307 mW
   * - standard cells
     - 13.233 mW
     - 10.408 mW
     - 10.386 mW (-21.5%)
   * - macros (Liberty plus the specification's figures)
     - 59.967 mW
     - 59.963 mW
     - 59.963 mW
   * - ``section_cycles``
     - 2,505
     - 2,505
     - 2,505
   * - cells at synthesis / placed
     - 75,494 / 81,738
     - 74,596 / 81,764
     - 74,596 / 81,714
   * - wire length
     - 635,892 um
     - 643,213 um
     - 643,461 um
   * - line / branch coverage, mutants
     - 98.99% / 98.09%, 86.7%
     - 99.01% / 98.17%, 90.0%
     - 99.01% / 98.17%, 90.0%

The port registers are back within the plan's 30 ps at every corner. The earliest is now
``u_formatter.busy``, on a leaf that the tree stage left alone, since on placement parasitics
its registers lay within the 15 ps window of the mean; extracted at SS it is 28.7 ps early,
1.3 ps inside the limit. Setup lost 2.7 ps against run 19 and stays met.

Power by kind
-------------

``make power-split`` on sign-off's instance power (``power/split.py``, workload at SS, the
same split as ``runs/17_power_split.rst``). Macro figures rest on the typical-only SRAM views
and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Kind (mW)
     - Run 17
     - Run 19
     - Run 21
     - Run 21 against run 17
   * - clock tree
     - 3.259
     - 2.714
     - 2.701
     - -0.558
   * - clock gates
     - 1.317
     - 1.358
     - 1.359
     - +0.042
   * - flops
     - 4.464
     - 3.019
     - 3.020
     - -1.444
   * - logic
     - 2.863
     - 1.983
     - 1.979
     - -0.884
   * - data buffers
     - 1.174
     - 1.201
     - 1.199
     - +0.025
   * - hold cells
     - 0.157
     - 0.133
     - 0.129
     - -0.028
   * - standard cells
     - 13.233
     - 10.408
     - 10.386
     - -2.847
   * - of it leakage
     - 1.369
     - 0.880
     - 0.877
     - -0.492

By unit, the builder takes 2.02 mW, the literal fetch 1.44 mW, the histogram lanes 1.15 mW
and the encode lanes 0.96 mW of standard-cell power (run 19: 2.03, 1.45, 1.15 and 0.96 mW).

Own checks
----------

``make checks`` ran inside ``make signoff`` on the final database, netlist and views, with
the session script of ``bf56dfe``. It ended with exit status 1 on ``clock_tree`` alone (the
SRAM offset, a pending row), so ``make signoff`` ended with "sign-off exit status 0, own
checks exit status 2" and make's error.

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
     - every control output known in every checked cycle after reset
   * - ``clock_tree``
     - fail
     - insertion 330.7 ps (``func``, ``bist``) and 329.1 ps (``shift``) at SS, 230.1 ps at
       FF; skew 66.9 ps at SS, 53.0 ps at FF; trunk 135.1 ps at SS (budget 100, a note); one
       ICG level everywhere; SRAM offset 59.0 ps at SS (``u_hist3``), 41.2 ps at FF, every
       one of the 17 pins over 20 ps at SS (the pending row)
   * - ``bist_paths``
     - pass
     - 1,808 of 1,808 SRAM input pins timed from the 13 collar selects in ``bist``, worst
       setup +37.6 ps (SS, ``u_lit_buf0``), hold +13.8 ps (FF, ``u_lit_buf1``); none timed
       in ``func``
   * - ``hold_cells``
     - pass
     - 7,526 hold delay cells, 200 of them at SRAM inputs (0.10 a pin)
   * - ``layout``
     - pass
     - utilization 54.2%, 81,714 standard cells, SLVT 2.7%, LVT 35.5%, RVT 61.8%
   * - ``power_sources``
     - pass
     - the committed feed points match the floorplan
   * - ``views``
     - pass
     - 19 views named ``commit bf56dfe``; each SDC read alone in a bare ``sta`` session
   * - ``ir_maps``
     - pass
     - 1.360% on VDD, 1.115% on VSS
   * - ``power_runs``
     - pass
     - the power virus (``+test=workload``) draws 10.05 mW of standard-cell power on the
       final netlist with run 21's SPEF at SS, against at most 8.74 mW (``+test=reset_output``)
       for the other 11 bench runs (estimate; run 19: 10.06 and 8.75 mW)

Against run 19, whose flow differs only by the tree stage's port driver step and name check, insertion fell
from 335.6 to 330.7 ps and skew from 76.7 to 66.9 ps at SS, and the SRAM offset from 60.8 to
59.0 ps, which stays missed. Which part of the step moved the whole tree was not traced.

Drop maps
---------

Sign-off's static drop of the power-virus run at SS, mapped by ``checks/ir_maps.py``
(estimate: 59.96 mW of the 70.35 mW rest on the typical-only SRAM views and the
specification's figures). The worst points are ``clkbuf_2_1_0_core_clk`` on VDD (8.57 mV,
1.360%) and ``clkbuf_leaf_2_core_clk`` on VSS (7.03 mV, 1.115%).

.. image:: 21_ir_VDD.png
   :alt: VDD drop map of run 21

.. image:: 21_ir_VSS.png
   :alt: VSS drop map of run 21

Views
-----

``make signoff`` made the views on its way to the views check, named ``commit bf56dfe``
by default, and the check passed: the database and GDS are the ones that sign-off read,
the LEF and the four Liberty models (``func`` and ``shift`` at SS and FF) hold all 155
signal ports, and each of the six SDC files reads alone in a bare ``sta`` session. The
manifest notes that the clone held an uncommitted ``runs/signoff.csv``, which ``--record``
had rewritten. ``make views`` called again after the release run printed "Nothing to be
done for 'views'". The manifest is ``runs/21_views_manifest.txt``.

Release run
-----------

``signoff run signoff/fecamp_hle.toml --release --out build/signoff/release -j 8`` ran in
the same clone once sign-off had passed, beside the own checks, and took 23 min. It
compares the figures with ``runs/signoff.csv`` as well, which ``--record`` had just written:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1208 s
   PASS  rtl          7 of 7 items passed, 1282 s
   PASS  mutants      2 of 2 items passed, 1366 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fecamp_hle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off does not judge the project's own rows in the pending list. The port register row
is met in this run and closes; the SRAM offset stays missed, so release 1.1 is signed off
by sign-off but not fully against the plan's own targets.

Bad inputs
----------

``make bad-inputs`` ran in full on run 21's results after the release run and took 17 min.
Each of its 20 bad inputs was caught (``PASS bad_inputs``), among them two scan chains
swapped at their inputs, ``bist_done``'s reset removed, an SRAM clock pin behind two delay
cells (339.7 ps of offset), the SLVT share at 38.2%, the shift SDC at FF without an input
delay on ``s_axis_tvalid``, a delivered SDC that sources a file the hand-off lacks, a GDS
other than the signed-off one, an unparsable line in the drop log, and ``+test=sizes`` named as the power virus, which
draws 7.89 mW against ``+test=workload``'s 10.05 mW.

Not run or open
---------------

- The SRAM offset, above, is open in ``signoff/pending``, and at SS it is 4.3 ps worse than
  release 1.0's 54.7 ps. Setup slack (+2.6 against +3.1 ps) and the hold cell count (7,526
  against 7,422) are also worse than release 1.0's, setup within its limit.
- The change still split 8 clock nets at TT (T-5 in the design review): gate copies of 29
  to 32 registers on an ICGx5 and a BUFx12f leaf that drives 14 clock gates.
- The router stopped round 1's first attempt with DRT-1231 (T-1), on a new pin; the retry
  in a new session routed it.
- The port registers meet the plan at SS by 1.3 ps only; ``u_formatter.busy``'s leaf was not
  a candidate of the tree stage.
