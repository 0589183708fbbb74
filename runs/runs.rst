Runs
====

Runs 01 to 05 are at the slow corner in ``func`` with ideal clocks. Run 06 is timed in the
flow's ``bist`` constraints at the slow and fast corners with the built tree and global-route
parasitics. Run 07 is sign-off's timing: every mode, slow, typical and fast corners, extracted
parasitics; its hold column is the worst of every mode and corner. Run 08 stops after the
clock tree and is timed by the flow at the slow and fast corners with placement parasitics.
Area is the placed design area with the macros (15,069 um2) unless the row says otherwise.

Run 18 is no full run. Its two records are trials on run 17's databases: the tree stage alone
on the placed database, measured with placement parasitics, and the leakage recovery on the
final database, timed in the change's own session on its extracted wires. Run 17's power by
unit and kind and the workload estimates of its ``3_place``, ``4_cts`` and final databases
(`run 17 power split <17_power_split.rst>`_) are measurements of run 17 and have no row.
Run 19 was the first release 1.1, which missed the port registers. Run 20 is no release: its
figures come from sign-off of a copy of its final database with three delay buffers renamed,
since its own sign-off stopped on their names. Run 21 is release 1.1, with the port registers
met. Run 22 is no release: the tree stage of ``8ddfa5d`` on a copy of run 21's placed
database, taken through routing and sign-off. Run 23, a clean checkout of ``42e4126``, was
stopped after its tree stage and has no row: its ``4_cts.odb`` is the baseline of run 24's
trials (`run 24 <24_macro_gates.rst>`_). Run 24 is no release: a clean checkout of
``cfccf63`` with the macro gate step, through sign-off and the release run. Run 25 is no
release: a clean checkout of ``504c860``, the mended table builder with the tree stage's feed
buffers, through sign-off, which fails on one data net's slew and the power goals
(`run 25 <25_build_rate.rst>`_). Run 26 is no release: run 25's build folder up to the routed
database, with the engineering change of ``c892f72``, which splits that net, then the GDS,
sign-off and the own checks (`run 26 <26_eco_fanout.rst>`_). Its trials of the tree stage
on run 25's placement (`run 26 trials <26_tree_trials.rst>`_) stop at global routing and have
no row. Run 27 is no release: a clean checkout of ``70f8261``, the tree stage without
the macro gate step, through sign-off and the own checks (`run 27 <27_clean_run.rst>`_).
Run 28 is release 1.2: a clean checkout of ``c119d71`` through the engineering change's
leakage recovery, then the change's round 3 and its threshold step for slew (``59b5b85``)
in the same build folder, the GDS, sign-off, the own checks and the release run
(`run 28 <28_release.rst>`_). Its trial of the tree stage on run 27's placement stops at
global routing and has no row.

