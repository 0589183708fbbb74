Run 17: the release run from a clean checkout
=============================================

``make signoff JOBS=14`` in a clean clone of ``dc5912a`` with an empty build folder. The
flow ran from synthesis to GDS in 2 h 26 min and sign-off took 18 min. The commits after run
16's ``f18bcf7`` change only the pending list, the documents and ``runs/``, so the flow's
inputs hash the same as run 16's. At the same thread count every stage repeated run 16's
counts: the router's violations pass by pass, the cells and nets of both rounds of the
engineering change and the 13 threshold swaps. The stages took longer than in run 16
because a trial of the tree stage (below) ran beside them on four threads.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min 30 s
     - 75,494 cells
   * - floorplan, placement
     - 13 min 30 s
     -
   * - clock tree and repair
     - 12 min 40 s
     -
   * - global route and repair
     - 12 min 24 s
     -
   * - detailed route
     - 37 min 36 s
     - 26,458, 3,646, 2,656, 64, 4, 4, 0 violations; peak 37.6 GB
   * - change, round 1
     - 34 min
     - 344 cells added, 746 nets touched; the first routing attempt stopped with DRT-1231 on
       ``net11642``, the second, in a new session, routed to 0 violations
   * - change, round 2
     - 22 min
     - 65 cells added, 137 nets touched; routed to 0 violations in one attempt
   * - threshold swap
     - 3 min
     - extracted: 13 swaps with wires unchanged, setup +3.1 ps, hold +4.0 ps
   * - final report and GDS
     - 4 min 30 s
     -

Sign-off
--------

.. code-block:: text

   PASS  slack        72 of 72 items passed, 280 s
   PASS  lvs          7 of 7 items passed, 300 s
   PASS  ir           2 of 2 items passed, 635 s
   PASS  gatesim      24 of 24 items passed, 643 s
   PASS  clocks       15 of 15 items passed, 683 s
   PASS  drc          3 of 3 items passed, 771 s
   PASS  routing      6 of 6 items passed, 905 s
   PASS  rtl          7 of 7 items passed, 1038 s
   figures: bench_section_cycles=2505 synth_cells=75494 die_area_um2=51315 core_area_um2=49360
     cell_area_um2=11626 wire_length_um=6.3589e+05 power_mw=73.2 period_ns=1
     setup_slack_ns=0.003099 hold_slack_ns=0.003904 timed_endpoints=99816
   SIGNOFF PASS fecamp_hle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that ``--record`` wrote equals run 16's, so ``runs/signoff.csv`` is unchanged.
