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

Not checked
-----------

* No worst case of B is proved. The search climbs on a model of the limit steps and on the
  count shapes it draws; the tree construction's stalls are not modelled.
* The bench measures 3 to 8 cycles more per section than the period formula, so the bound on
  B is about 1,055, not 1,070. The largest B measured is 1,039.
* The width 8 figures come from a copy of the tree with the default changed, since the bench
  cannot set a parameter.
