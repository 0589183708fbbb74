Run 05: placement at SORT_WIDTH 4 with placement-stage timing repair
====================================================================

The RTL of commit ``656c193`` (``SORT_WIDTH`` = 4, the cut-down builder) went through the
flow to detailed placement at 6 threads, with the floorplan that keeps the aspect at or
below 1.3 and the checks after global placement. Timing is at SS in ``func`` with ideal
clocks and placement parasitics.

.. code-block:: text

   Floorplan: cells 11258.8 um2 (scan flops), macros 15068.9 um2, core 254.124 x 195.480 um, aspect 1.30
   Placement checks passed: macros, supplies, constraints of func, shift and bist
   detailed place report_wns    wns max -95.13
   violating endpoints: 741
      -95.1    324  u_builder.stage_valid -> u_builder.out_words[*]
      -74.5    257  u_builder.stage_valid -> u_builder.u_merge.stage_keys[*]
      -63.1    157  u_builder.stage_valid -> u_builder.resident_keys[*]
      -47.4      2  u_builder.u_describe.count_n[*] -> u_builder.u_describe.pair_weight0[*]

The cut-down builder reuses 16 compare-exchange units over two cycles, and the register
``stage_valid`` now selects the merger's inputs through four AO221 levels ahead of the key
comparison. The worst path has 26 cell levels, of which the input select and its buffers
take about 350 ps.

The placed database is repaired by the flow's placement-stage timing repair
(``place_repair_timing``, which runs ``repair_timing`` and legalizes again). It resized 108
instances, 75 of them by a swap to SLVT, and added 6 buffers and one clone, with no change
in area.

.. list-table::
   :header-rows: 1

   * - Database
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Hold WNS (ps, SS)
   * - ``3_place.odb``
     - -95.1
     - -24,924
     - 741
     -
   * - ``3_6_place_repair_timing.odb``
     - -8.0
     - -127
     - 36
     - +36.8

The 36 endpoints left run from ``u_builder.word_keys`` to ``resident_keys`` and
``out_words``. The design area is 26,547 um2 with the macros, 53% of the 254.1 x 195.5 um
core. The early sign-off run on ``3_3_place_gp.odb`` gave SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passing in every mode.

A change of the merger that compares both input pairs in parallel with the select was
written and passed the builder's bench and the top-level bench, but a rough placement of
the builder alone showed its data paths 115 to 145 ps slower and 2,100 more cells, so it
was not taken. Whether the RTL should be restructured here is left to the next run.