Among the items: port registers within 22.6 ps (SS), 25.2 ps (TT) and 27.1 ps (FF) of their
mean in ``func`` and ``bist`` (255 registers), worst clock slew 51.9 ps at TT (limit 60),
drop 1.373% on VDD at ``clkbuf_2_1_0_core_clk`` and 1.361% on VSS at ``clkload0`` (limit
2.4%), and power 73.2 mW in the workload run at SS: 4.6 mW of clock network, 4.5 mW of
sequential and 4.2 mW of combinational cells, 60.0 mW of macros (Liberty plus the
specification's figures). Power and drop rest on the typical-only SRAM views and are
estimates.

SRAM clock offset: a third attempt at the tree stage
----------------------------------------------------

The own clock check compares each gated SRAM clock pin with every register that drives its
macro's inputs (limit 20 ps). Runs 13 to 16 place each macro gate at the level of its
nearest leaf (attempt 1: 52.2 ps at SS, 41.2 ps at FF, extracted). A trial in run 13 sized
and delayed branches to narrow each macro's driver spread and chose each macro gate at SS
(attempt 2: 22.6 ps at SS, 28.7 ps at FF, placement parasitics). Both left the cause in
place: a macro's drivers hang on several register-bank gates' subtrees across the die, so
they alone spread over 44 to 47 ps.

A third attempt moved each macro's drivers onto copies of their register-bank gates, fed
beside the macro gate. It ran at the tree stage on run 17's placement while run 17 routed,
from a script in a scratch clone that was never committed and has since been lost. Its
figures can't be reproduced, so they are withdrawn. It was never routed or signed off.

The two attempts whose figures stand missed the 20 ps, so the item stays in
``signoff/pending`` with run 17's figure. What limits it is the placement of each macro's
drivers. One pin arrival can lie within 20 ps of every driver only if the drivers spread over
40 ps or less, and drivers placed 60 to 100 um apart do not. A placement that groups each macro's drivers, or a register stage beside
each macro in the RTL, would be needed to meet it.

Own checks
----------

``make checks`` ran inside ``make signoff`` on the final database, netlist and views. It
ended with exit status 1 on two checks: ``clock_tree`` (the SRAM offset, a pending row) and
``views`` (the views had no run name yet). ``make signoff`` therefore ended with "sign-off exit status 0, own checks exit status 2" and make's error.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Check
     - Result
     - Figures
   * - ``scan_flush``
     - pass
     - 16 chains, 15 of 820 flops (true) and one of 821 (inverted), 13,121 scan flops
   * - ``reset_x``
     - pass
     - every control output known in every checked cycle after reset
   * - ``clock_tree``
     - fail
     - insertion 332.4 ps (``func``, ``bist``) and 330.7 ps (``shift``) at SS, 237.5 ps at
       FF; skew 75.3 ps at SS, 60.3 ps at FF; trunk 134.4 ps at SS (budget 100, a note);
       one ICG level on 11,493 of 13,125 registers and all 17 SRAM clock pins, none on two;
       SRAM offset 54.7 ps at SS (``u_code_table0``), 41.4 ps at FF, 15 of 17 pins over
       20 ps at SS (the pending row)
   * - ``bist_paths``
     - pass
     - 1,808 of 1,808 SRAM input pins timed from the 13 collar selects in ``bist``, worst
       setup +238.5 ps (SS), hold +21.8 ps (FF); none timed in ``func``
   * - ``hold_cells``
     - pass
     - 7,422 hold delay cells, 127 of them at SRAM inputs (0.06 a pin)
   * - ``layout``
     - pass
     - core 253.206 x 194.940 um, aspect 1.299, utilization 54.1%, 81,738 standard cells,
       SLVT 6.3%
   * - ``power_sources``
     - pass
     - the committed feed points match the floorplan (270 a rail)
   * - ``views``
     - fail, then pass
     - the views of ``make signoff`` are made without a run name, which the check refuses;
       after ``make views RUN=17`` it passes (below)
   * - ``ir_maps``
     - pass
     - 1.373% on VDD, 1.361% on VSS
   * - ``power_runs``
     - pass
     - the power virus (``+test=workload``) draws 12.76 mW of standard-cell power on the
       final netlist with run 17's SPEF at SS, against at most 11.28 mW
       (``+test=reset_output``) for the other 11 bench runs (estimate)

Views
-----

``make views RUN=17`` in the same clone after ``make signoff`` rewrote only the manifest,
since the run's name is one of its inputs. A second ``make views`` printed "Nothing to be
done for 'views'", and ``make check-views`` passed: the database and the GDS are the ones
that sign-off read, the LEF and both Liberty models hold all 155 signal ports, and the LEF's
supply pins lie at the 270 feed points of each rail. The manifest is
``runs/17_views_manifest.txt``.

Release run
-----------

``signoff run signoff/fecamp_hle.toml --release --out build/signoff/release -j 12`` ran in
the same clone after ``make views RUN=17``, beside the last of the own checks (the power
runs), and took 19 min. It compares the figures with ``runs/signoff.csv`` as well:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1023 s
   PASS  rtl          7 of 7 items passed, 1105 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fecamp_hle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars pass. The pending list holds only the project's own SRAM offset row, which
sign-off does not judge, and that target is missed (54.7 ps against 20 ps). Release 1.0 is
therefore signed off by sign-off but not fully against the plan's own targets.

Bad inputs
----------

``make bad-inputs`` on run 17's results caught 18 of its 19 bad inputs. It missed
``power_sources``: its bad database moved the VDD M9 straps 25 um east, which on the dense
mesh of run 10 (a strap pair every 6.25 um) is four whole pitches, so VDD straps still lay
under every VDD pad (252 feed points instead of 270). ``checks/power_sources_break.tcl`` now
removes the VDD M9 straps instead, and the group run again on its own
(``ONLY=power_sources``) caught it: ``FAIL strap_under_bump_VDD_28.763_24.630``.

Not run
-------

- No own check measures the wire length by layer. The integration notes give sign-off's
  figures for each layer (``wire_length_M2_um`` to ``wire_length_M7_um``, 113,893 to
  20,918 um, 635,892 um in all).
- The third SRAM offset attempt can't be run again, since its script was lost.
