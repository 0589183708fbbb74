Run 18: the tree stage takes over the clock slew split and the trunk rule
=========================================================================

Release 1.0 (run 17) leaves two jobs of the clock tree stage to the engineering change on the
routed database. The change splits every clock net over 52 ps of slew at TT (35 nets in run
13, the design review's T-5), and narrows the trunk's routing rule from 64 nm to 32 nm on M6
and M7 and routes the trunk again (T-3). This run moves both into ``flow/cts_pre.tcl`` and
``flow/cts_post.tcl``, and looks at the power of the tree's cells on the way.

Every attempt ran the clock tree stage alone (``make cts JOBS=2``, or the same ORFS call in a
second work folder) on a copy of run 17's placed database (``3_place.odb`` and ``3_place.sdc``
of ``dc5912a``), with the input hash written for the edited scripts so that the earlier stages
were kept. Routing, extraction and sign-off were not run, so every figure below rests on
placement parasitics with clock wires estimated at M5, and is compared with run 17's own
``4_cts.odb`` measured the same way.

Causes
------

Slew. The tree builder clusters up to 60 ungated registers within 50 um on one BUFx16f, and
the register-bank gates are copied for clusters of up to 32 registers within 24 um, each
copy an ICGx4 above 12 registers. Run 13's extracted list had 14 such leaf nets and 21 gate
nets of 28 to 32 registers over 52 ps at TT. The placement estimate reads far less on the same
nets (run 17's tree: worst 53.9 ps at TT, three nets over 52 ps, against 35 nets and up to
112 ps extracted), so a fix has to lower the load on each driver rather than aim at the
estimate.

Trunk rule. ``create_ndr`` gave the trunk 64 nm on M6 and M7, twice the minimum. The kit's
width table for those layers has 32, 160, 288 nm and on, and M6.W.3 and M7.W.3 reject an even
multiple of the minimum, which gave the two markers of T-3.

Power. The tree builder is given one buffer (``-buf_list BUFx16f_ASAP7_75t_SL``), and the
trunk, the macro and port buffers and every gate use SLVT. The records give no measured reason
for BUFx16f. The first tree (``995d094``) used BUFx12f with a BUFx16f root, and the rebuild
from the budgets (``3175ca1``, run 09) set BUFx16f throughout, since the plan's budget counts
stages of about 25 to 30 ps each. SLVT was chosen for insertion delay (about 15% less). In sign-off's power of
run 17 (workload at SS), the 110 BUFx16f draw 2.76 mW, of which 1.49 mW is the switching of
the wires and pins they drive, which no buffer size removes, and 1.23 mW their own internal
power. The 606 gates draw 1.32 mW, 0.16 mW of it leakage.

Fix
---

- The trunk rule is 32 nm wide with 64 nm spacing on M6 and M7, as the engineering change
  sets it.
- Leaf clusters hold at most 30 registers within 30 um (``-sink_clustering_size 30
  -sink_clustering_max_diameter 30``).
