Run 26: the engineering change splits the builder's 149-load net
================================================================

Run 25 failed sign-off's ``electrical`` check on one data net: the BUFx24 ``place12128``
drives 149 AO21x2 loads in the table builder (``net12127``), and its farthest loads read
323.9, 335.8 and 363.5 ps at SS, TT and FF against 320 ps, from wire resistance; the
driver's own slew is 19 ps. Round 2 of the engineering change saw the net on extracted
wires (365 ps) and its ``repair_design`` reported one net repaired with no buffer inserted:
it can size the driver, which is already the largest, and it judges new branches on
estimated wires, where the net met its limit.

Change
------

``flow/eco.tcl`` (``c892f72``) now splits, in each round before the repair, every data net
with more than 100 loads: the loads are sorted along the longer side of their bounding box
and cut into groups of at most 50, and each group gets a BUFx16f (LVT) of its own at the
group's centre, fed from the net. On run 25's routed database only ``net12127`` has more
than 99 loads; it was split into groups of 50, 50 and 49 (``eco_fanout_buffer_0`` to
``_2``). The new nets are estimated like the clock nets that the change splits, and routed
with the change's other nets.

Run
---

The build folder of run 25 was copied with its dates, with the engineering change's results,
logs, reports and objects, the sign-off output, the views and the own checks removed. A clean
clone of ``c892f72`` was pointed at it and ``make signoff JOBS=13`` was run. The flow inputs'
hashes matched run 25's, so the flow started at the engineering change on run 25's
``5_route.odb``. Run 26 is therefore run 25's layout up to routing, and the change, the GDS,
sign-off and the own checks are its own.

* The change split the same 5 clock nets as in run 25 (the worst ``clknet_leaf_12_core_clk``
  at 79.7 ps at TT) and ``net12127``. Round 1's log counts 14 slew buffers in 9 nets, 6
  setup buffers and 108 hold buffers, and 511 cells added in all; it routed 1,012 touched
  nets to 0 violations in its first attempt; round 2 found no slew over the limit on round 1's extracted wires, added 8
  cells and routed to 0 violations. No attempt stopped with DRT-1231.
* The leakage recovery took the cells' leakage at SS from 1.322 to 0.909 mW in 42 rounds,
  with 0 slew violations after it. Its extracted figures: setup +5.3 ps, hold +10.5 ps.
* The change and the GDS took 1 h 32 min (21:28 to 23:00).

.. image:: 26_final.png

Sign-off
--------

``make signoff`` ran sign-off with ``signoff/pending`` as run 25 left it: ``SIGNOFF FAIL``,
26 checks pass, ``electrical`` fails and ``goals`` is open. Every slew and capacitance item
of ``electrical`` passes in every mode and corner; the check fails only on its pending row
(``nothing fails under the pending row fecamp_hle:electrical:slew/*: remove the row``),
which is now removed. The worst data slew is 318.6 ps at SS, on the enable pin of the clock
gate ``_130861__cluster_4``, 1.4 ps inside the limit. ``goals`` stays open on the two power
rows of ``signoff/pending``.

With the row removed (``cac93dd``), ``signoff run signoff/fecamp_hle.toml --out
build/signoff/pending_rerun -j 8`` in the same checkout gave ``SIGNOFF OPEN fecamp_hle (not
signed off): 28 passed; open: goals``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off unless named)
     - Run 26
     - Run 25
   * - setup, worst of every mode and corner
     - +5.3 ps
     - +6.6 ps
   * - hold
     - +10.5 ps
     - +10.5 ps
   * - data slew over 320 ps
     - none; worst 318.6 ps at SS
     - **16, 45 and 69 pins at SS, TT and FF**, one net
   * - clock slew at TT
     - 52.0 ps
     - 52.0 ps
   * - port skew at SS
     - 36.8 ps
     - 36.8 ps
   * - drop
     - 1.48% (VDD), 1.35% (VSS)
     - 1.48%
   * - power, workload at SS
     - **71.248 mW** (goal 71.2)
     - **71.244 mW**
   * - standard cells: clock network, sequential, combinational
     - 11.247 mW (goal 11.3): 4.766, 3.120, 3.361
     - 11.244 mW: 4.766, 3.120, 3.358
   * - macros (estimate, typical-only SRAM views)
     - **60.000 mW** (goal 59.97)
     - **60.000 mW**
   * - placed cells, utilization
     - 82,029, 54.6%
     - 82,026, 54.6%
   * - wire length
     - 635,759 um
     - 635,739 um
   * - ``section_cycles`` (bench)
     - 2,586.8
     - 2,586.8

The power goals miss as in run 25. The standard cells draw 11.247 mW against 10.39 mW in
release 1.1, most of the rise in the clock network (4.77 against 4.06 mW): the tree stage's
15 feed buffers draw 0.17 mW, the 5 split clock nets' copies 0.09 mW and the tree's 79 dummy
loads (cells with no output net) 0.14 mW (run 25's instance power), and run 24's record puts 0.37 mW on the load-sized
tree. With the macros at release 1.1's 59.963 mW the total would still read 71.21 mW. The
macros' energy per section is unchanged; their power rises because the mended builder sends
the workload's sections every 2,576.2 cycles against 2,580.0.

Own checks
----------

``make checks`` ran inside ``make signoff``. ``clock_tree`` fails as in run 25: skew 82.1 ps
at SS (limit 80) between ``gen_hist[2].u_lane.count_valid_2`` and
``u_builder.list_pair[323]``, SRAM offset 55.1 ps at SS and 45.7 ps at FF (limit 20),
insertion 341.8 ps at SS and 249.2 ps at FF, trunk 132.2 ps. The others pass: scan flush,
four-state reset, layout (utilization 54.2%, SLVT 3.8%, LVT 34.2%, RVT 62.0%), hold cells
(7,573, of them 163 at SRAM inputs), views, BIST paths, power sources, drop maps and the power
runs (the power virus draws 10.797 mW against at most 9.479 mW for the other 11 runs, the
workload case alone, estimate). ``make bad-inputs``, run after the own checks had ended,
caught all 20 bad inputs.

Run 26 is not a release. The release stays 1.1 (run 21, ``bf56dfe``).

Not checked
-----------

* The base of run 26 is run 25's build folder, not a clean checkout of ``c892f72``. A clean
  run of that commit repeats run 25's flow to the routed database, since no flow input up
  to routing changed, but it was not made.
* The 318.6 ps slew on ``_130861__cluster_4/ENA`` was also under run 25's worst pins and was
  not looked at there; the change's repair holds data slew 10% inside the limit on
  estimated wires only.
* The release run (``signoff run --release``) was not made, since sign-off does not pass.