.. list-table::
   :header-rows: 1
   :widths: 6 16 22 10 12 10 10 14

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow, DRC
     - Area (um2)
   * - `01 <01_synthesis_settings.rst>`_
     - first complete RTL
     - synthesis, two settings
     - +157.8 (zero wire)
     - not recorded
     - not recorded
     - none
     - about 1% over stock
   * - `02 <02_first_placement.rst>`_
     - first complete RTL
     - detailed placement
     - -308.5
     - -298,977
     - not recorded
     - none
     - not recorded
   * - `03 <03_builder_pipelining.rst>`_
     - ``393e818``
     - detailed placement
     - -10.4
     - -11.7
     - +21.9
     - none
     - 10,800 cells only
   * - `04 <04_sort_width.rst>`_
     - ``074e2f5``, widths 4 and 8
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - 25,132 and 25,278 (synthesis)
   * - `05 <05_final_placement.rst>`_
     - ``656c193``
     - placement with timing repair
     - -8.0
     - -127
     - +36.8
     - none
     - 26,547
   * - `06 <06_first_full_pass.rst>`_
     - ``995d094`` flow, frozen RTL
     - global routing; detailed routing not finished
     - -0.26
     - -0.3
     - +15.0 (flow margin)
     - 0 overflow; 32,367 violations after the first routing pass
     - 27,553 (cells 12,485)
   * - `07 <07_clean_signoff.rst>`_
     - ``c66afa7`` from a clean checkout, frozen RTL
     - GDS and the full sign-off run: SIGNOFF FAIL
     - -59.0
     - -14,820
     - -10.2 (``shift``)
     - 0 overflow; 0 routing violations; DRC and LVS pass
     - 27,587 (cells 12,518)
   * - `08 <08_unit_shares.rst>`_
     - ``b5f6303``, frozen RTL, every module kept
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - 90,600 cells (hierarchical)
   * - `09 <09_clock_tree_rebuild.rst>`_
     - ``932340c`` flow, frozen RTL
     - clock tree and its timing repair (placement parasitics)
     - +0.5
     - 0
     - +15.0 (flow margin)
     - not routed
     - not recorded
   * - `10 <10_power_grid.rst>`_
     - ``c66afa7`` frozen RTL, dense grid
     - detailed placement; drop estimate
     - not timed
     - not timed
     - not timed
     - 0 overflow (global route before the tree)
     - 26,401 (placement)
   * - `11 <11_all_mode_constraints.rst>`_
     - ``de6635c``, frozen RTL
     - global placement and the early sign-off run
     - not timed
     - not timed
     - not timed
     - none
     - 26,417 (global placement)
   * - `12 <12_integrated_run.rst>`_
     - ``6cfcb63`` from a clean checkout, closure changes together
     - global routing with hold repair (global-route parasitics)
     - -92.1
     - -6,430
     - 0 (flow margin 15)
     - 0 overflow
     - 26,874 (cells 11,805)
   * - `13 <13_clean_signoff.rst>`_
     - ``a36c82a`` from a clean checkout (``8fc8512`` from detailed routing on)
     - GDS and the full sign-off run: SIGNOFF FAIL
     - -10.3
     - -13.1
     - +10.1
     - 0 overflow; 116 router violations after the engineering change; sign-off's routing
       and LVS pass, DRC counts 2 (M6.W.3)
     - 26,647 (cells 11,578)
   * - `14 <14_eco_signoff.rst>`_
     - ``e70302d`` (engineering change only; earlier stages taken from run 13, same flow inputs)
     - GDS and the full sign-off run: SIGNOFF FAIL
     - +11.5 (after a threshold swap since left out; -11.5 before it)
     - 0
     - -12.6
     - router 0 violations; sign-off's routing, DRC and LVS fail (T-7)
     - 26,688 (cells 11,619)
   * - `16 <16_closure_signoff.rst>`_
     - ``f18bcf7`` from a clean checkout, empty build folder
     - GDS and the full sign-off run: SIGNOFF FAIL on stale pending rows only
     - +3.1
     - 0
     - +3.9
     - router 0 violations; sign-off's routing, DRC and LVS pass
     - 26,695 (cells 11,626)
   * - `17 <17_release.rst>`_
     - ``dc5912a`` from a clean checkout, empty build folder
     - GDS and the full sign-off run: SIGNOFF PASS
     - +3.1
     - 0
     - +3.9
     - router 0 violations; sign-off's routing, DRC and LVS pass
     - 26,695 (cells 11,626)
   * - `18 <18_tree_stage.rst>`__
     - run 17's placed database, tree stage of this run
     - clock tree stage and its repair, placement parasitics
     - -0.7 (``func``, SS)
     - not recorded
     - +11.1 (``func``, FF)
     - not routed
     - 11,758 cells only (run 17's tree: 11,715)
   * - `18 <18_vt_recovery.rst>`__
     - run 17's final database, leakage recovery (``flow/eco_power.tcl``)
     - leakage recovery in the change's session, extracted wires, and sign-off's power check
       alone; no GDS
     - +3.2 (SLVT to LVT), +5.7 (with LVT to RVT)
     - 0
     - +4.0 (change session)
     - wires unchanged, not routed again
     - as run 17 (every swap keeps its outline)
   * - `19 <19_release.rst>`_
     - ``65db7fb`` from a clean checkout, empty build folder (release 1.1: tree stage,
       leakage recovery, narrowed register enables, per-mode SDC and shift models)
     - GDS and the full sign-off run: SIGNOFF PASS
     - +5.3
     - 0
     - +9.8
     - router 0 violations; sign-off's routing, DRC and LVS pass
     - 26,745 (cells 11,676)
   * - `20 <20_port_drivers.rst>`_
     - ``3adde7f`` from a clean checkout, empty build folder (release 1.1 with the tree
       stage's port register drivers)
     - GDS; sign-off FAIL on three delay buffers named like their nets, then SIGNOFF PASS on
       a copy with those buffers renamed
     - +2.6
     - 0
     - +9.8
     - router 0 violations; sign-off's routing, DRC and LVS pass on the copy
     - 26,739 (cells 11,670)
   * - `21 <21_release.rst>`_
     - ``083cc03`` from a clean checkout, empty build folder, moved during placement to
       ``bf56dfe`` (no flow input changed; release 1.1 with the tree stage's port register
       drivers)
     - GDS, the full sign-off run and the release run: SIGNOFF PASS
     - +2.6
     - 0
     - +9.8
     - router 0 violations; sign-off's routing, DRC and LVS pass
     - 26,739 (cells 11,670)
   * - `22 <22_tree_sizing.rst>`_
     - ``8ddfa5d`` tree stage on run 21's placement (``bf56dfe``), leakage recovery of
       ``6c27371``
     - GDS and the full sign-off run: SIGNOFF PASS
     - +5.2
     - 0
     - +10.5
     - router 0 violations; sign-off's routing, DRC and LVS pass
     - 26,772 (cells 11,703)
   * - `24 <24_macro_gates.rst>`_
     - ``cfccf63`` from a clean checkout, empty build folder (run 22's tree stage with the
       macro gates moved by their drivers' arrivals)
     - GDS, the full sign-off run and the release run: SIGNOFF PASS
     - +5.4
     - 0
     - +9.9
     - router 0 violations; sign-off's routing, DRC and LVS pass
     - 26,764 (cells 11,695)
   * - `25 <25_build_rate.rst>`_
     - ``504c860`` from a clean checkout, empty build folder, moved during the flow to
       ``a5f8bd5`` and later commits (no flow input changed; the mended table builder and the
       tree stage's feed buffers)
     - GDS and the full sign-off run: SIGNOFF FAIL (``electrical``: one data net over 320 ps;
       ``goals``: power 71.24 mW, macros 60.00 mW)
     - +6.6
     - 0
     - +10.5
     - router 0 violations; sign-off's routing, DRC and LVS pass
     - 26,754 (cells 11,685)
   * - `26 <26_eco_fanout.rst>`_
     - ``504c860`` as in run 25 up to the routed database (run 25's build folder); the
       engineering change and later from a clean checkout of ``c892f72``
     - GDS and the full sign-off run: SIGNOFF OPEN, every check passes but ``goals`` (power
       71.25 mW, macros 60.00 mW, both in ``signoff/pending``)
     - +5.3
     - 0
     - +10.5
     - router 0 violations; sign-off's routing, DRC and LVS pass
     - 26,755 (cells 11,686)
   * - `27 <27_clean_run.rst>`_
     - ``70f8261``, clean checkout, the tree stage without the macro gate step
     - GDS and the full sign-off run: SIGNOFF OPEN, every check passes but ``goals`` (macros
       59.999 mW, in ``signoff/pending``); power 71.06 mW meets its goal
     - +7.8
     - 0
     - +10.8
     - router 0 violations; sign-off's routing, DRC and LVS pass
     - 26,779 (cells 11,710)
   * - `28 <28_release.rst>`_
     - ``c119d71`` from a clean checkout, empty build folder, through the leakage recovery;
       round 3 and the threshold step for slew of ``59b5b85`` in the same build folder
     - GDS, the full sign-off run and the release run: SIGNOFF PASS (28 checks; 29 in the release run)
     - +6.9
     - 0
     - +10.3
     - router 0 violations; sign-off's routing, DRC and LVS pass
     - 26,736 (cells 11,667)