- A gate copy over 24 registers is an ICGx5. The clusters stay at 32 within 24 um.
- With the smaller leaves the builder left one register on a branch net (on the branch
  buffer's long wire, 70.6 ps at TT in attempts C and E). ``cts_post.tcl`` moves any register
  on a net that also drives buffers to its nearest leaf.
- The builder's BUFx16f become BUFx12f once the tree is built, and the branch balance raises a
  late branch by one size in its own threshold voltage.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Attempt
     - Change against run 17's scripts
   * - A, B
     - leaves 30 / 30 um, gates 28 / 20 um (ICGx2 to ICGx5), every builder buffer sized down to
       the smallest of BUFx4f to BUFx16f with at most 55 ps at SS on its loads; B also with LVT
       gates. Stopped before repair: the flow's own report put the median sink 23 ps (A) and
       28 ps (B) later than run 17
   * - C
     - leaves 30 / 30 um, gates 28 / 20 um (ICGx2 to ICGx5), BUFx16f
   * - D
     - C, with each builder buffer the smallest of BUFx6f to BUFx16f within 2 ps of a
       BUFx16f's delay and 55 ps of slew at SS (128 BUFx12f, 20 BUFx6f)
   * - E
     - leaves 30 / 30 um, gates 32 / 24 um with ICGx5 over 24, BUFx16f
   * - F
     - E, with registers moved off branch nets and BUFx12f in the tree (the committed scripts)

Each database was measured after the stage's own timing repair:

- ``checks/clock_tree.tcl`` with ``ESTIMATE_PARASITICS=1`` in ``func`` and ``shift`` at both
  corners, and ``checks/hold_cells.tcl``;
- an OpenSTA session of its own in ``func`` (``constraints/func.sdc``, propagated clocks,
  ``setRC.tcl`` with ``set_wire_rc -clock -layer M5``, ``estimate_parasitics -placement``) at
  TT for the slew of every register, gate and macro clock pin, at SS for power and setup, and
  at FF for hold;
- power by ``report_power`` at SS with every gate's enable held at 1 (duty 1), so the clock
  figure is an upper bound that needs no workload. The default activity drives the data
  pins, so only the clock rows are compared.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Figure (placement parasitics)
     - run 17
     - C
     - D
     - E
     - F
     - limit
   * - insertion at SS, ``func`` / ``shift`` (ps)
     - 353.0 / 351.3
     - 359.3 / 357.6
     - 365.2 / 363.4
     - 354.4 / 352.6
     - 352.9 / 351.1
     - 350
   * - insertion at FF (ps)
     - 253.7
     - 261.4
     - 258.9
     - 253.7
     - 249.1
     - 350
   * - skew at SS / FF (ps)
     - 62.0 / 51.7
     - 61.6 / 55.7
     - 63.2 / 56.1
     - 57.8 / 49.5
     - 56.5 / 48.1
     - 80
   * - SRAM offset at SS / FF (ps)
     - 50.0 / 35.1
     - 55.1 / 41.0
     - 49.4 / 40.6
     - 50.5 / 38.0
     - 50.5 / 37.8
     - 20 (open)
   * - clock pins over 52 ps at TT, nets (worst, ps)
     - 50 pins, 3 nets (53.9)
     - 1 pin, 1 net (70.6)
     - 1 pin, 1 net (92.0)
     - 1 pin, 1 net (70.6)
     - none (51.3)
     - none over 60
   * - clock nets over 52 ps at SS
     - 305
     - 25
     - 39
     - 136
     - 158
     -
   * - hold delay cells in the database
     - 6,793
     - 7,568
     - 7,537
     - 6,991
     - 7,081
     - about 6,000
   * - worst setup, SS, ``func`` (ps)
     - +1.2
     - -6.2
     - -6.4
     - -1.0
     - -0.7
     - 0
   * - worst hold, FF, ``func`` (ps)
     - +2.9
     - +13.9
     - +4.3
     - +11.4
     - +11.1
     - 0
   * - register-bank gates after copying
     - 568
     - 674
     - 674
     - 568
     - 568
     -
   * - clock cells at SS, every gate open (mW)
     - 3.32
     - 3.84
     - 3.67
     - 3.62
     - 3.45
     -
   * - of which tree buffers (mW)
     - 1.13 (96 BUFx16f)
     - 1.53 (154)
     - 1.32 (154)
     - 1.42 (146)
     - 1.23 (146)
     -
   * - of which gates (mW)
     - 2.05 (585)
     - 2.20 (691)
     - 2.20 (691)
     - 2.09 (585)
     - 2.10 (585)
     -

The flow's own setup figure after repair (``clk period_min``) was 998.89 ps in run 17, 1005.89
in C, 1006.09 in D, 999.51 in E and 999.64 in F.

Smaller gate clusters (C, D) made 106 more gates, 775 more hold cells and a later insertion,
and C's setup failed by 6 ps. Keeping the 32-register gate clusters with an ICGx5 on the large
ones (E) brought every TT figure under 52 ps except the stray register, kept the skew lower
than run 17's and cost 1.4 ps of insertion. E still has 136 clock nets over 52 ps at SS
(run 17: 305), so its margin at TT rests on the drive of the ICGx5.

F is E with the stray register moved (one, in this placement) and the tree's buffers at
BUFx12f. Its worst clock pin reads 51.3 ps at TT, its insertion delay 0.1 ps under run 17's
on the same estimate (both read over 350 ps here, and run 17 read 332.4 ps at sign-off), and
its skew 5.5 ps lower. Against run 17 it has 288 more
hold cells and 0.13 mW more in its clock cells (3.45 against 3.32 mW, every gate open): the
smaller leaves need 50 more buffers and the large gate clusters ICGx5, which the BUFx12f win
back only in part. Setup in ``func`` reads -0.7 ps at SS in the session (run 17: +1.2 ps), and
+0.4 ps in the flow's own report over all modes; the routing stage's repair has not run on it.
The flow's report of the stage:

.. code-block:: text

   Clock: 292 register-bank gates, 568 after copying by cluster
   Clock: 1 registers moved from branch nets to their nearest leaf
   Clock: 143 tree buffers from BUFx16f to BUFx12f
   Clock: 1 branches sized up, 52 delayed; sinks from 296.3 to 353.0 ps, median 327.7
   Clock: 230 interface port registers from 297.4 to 329.9 ps, mean 324.4
   clk period_min = 999.64 fmax = 1000.36

Threshold voltage and size of the tree cells
--------------------------------------------

Each lever was also tried on attempt C's database in a session of its own (SS, placement
parasitics estimated again after each swap, every gate open), which changes the cells only
and leaves the tree as built:

.. code-block:: text

   cells changed                   clock group    latest register
   none                             3.91 mW        359.3 ps
   every gate LVT                   3.59 mW        368.9 ps   (+9.6)
   every tree buffer LVT            3.61 mW        384.5 ps   (+25.2)
   tree BUFx16f as BUFx12f          3.73 mW        360.8 ps   (+1.5)

Run 17's insertion delay at sign-off is 332.4 ps against 350, and the placement estimate reads
its tree 20.6 ps later than the extracted one. The slew fix alone (E) took 1.4 ps of the
17.6 ps left, so LVT gates (+9.6 ps) or an LVT tree (+25 ps) would leave too little, and
neither is taken. A tree sized
buffer by buffer within 2 ps a stage (D) saved 0.17 mW but cost 6 ps of insertion, since the
stages add up, and its smallest buffers raised the SS slew; it is not taken either. The
uniform swap to BUFx12f costs 1.5 ps and is kept. A smaller buffer saves only its own
internal power, since the wires and register clock pins it drives stay as they are. LVT gates
saved 0.19 mW of internal power and 0.12 mW of leakage in the trial. An LVT gate on each early
branch, in place of the BUFx2 that the balance puts in front of it, was not tried.

Not run
-------

Global and detailed routing, extraction, the engineering change and sign-off were not run on
any attempt, so the TT slew rests on the placement estimate. On run 17's tree that estimate
read at most 53.9 ps where the extracted wires gave 112.0 ps. The engineering change still
holds its split and its rule change. On a database from this tree stage it should find nothing
to do, which only the next full run can show. The move of registers off branch nets ran only in F. The scan flush, the
equivalence of the copied gates and the workload power were not run. The SRAM offset stays
open as in run 17.
