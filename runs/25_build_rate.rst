Run 25: full sections with a deep tree at the sustained rate
=============================================================

The specification asks for one full section every 2,600 cycles at most, for any literal data.
The bench used to measure the rate on the workload alone, whose trees are 11 or 12 deep, and
averaged five intervals that alternate short and long, so ``section_cycles`` read 2,505 where
the period was 2,580. Measured over whole periods, 12 back-to-back sections of 247 literals
once each and seven at 177 to 2,368 (a tree 14 deep before the limit) came every 2,627.1
cycles at ``SORT_WIDTH`` 4, and the build took 1,115 cycles against the 1,070 that the period
formula allows.

Cause
-----

Counted per builder state (``runs/25_build_steps.sh``), two steps were slow on such data:

* The tree construction stalled once or twice every four merges of two internal nodes. The
  head window held two node words, a merge of two nodes uses up a word every four cycles, and
  a read of a spilled word returns three cycles after it is issued. The deep-tree case took
  301 cycles for 253 merges.
* The length limit spent two steps of two cycles each on every level of a leaf that it
  expanded in part: one to split the leaf, one to expand a half whole. It took 70 cycles on
  the deep-tree case, where the plan had allowed 1 to 40.

Fix
---

The tree construction now fetches a third node word ahead (``head_window2``). The limit, when
no whole expansion of the deepest leaf fits, splits that leaf and expands its first half
whole or leaves it alone by one bit of the pairs left, one level a cycle, without a new
search (``limit_half``, ``walk_pairs``). The length assignment's stream starts while the limit
runs, so the assignment finds its window full. The RTL is ``03da781`` and ``504c860``.

A Python model of the new limit steps (``model/slow_limit.py``, checked by
``runs/25_limit_cases.py --check 30000``) matched the plan's sequential limit on 13,958 random
histograms deeper than 11. Every bench run passes at
``SORT_WIDTH`` 4 and 8 (Verilator, the width changed in a copy of the tree).

.. list-table:: Cycles per build step at ``SORT_WIDTH`` 4 (``runs/25_build_steps.sh``)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Sections
     - tree, before
     - tree, after
     - limit, before
     - limit, after
     - B, before
     - B, after
   * - ``rate_deep_tree``
     - 301
     - 263
     - 70
     - 26
     - 1,115
     - 1,026
   * - ``rate_near_raw``
     - 274 to 281
     - 265
     - 1
     - 1
     - 1,019 to 1,026
     - 1,009
   * - ``rate_overflow``
     - 276
     - 265
     - 27
     - 19
     - 1,047
     - 1,021
   * - ``workload``
     - 269 to 270
     - 265
     - 1 to 4
     - 1 to 4
     - 1,014 to 1,018
     - 1,009
   * - slow-limit search (12 sections)
     - 265 to 288
     - 259 to 265
     - 54 to 64
     - 31 to 39
     - 1,059 to 1,092
     - 1,025 to 1,039
   * - 51 coded sections of five shapes
     - 117 to 271
     - 117 to 260
     - 1 to 47
     - 1 to 27
     - 753 to 1,041
     - 752 to 1,021

At ``SORT_WIDTH`` 8 every B is 62 to 64 cycles shorter (deep tree 1,053 before, 964 after).
"Before" is commit ``793c46e`` with the same script and cases. B counts the table write's 131
cycles and not its wait for the encode lanes.

.. list-table:: Mean period of each kind, ``+test=workload`` (Verilator)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Kind
     - W = 4, before
     - W = 4, after
     - W = 8, before
     - W = 8, after
   * - workload
     - 2,580.0
     - 2,576.2
     - 2,549.0
     - 2,545.8
   * - deep tree
     - **2,627.1**
     - 2,582.6
     - 2,595.9
     - 2,551.5
   * - near raw
     - 2,581.8
     - 2,576.1
     - 2,550.5
     - 2,544.9
   * - overflow
     - 2,595.0
     - 2,582.0
     - 2,564.1
     - 2,551.0
   * - slow limit
     - **2,608.4**
     - 2,586.8
     - 2,577.5
     - 2,555.8

The slow-limit kind (``rate_slow_limit``) holds the sections of the search, which climbs on
the new limit steps, so it was added after the fix. Its "before" figures come from
``runs/25_build_steps.sh`` on commit ``793c46e``, the others from the bench.

