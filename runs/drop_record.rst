Static drop: record of the grid changes
=======================================

The specification's limit is 3% of the supply per rail at 1.25 times the power-virus power,
that is 2.4% at the simulated power, since static drop is linear in current. Sign-off feeds
each rail at its bumps only: 5 x 4 bumps at 50 um pitch in a VDD and VSS checkerboard, each
fed over its 16 um pad on the M9 straps under it (``signoff/power_sources.toml``, written by
``checks/power_sources.tcl`` from the floorplan). Power is taken at SS from the workload run
(the power virus) with the specification's SRAM figures added, so every figure below rests on
the typical-only SRAM views and is an estimate.

This record lists each grid change, what it added, and the drop before and after. The maps
are drawn by ``checks/ir_maps.py`` from the voltage files of the run named under them.

Run 07: the first grid, at sign-off
-----------------------------------

The grid of run 07 had one 1.6 um strap pair per bump row and column on M8 and M9 (one pair
every 50 um), one 0.544 um M7 pair every 10.8 um, and M5 straps at 5.4 um over the macros'
M4 supply pins. Sign-off's drop run read 101.3 mW: 20.0 mW of standard cells, 47.5 mW of
Liberty power in the macros (their ungated clock pins) and the specification's 33.8 mW.

.. code-block:: text

   rail  worst    at                       cells median  cells 95th percentile
   VDD   8.41%    u_hist3 (regfile)        2.4%          4.3%
   VSS   8.54%    u_hist0 (regfile)        2.5%          4.3%

The four histogram regfiles stand in a 25 x 58 um cluster west of the workspace and draw
44 mA of each rail together, through the few M8 and M9 straps near them, from bumps about
30 um away. The drop over the logic was also over the limit in places: the top mesh was too
sparse everywhere, not only at the regfiles.

.. image:: ir_VDD.png

.. image:: ir_VSS.png

Change 1: dense top mesh, wider M5, a mesh over the narrow macros (run 10)
----------------------------------------------------------------------------

Added, as sized in the plan's Power grid section (budget by layer):

- M8 and M9: 1.8 um straps at 6.25 um, eight pairs to a bump pitch instead of one, each bump
  centre midway between a VDD and a VSS strap; vias M8 to M9 at a cut pitch of 114 nm.
- M7: 0.544 um at 10.8 um over the logic, and at 2.16 um (four pairs across each macro) over
  the regfiles and code tables.
- M6: 0.288 um at 5.4 um, and at 2.16 um over the regfiles and code tables; vias M6 to M8 at
  a cut pitch of 78 nm.
- M5: 0.12 um at 2.7 um over the logic and the large SRAMs (was 5.4 um), and 0.312 um at
  1.08 um over the regfiles and code tables, eight straps of each net across each M4 supply
  pin with about five cuts each.

The estimate of run 10 (``make ir-estimate-placed``, psm on the placed database at 96.4 mW,
no clock tree) read 1.27% on VDD and 1.32% on VSS, at u_hist3 and u_hist1; median 0.29% and
0.26%, 95th percentile 0.58% and 0.59% (``runs/10_power_grid.rst``).

.. image:: 10_ir_VDD.png

.. image:: 10_ir_VSS.png

Change 2: clock gating of every SRAM clock pin and the register banks (run 12)
-------------------------------------------------------------------------------

Not a grid change, but most of run 07's current: each SRAM clock pin now sits behind an ICG
enabled by its access (17 of 17), and synthesis gates the register banks (309 ICGs, 87.8% of
the flops). The grid is that of change 1. The estimate on run 12's globally routed database
(``checks/ir_estimate.tcl``) read 1.65% on VDD and 1.75% on VSS at u_hist3's and u_hist0's
macros, at 130.2 mW: the timer's default activity with every macro clocked on every cycle,
so it does not show the gating (``runs/12_integrated_run.rst``).

.. image:: 12_ir_VDD.png

.. image:: 12_ir_VSS.png

Run 13: the gated design at sign-off
------------------------------------

Sign-off's drop run on run 13's final database read 72.92 mW (standard cells 12.95 mW, of
which clock network 4.28 mW; macros 59.97 mW with the specification's 33.8 mW), and both
rails within the limit:

.. code-block:: text

   rail  current_mA  worst_mV  worst_pct  worst_at
   VDD   115.7       8.65      1.3727     clkbuf_2_1_0_core_clk (93.042, 114.75)
   VSS   115.7       8.27      1.3121     clkload0 (93.042, 86.4)

The worst point is no longer at a regfile but at the clock buffers between the two columns of
regfiles west of the workspace. At 1.37% it lies 1.03 points inside the limit, so no strap,
via or clock-buffer move was made for it.

.. image:: 13_ir_VDD.png

.. image:: 13_ir_VSS.png

Run 14
------

Run 14 changed only the engineering change (clock nets split, trunk rule, repair), not the
grid. Sign-off's drop run read 1.37% at 73.20 mW, the same worst figure as run 13, and its
``ir`` check passed. Its drop maps were not drawn.

Runs 16 and 17: the release
---------------------------

Runs 16 and 17 use run 14's grid and engineering change with a second round and no database
written after an extraction (``runs/16_closure_signoff.rst``, ``runs/17_release.rst``). Run
17 is the release run. Sign-off's drop run on its final database read 73.20 mW (59.97 mW of
it in the SRAMs), and both rails within the limit:

.. code-block:: text

   rail  current_mA  worst_mV  worst_pct  average_mV  largest_branch_mA  worst_at
   VDD   116.2       8.65      1.3733     1.4         2.1                clkbuf_2_1_0_core_clk (93.042, 114.75)
   VSS   116.2       8.57      1.3606     1.2         2.1                clkload0 (93.042, 86.4)

The worst points are the same clock buffers as in run 13, between the two columns of
histogram regfiles, 1.03 points inside the limit. The maps below are drawn from run 17's
voltage files, and the same maps are in its hand-off views.

.. image:: 17_ir_VDD.png

.. image:: 17_ir_VSS.png

Not done
--------

- The 26 via stacks that pdngen removed (``runs/10_power_grid.rst``) are still removed; the
  figures above are on the grid without them.
- No hot spot needed a clock buffer moved or a strap added after change 1, so none was; the
  worst point of run 13 sits at a second-level clock buffer, where a later spreading of the
  tree's buffers would act first.
