Run 16: a clean checkout through the two-round engineering change, and sign-off
===============================================================================

``make signoff JOBS=14`` in a clean clone of ``f18bcf7`` with an empty build folder. The
flow ran from synthesis to GDS in 2 h 7 min; sign-off took 18 min.

This is the first full run with the engineering change in two rounds (design review T-6)
and with no database written after an extraction in the same session (design review T-7).

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min 15 s
     - 75,494 cells
   * - floorplan, placement
     - 11 min 45 s
     -
   * - clock tree and repair
     - 10 min 15 s
     -
   * - global route and repair
     - 10 min 56 s
     -
   * - detailed route
     - 34 min 24 s
     - 26,458, 3,646, 2,656, 64, 4, 4, 0 violations; peak 38.1 GB
   * - change, round 1
     - 23 min
     - as routed (extracted, SS and FF): setup -14.6 ps, hold -5.6 ps; 35 clock nets split,
       trunk width 64 to 32 nm on M6 and M7; 344 cells added, 746 nets touched. The first
       routing attempt stopped with DRT-1231 on ``net11642`` (as in runs 13 and 14); the
       second, in a new session, routed to 0 violations in 1,007 s
   * - change, round 2
     - 20 min
     - round 1's result extracted: setup -11.5 ps, hold -12.0 ps; 65 cells added, 137 nets
       touched; routed to 0 violations in 923 s in one attempt
   * - threshold swap
     - 3 min
     - extracted: setup -8.9 ps to +3.1 ps by 13 swaps with wires unchanged; hold +4.0 ps
   * - final report and GDS
     - 4 min
     -

Sign-off
--------

The run ended ``SIGNOFF FAIL``, 23 checks passing (``clocks``, ``ir``, ``rtl``, ``equiv``,
``gatesim``, ``power`` among them). The five checks that failed (``routing``, ``drc``,
``lvs``, ``slack``, ``electrical``) failed only on pending rows of run 14 with nothing left
under them ("nothing fails under the pending row ... remove the row"): no routing marker, no
judged DRC marker, LVS clean, setup and hold met in every mode and corner, no slew over its
limit. Excerpt of the run's report:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 238 s
           fail pending/gds/wires: nothing fails under the pending row fecamp_hle:lvs:gds/wires: remove the row
   FAIL  slack        72 of 75 items passed, 262 s
           fail pending/hold/*/SS: nothing fails under the pending row fecamp_hle:slack:hold/*/SS: remove the row
   PASS  clocks       15 of 15 items passed, 595 s
   PASS  ir           2 of 2 items passed, 649 s
   FAIL  routing      6 of 7 items passed, 886 s
           fail pending/rules/*: nothing fails under the pending row fecamp_hle:routing:rules/*: remove the row
   PASS  rtl          7 of 7 items passed, 1048 s
   figures: ... power_mw=73.2 ... setup_slack_ns=0.003099 hold_slack_ns=0.003904 timed_endpoints=99816

Figures: setup +3.1 ps, hold +3.9 ps (worst of every mode and corner), 73.2 mW, wire
635,890 um. Clock items: port registers within 22.6 ps (SS), 25.2 ps (TT) and 27.1 ps (FF)
of their mean in ``func`` and ``bist`` (255 registers; the plan asks 30 ps), worst clock slew
51.9 ps at TT (limit 60).

``32e80d9`` removes those rows and the own port-register row. The same clone, fast-forwarded
to ``32e80d9`` (only ``signoff/pending`` and the design review change, so every flow stage
stayed up to date), ran ``make signoff JOBS=14`` again: sign-off and the own checks on the
same database. Its last line:

.. code-block:: text

   SIGNOFF PASS fecamp_hle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same figures (setup +3.1 ps, hold +3.9 ps, 73.2 mW); ``runs/signoff.csv`` holds its
record.

Own checks
----------

The own checks of the first call were stopped after 15 minutes to re-run them in the second
call, which was still running them when this record was written; no own-check figure of this
run (insertion delay, skew, SRAM offset, scan flush, four-state reset, hold cells, SLVT,
utilization, power comparison) is recorded, and the hand-off views and the release run
(``signoff run --release``) have not run on this database.

Layout
------

``runs/16_final.png`` is the final database of this run, drawn by ``flow/layout_image.tcl``
(the ``make final-image`` script).