Layout run
----------

Run 25 was ``make signoff JOBS=13`` from a clean checkout of ``504c860`` with an empty build
folder, moved during the flow to ``a5f8bd5`` and later commits, which change no flow input
(RTL, constraints, flow scripts, Makefile) and bring the bench's rate kinds and the own power
checks' ``+workload_only`` to the sign-off run. It is the first full run of the tree stage's
feed buffers (``0a2b96d``). Synthesis gave 74,644 cells (release 1.1: 74,596). The tree stage
took 63.6 minutes and moved all 17 macro gates, 15 through a feed buffer. Setup was -27.5 ps
after the tree stage's repair and -3.0 ps after global routing (0 overflow), on the length
limit's registers (``limit_batch``, ``depth_count``). The engineering change split 5 clock
nets (the worst ``clknet_leaf_12_core_clk`` at 79.7 ps at TT), both rounds routed to 0
violations without DRT-1231, and the leakage recovery needed 42 of its 50 rounds in its second
step. The flow took 3 h 53 min to the GDS.

.. image:: 25_final.png

Sign-off gives ``SIGNOFF FAIL``: 26 checks pass, and ``electrical`` and ``goals`` fail.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 25
     - Release 1.1 (run 21)
   * - setup, worst of every mode and corner
     - +6.6 ps
     - +2.6 ps
   * - hold
     - +10.5 ps
     - +9.8 ps
   * - data slew over 320 ps
     - **16, 45 and 69 pins at SS, TT and FF**, one net
     - none
   * - clock slew, sign-off
     - 52.0 ps
     - 51.3 ps
   * - port skew, sign-off
     - 36.8 ps
     - 35.3 ps (run 24)
   * - drop
     - 1.48%
     - 1.36%
   * - power, workload at SS
     - **71.24 mW** (goal 71.2), standard cells 11.24 mW
     - 70.3 mW, standard cells 10.39 mW
   * - macros
     - **60.000 mW** (goal 59.97)
     - 59.963 mW
   * - placed cells, utilization
     - 82,026, 54.6%
     - 81,714, 54.2%
   * - ``section_cycles``
     - 2,586.8
     - 2,505 (old measurement)

The slew fails on one net: the BUFx24 ``place12128`` drives 149 AO21x2 loads in the table
builder, and its farthest loads reach 363.5 ps at FF from wire resistance while the driver's
own slew is 19 ps. The power goals miss because the clock network draws 4.77 mW against 4.06
mW in release 1.1 (feed buffers and split clock nets), and because the macros' power, whose
energy per section is unchanged, rises with the rate. Both are listed in ``signoff/pending``.

The own checks pass except ``clock_tree``. Extracted, the insertion delay is 341.8 ps at SS
and 249.2 ps at FF, the trunk 132.2 ps, the skew **82.1 ps** at SS (limit 80; release 1.1:
66.9 ps) and the SRAM offset **55.2 ps** at SS and 45.8 ps at FF. The feed buffers, which
gave 29.8 ps on placement parasitics in the trial on run 23's placement, leave ``u_lit_buf0``
at 55.2 ps and the pins of ``u_hist1`` and ``u_lit_buf1`` 34 ps before their drivers. Hold
cells 7,573 (163 at SRAM inputs), SLVT 3.8%. The power virus draws 10.794 mW against at most
9.476 mW for the other 11 runs (``checks/power_runs.py``, the workload case alone).
``make bad-inputs``, run after the own checks had ended, caught all 20 bad inputs.

Run 25 is not a release. The release stays 1.1 (run 21, ``bf56dfe``), whose builder misses the
rate on deep-tree sections.

Not checked
-----------

* No change on the routed database was made for the slew net before this record, and the
  engineering change's own repair did not see it; why was not traced.
* The release run (``signoff run --release``) was not made, since sign-off fails.

* No worst case of B is proved. The search climbs on a model of the limit steps and on the
  count shapes it draws; the tree construction's stalls are not modelled.
* The bench measures 3 to 8 cycles more per section than the period formula, so the bound on
  B is about 1,055, not 1,070. The largest B measured is 1,039.
* The width 8 figures come from a copy of the tree with the default changed, since the bench
  cannot set a parameter.
