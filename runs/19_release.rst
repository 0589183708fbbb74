Run 19: release 1.1 from a clean checkout
=========================================

``make signoff JOBS=14`` in a clean clone of ``65db7fb`` with an empty build folder. The
commit carries the power changes of this release (register enables narrowed to the cycles
that load, the tree stage's smaller leaves and BUFx12f, and a leakage recovery at the end of
the engineering change), the tree stage's own fixes of the clock slew and the trunk rule
(design review V-7), and the hand-off corrections V-1 to V-4. The flow ran from synthesis to
GDS in about 2 h 31 min and sign-off took 21 min. A workload estimate of the tree stage's
database and a continuous-integration rehearsal ran beside the flow.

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
     - 74,596 cells (run 17: 75,494), 13,126 flops, 354 clock gates before the tree
   * - floorplan, placement
     - 19 min
     -
   * - clock tree and repair
     - 30 min
     - 105 tree buffers turned from BUFx16f to BUFx12f; setup period 999.71 ps
   * - global route and repair
     - 41 min
     - 0 overflow; setup +0.47 ps after repair (run 17: +0.02 ps), 212 hold buffers
   * - detailed route
     - 1 h 13 min
     - 26,823, 3,689, 2,716, 87, 8, 8, 0 violations in 32 min; peak 36.7 GB
   * - change, round 1
     - 1 h 51 min
     - 8 clock nets over 52 ps at TT split (run 17: 35), no trunk net to route again, 178
       cells added, 389 nets touched; the first routing attempt stopped in its second pass
       with DRT-1231 on ``u_builder.u_merge.stage_keys[311]$_DFFE_PP_/SI``, the second, in a
       new session, routed to 0 violations
   * - change, round 2
     - 2 h 14 min
     - 13 cells added, 25 nets touched; routed to 0 violations in one attempt
   * - threshold swap
     - 2 h 16 min
     - extracted: -25.9 ps, 2 swaps with wires unchanged, then +6.0 ps setup, +10.0 ps hold
   * - leakage recovery
     - 2 h 24 min
     - 1,905 SLVT to RVT, 1,196 SLVT to LVT, 48,514 LVT to RVT in 34 rounds; leakage at SS
       0.839 mW against 1.258 mW in the session; setup +5.3 ps, hold +9.8 ps
   * - final report and GDS
     - 2 h 29 min
     -

Sign-off
--------

.. code-block:: text

   PASS  slack        72 of 72 items passed, 295 s
   PASS  lvs          7 of 7 items passed, 302 s
   PASS  power        3 of 3 items passed, 438 s
   PASS  clocks       15 of 15 items passed, 551 s
   PASS  gatesim      24 of 24 items passed, 678 s
   PASS  ir           2 of 2 items passed, 805 s
   PASS  drc          3 of 3 items passed, 874 s
   PASS  routing      6 of 6 items passed, 959 s
   PASS  mutants      2 of 2 items passed, 968 s
   PASS  rtl          7 of 7 items passed, 1228 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS fecamp_hle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include this release's power bounds: ``power_mw`` 70.37 mW (at most 71.2),
standard-cell power 10.41 mW (at most 11.3) and macro power 59.96 mW (at most 59.97).
``--record`` wrote the new figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Run 17 (release 1.0)
     - Run 19
   * - setup, worst of every mode and corner
     - +3.1 ps
     - +5.3 ps
   * - hold, worst of every mode and corner
     - +3.9 ps
     - +9.8 ps
   * - worst clock slew at TT
     - 51.9 ps
     - 51.7 ps
   * - port registers against their mean, ``func``, SS / TT / FF
     - 22.6 / 25.2 / 27.1 ps
     - **41.8** / **31.7** / 27.2 ps
   * - mean clock arrival, ``func``, SS / FF
     - 276.5 / 192.4 ps
     - 283.3 / 193.4 ps
   * - drop, VDD / VSS (estimate)
     - 1.373% / 1.361%
     - 1.357% / 1.129%
   * - power in the workload run at SS (estimate)
     - 73.20 mW
     - 70.37 mW
   * - clock network / sequential / combinational
     - 4.576 / 4.464 / 4.193 mW
     - 4.072 / 3.019 / 3.317 mW
   * - standard cells
     - 13.233 mW
     - 10.408 mW (-21.3%)
   * - macros (Liberty plus the specification's figures)
     - 59.967 mW
     - 59.963 mW
   * - ``section_cycles``
     - 2,505
     - 2,505
   * - cells at synthesis / placed
     - 75,494 / 81,738
     - 74,596 / 81,764
   * - wire length
     - 635,892 um
     - 643,213 um
   * - line / branch coverage, mutants
     - 98.99% / 98.09%, 86.7%
     - 99.01% / 98.17%, 90.0%

The port registers are the one sign-off figure that got worse beyond a bound of the plan:
``u_formatter.m_axis_tvalid`` lies 41.8 ps before the mean at SS, behind the output port
branch's BUFx24 SLVT (``clock_port_buffer_output``), while the new tree stage moved the mean
6.8 ps later. Sign-off's own bar is 50 ps and passes, but the plan asks for 30 ps, which run
17 met. The row stands in ``signoff/pending``. A trial on run 19's database
(``runs/19_port_branch_trial.rst``) reached 29.6 ps at SS with two threshold swaps, but no
fix has run in a full run.

Power by kind
-------------

``make power-split`` on sign-off's instance power of each run (``power/split.py``, workload
at SS, the same split as ``runs/17_power_split.rst``). Macro figures rest on the typical-only
SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind (mW)
     - Run 17
     - Run 19
     - Change
   * - clock tree
     - 3.259
     - 2.714
     - -0.545
   * - clock gates
     - 1.317
     - 1.358
     - +0.041
   * - flops
     - 4.464
     - 3.019
     - -1.445
   * - logic
     - 2.863
     - 1.983
     - -0.880
   * - data buffers
     - 1.174
     - 1.201
     - +0.027
   * - hold cells
     - 0.157
     - 0.133
     - -0.024
   * - standard cells
     - 13.233
     - 10.408
     - -2.825
   * - of it leakage
     - 1.369
     - 0.880
     - -0.489

