Run 03: placement after pipelining the builder
==============================================

The same flow as run 02 on the RTL of commit ``393e818``, in which the builder and the
section control had been pipelined further.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - 02
     - -308.5
     - -298,977
     - 2,111
   * - 03
     - -10.4
     - -11.7
     - 3

The three failing endpoints run from ``u_builder.node[0]`` to ``u_builder.depth_count[98]``,
``[96]`` and ``[125]`` through 23 to 25 cell levels. Hold slack at SS was +21.9 ps, and
``bist`` gave the same figures. Placed timing is within the 50 ps allowed at this stage.

Two targets failed. The synthesized design had 88,249 cells and about 10,800 um2 of cell
area (12,060 um2 with scan flops), twice the plan's 5,400 to 6,000 um2, most of it in the
table builder (about 44,000 cells). With the core height held at 184 um and 53%
utilization, the core came out 1.51:1 against the specification's 1.3:1. The early
sign-off run failed its ``sdc`` check only, because the configuration gave no driver or
load for the ports and no budgets for ``bist_done``, ``bist_fail`` and the ``shift``
ports. Both were fixed for the next run: the builder is cut down, the floorplan script lets
the height grow when the area needs it, and signoff/fecamp_hle.toml carries the port
entries.
