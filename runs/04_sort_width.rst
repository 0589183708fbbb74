Run 04: choice of SORT_WIDTH
============================

``SORT_WIDTH`` is set to the width whose cell count comes nearest the plan's 50,000 while
``section_cycles`` stays at or below 2,600. The RTL of commit ``074e2f5`` was synthesized with
the flow's settings (slow corner, LVT first with SLVT, ``-noabc``, DFFHQx4 barred) at widths
4 and 8, by ``VERILOG_TOP_PARAMS``, and the bench ran at widths 4, 6 and 8 with the default
changed in a copy of the tree.

.. list-table::
   :header-rows: 1

   * - SORT_WIDTH
     - Cells (synthesis)
     - Area with macros (um2)
     - Builder cycles, full section
     - ``section_cycles``
   * - 8
     - 82,418
     - 25,278
     - 958 to 966
     - 2,480
   * - 6
     - not synthesized
     -
     -
     - 2,505
   * - 4
     - 81,218
     - 25,132
     - 1,020 to 1,028
     - 2,505

Below 8 the run sorter forms runs of 4 keys and the builder writes back one more merge pass,
so widths 5 to 7 build the same hardware as width 4. Widths 5 and 7 were neither synthesized
nor simulated, and width 6 only simulated. The builder's cycle counts come from its unit
bench.

Both counts lie far above 50,000, because the builder alone maps to about 36,000 cells.
Width 4 comes nearer and meets 2,600 with 95 cycles to spare, so ``SORT_WIDTH`` = 4 is the
default of ``fecamp_hle``. The cell count stays the main open figure of the design.