The narrowed enables take most of the flops' share (their clock pins), and the tree below
each narrowed gate toggles less as well. About half of the logic's share is leakage that the
recovery took (0.465 mW). By unit, the builder fell from 3.23 to 2.03 mW and the histogram lanes from 1.74 to
1.15 mW. At the tree stage, the workload estimate of ``make power-estimate`` (placement
parasitics) read 11.19 mW on run 19's ``4_cts.odb`` against 12.83 mW on run 17's.

Own checks
----------

``make checks`` ran inside ``make signoff`` on the final database, netlist and views. It
ended with exit status 1 on ``clock_tree`` alone (the SRAM offset, a pending row), so
``make signoff`` ended with "sign-off exit status 0, own checks exit status 2" and make's
error. The whole target took 3 h 35 min.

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
     - insertion 335.6 ps (``func``, ``bist``) and 334.0 ps (``shift``) at SS, 236.9 ps at
       FF; skew 76.7 ps at SS, 59.1 ps at FF; trunk 135.1 ps at SS (budget 100, a note);
       one ICG level everywhere; SRAM offset 60.8 ps at SS (``u_lit_buf0``), 45.1 ps at FF,
       every one of the 17 pins over 20 ps at SS (the pending row)
   * - ``bist_paths``
     - pass
     - 1,808 of 1,808 SRAM input pins timed from the 13 collar selects in ``bist``, worst
       setup +44.8 ps (SS, ``u_lit_buf0``, through RVT buffers of the recovery), hold
       +13.4 ps (FF); none timed in ``func``
   * - ``hold_cells``
     - pass
     - 7,589 hold delay cells, 193 of them at SRAM inputs (0.09 a pin)
   * - ``layout``
     - pass
     - utilization 54.2%, 81,764 standard cells, SLVT 2.7%, LVT 35.6%, RVT 61.7%
   * - ``power_sources``
     - pass
     - the committed feed points match the floorplan
   * - ``views``
     - pass
     - 19 views named ``commit 65db7fb``; each SDC read alone in a bare ``sta`` session
   * - ``ir_maps``
     - pass
     - 1.357% on VDD, 1.129% on VSS
   * - ``power_runs``
     - pass
     - the power virus (``+test=workload``) draws 10.06 mW of standard-cell power on the
       final netlist with run 19's SPEF at SS, against at most 8.75 mW (``+test=reset_output``)
       for the other 11 bench runs (estimate; run 17: 12.76 and 11.28 mW)

Against run 17 the SRAM offset grew from 54.7 to 60.8 ps, insertion from 332.4 to 335.6 ps
and skew from 75.3 to 76.7 ps, both inside their limits. The BIST select paths kept their
margins but lost most of their setup slack (+238.5 to +44.8 ps) to the leakage recovery,
which raises cells with at least 10 ps of slack.

Views
-----

``make signoff`` made the views on its way to the views check, named ``commit 65db7fb``
by default, and the check passed: the database and GDS are the ones that sign-off read,
the LEF and the four Liberty models (``func`` and ``shift`` at SS and FF) hold all 155
signal ports, and each of the six SDC files (three modes at two corners) reads alone in a
bare ``sta`` session. The manifest notes that the clone held an uncommitted
``runs/signoff.csv``, which ``--record`` had rewritten. ``make views`` called again after
the release run printed "Nothing to be done for 'views'". The manifest is
``runs/19_views_manifest.txt``.

Release run
-----------

``signoff run signoff/fecamp_hle.toml --release --out build/signoff/release -j 8`` ran in
the same clone once ``make signoff`` had passed sign-off, beside the own checks, and took
27 min. It compares the figures with ``runs/signoff.csv`` as well, which ``--record`` had
just written:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1484 s
   PASS  mutants      2 of 2 items passed, 1649 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fecamp_hle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars pass. Sign-off does not judge the project's own rows in the pending list,
and both targets there are missed, so release 1.1 is signed off by sign-off but not fully
against the plan's own targets.

Not run or open
---------------

- The port-register spread and the SRAM offset, above, are open in ``signoff/pending``.
- The change still split 8 clock nets at TT (T-5 in the design review): gate copies of 29
  to 32 registers on an ICGx5 and a BUFx12f leaf that drives 14 clock gates.
- ``make bad-inputs`` ran only its views group on run 19's results (``ONLY=views``), which
  caught all six of its bad inputs, among them a delivered SDC that sources a file the
  hand-off lacks (``FAIL view sdc/func_slow.sdc: sdc sources ...common.sdc``) and one with
  an input delay removed. The other groups were not run on run 19.
