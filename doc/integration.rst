==============================
Fecamp-HLE integration notes
==============================

Fecamp-HLE is one flat ASAP7 block of 257.526 x 199.26 um with 13 SRAMs. It takes literal
sections on a 32-bit AXI4-Stream on its west edge and sends Zstandard literals sections on a
64-bit AXI4-Stream on its east edge, both on ``clk`` at 1.0 GHz. The clocks enter at the
southwest corner and the test pins sit along the south edge. The engine carries eight copies,
one per compression channel. What is seen at the ports, cycle by cycle, is specified in
``doc/interface.rst``. These notes cover what the top level needs to place, clock, power and
test the block.

The clock figures come from run 13 (``runs/13_clean_signoff.rst``), the first full sign-off
with the gated netlist, the dense grid and the rebuilt tree; the other figures still come
from run 07 (``runs/07_clean_signoff.rst``) unless a table names run 13. Both sign-off
verdicts are FAIL, so the block is not signed off, and the misses that reach the top level
are listed under Open items; run 13's misses are in the README and ``signoff/pending``. Figures that rest on the typical-only
SRAM views (SRAM timing and power, and the drop that follows from that power) are estimates.
The notes and the views will be refreshed from the release run. Run 14
(``runs/14_eco_signoff.rst``) changed only the engineering change and failed sign-off on a
damaged layout (routing, DRC, LVS), so none of its files is handed off; the views stay run
13's. Run 16 (``runs/16_closure_signoff.rst``), from a clean checkout, passed every sign-off
check apart from pending rows of run 14 under which nothing failed any more (setup +3.1 ps,
hold +3.9 ps, routing, DRC and LVS clean); its views have not been made, so the views and
the figures here are still run 13's.

Hand-off views
==============

``make views RUN=NN`` writes the views to ``build/views`` from the final database, its GDS and
sign-off's output, without running the flow. Each view is remade only when its own inputs
change, so a second call does nothing. ``FINAL_ODB`` in the Makefile names the database (by
default the flow's ``6_final.odb``, with its GDS and netlist beside it). ``make check-views``
runs the views check (``checks/views.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``fecamp_hle.gds``
     - layout, copied unchanged from the signed-off GDS. The 13 SRAM cells are empty, since the
       kit ships no layout for its ``fakeram`` macros
   * - ``fecamp_hle.lef``
     - abstract: signal pins on their layers at the edges, supply pins on M9 at the bump
       footprints, every layer obstructed over the whole outline
   * - ``fecamp_hle.pins.csv``
     - every signal pin with its direction, side, layer, centre and size
   * - ``fecamp_hle_slow.lib``, ``fecamp_hle_fast.lib``
     - timing models of ``func`` at SS (0.63 V, 100 C) and FF, each written in a session that
       held only its own corner
   * - ``fecamp_hle.v``
     - netlist with the 16 scan chains, without taps, decap and fill
   * - ``fecamp_hle.spef``
     - parasitics extracted from the final database (the kit has one set of rules, so one
       file serves both corners)
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/bist.sdc``
     - the constraints of the three modes as sign-off read them, with ``common.sdc`` and
       ``core_clock.sdc``, which they source
   * - ``ir/VDD_drop.png``, ``ir/VSS_drop.png``, ``ir/drop.txt``
     - static drop maps of the power-virus run on each rail, with the power and workload that
       gave them
   * - ``manifest.txt``
     - sha256 of every view, the run, the commit that made them, and the checksums of the
       database and GDS against those that sign-off read (``sha256sum -c manifest.txt``)

The models are written from ``func.sdc`` with the input drivers left out, because
``write_timing_model`` would otherwise add the clock port's driver to every arc. They carry
no derate, so the top level derates the block as one cell. The SDC files source the installed
sign-off helper (``/opt/signoff/sdc.tcl``) to count budgets from the mean clock arrival.

Run 13's views were made from the final files alone: the views check finds the database and
the GDS to be the ones that sign-off read, and a second ``make views`` rebuilds nothing. Its
manifest is ``runs/13_views_manifest.txt``. Run 07's GDS, by contrast, was merged again after
sign-off by the old views target and differed from the signed-off one in its record dates.

Outline and pins
================

The die is 257.526 x 199.26 um (51,315 um2) and the core 253.206 x 194.94 um. Every signal
pin is a 0.024 x 0.084 um shape on the die edge. The stream pins use the gaps between the
SRAMs that stand on the west and east edges, so the splitter and the assembler connect on M4
in bands 3.7 um (west) and 7.2 um (east) tall near mid-height. The bits of a bus are not in
bit order along the edge, and ``fecamp_hle.pins.csv`` gives each bit's position.

.. list-table:: Pins (run 07, ``6_final.odb``; x for the south edge, y for the west and east edges, um)
   :header-rows: 1
   :widths: 24 7 6 8 7 20 28

   * - Port
     - Dir
     - Bits
     - Side
     - Layer
     - Position
     - Drives or loads
   * - ``clk``
     - in
     - 1
     - south
     - M5
     - 41.292
     - clock multiplexer
   * - ``scan_clk``
     - in
     - 1
     - south
     - M5
     - 41.388
     - clock multiplexer
   * - ``rst_n``
     - in
     - 1
     - south
     - M5
     - 45.324
     - reset synchronizer
   * - ``scan_out[15:0]``
     - out
     - 16
     - south
     - M5
     - 45.420 to 46.860
     - a buffer after the AND with ``test_mode``
   * - ``scan_en``
     - in
     - 1
     - south
     - M5
     - 46.956
     - scan flops and clock gates, through a buffer tree
   * - ``scan_in[15:0]``
     - in
     - 16
     - south
     - M5
     - 47.052 to 48.492
     - a buffer to the first flop of each chain
   * - ``bist_done``, ``bist_fail``
     - out
     - 1 each
     - south
     - M5
     - 169.836, 170.220
     - registers
   * - ``test_mode``
     - in
     - 1
     - south
     - M5
     - 204.396
     - clock multiplexer and scan output gates, 18 loads with no buffer
   * - ``s_axis_tdata[31:0]``, ``s_axis_tkeep[3:0]``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``
     - in
     - 39
     - west
     - M4
     - 107.340 to 111.084
     - registers within one or two cell levels
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - M4
     - 108.108
     - register
   * - ``m_axis_tdata[63:0]``, ``m_axis_tkeep[7:0]``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``m_axis_tvalid``
     - out
     - 75
     - east
     - M4
     - 103.884 to 111.084
     - registers
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - M4
     - 104.172
     - register

Port budgets
------------

The budgets below are the delays left to the outside, as input and output delays on the mode's
clock. They count from the mean clock arrival at the block's registers, not from the clock pin,
so the top level must clock the splitter and the assembler at that arrival (see Clock). Every
input is driven by a ``BUFx2_ASAP7_75t_L`` and every output loads 10 fF in sign-off. The minimum
delay is 0 ps on every port with a budget.

.. list-table:: Maximum delay outside the block (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - ``func``
     - ``bist``
     - ``shift``
   * - ``s_axis_*`` inputs, ``s_axis_tready``
     - 400 on ``clk``
     - 400 on ``clk``
     - 4,000 on ``scan_clk``
   * - ``m_axis_*`` outputs, ``m_axis_tready``
     - 500 on ``clk``
     - 500 on ``clk``
     - 4,000 on ``scan_clk``
   * - ``bist_done``, ``bist_fail``
     - 500 on ``clk``
     - 500 on ``clk``
     - 4,000 on ``scan_clk``
   * - ``scan_in``
     - 500 on ``clk``
     - 500 on ``clk``
     - 4,000 on ``scan_clk``
   * - ``scan_out``
     - 500 on ``clk`` (held at 0)
     - 500 on ``clk`` (held at 0)
     - 4,000 on ``scan_clk``
   * - ``scan_en``
     - held at 0
     - held at 0
     - 4,000 on ``scan_clk``
   * - ``test_mode``
     - held at 0
     - held at 0
     - held at 1
   * - ``rst_n``
     - 1,000 from the pin, no hold check
     - 1,000 from the pin, no hold check
     - 10,000 from the pin, no hold check

``clk`` has a period of 1,000 ps and ``scan_clk`` of 10,000 ps, each with 30 ps of setup and
10 ps of hold uncertainty. The two clocks are asynchronous and never run in the same mode.

Clock
=====

``clk`` and ``scan_clk`` enter at the southwest corner, 41.3 um from the west edge, where the
engine's clock spine ends. They meet in ``hle_clock_mux`` next to the pins, and ``test_mode``
= 1 selects ``scan_clk``. A trunk on M6 and M7 takes the mux output to the centre of the block,
and a balanced tree with one clock-gate level spreads from there to 12,971 registers and 17
SRAM clock pins.

The spine must treat the block as one sink whose insertion delay is the mean arrival at its
registers. The port budgets count from that arrival, so the splitter and the assembler must be
clocked at it too. The table gives the figures of run 13 with extracted parasitics, with the
input driver of the sign-off constraints on ``clk``.

.. list-table:: Insertion delay from the clock pin (ps, run 13)
   :header-rows: 1
   :widths: 16 10 20 27 27

   * - Mode
     - Corner
     - Mean arrival (sign-off)
     - Registers, late, earliest to latest
     - SRAM clock pins, late
   * - ``func``, ``bist``
     - SS
     - 276.5
     - 261.0 to 329.9
     - 296.3 to 324.4
   * - ``func``, ``bist``
     - TT
     - 220.8
     - not measured
     - not measured
   * - ``func``, ``bist``
     - FF
     - 192.3
     - 178.0 to 235.1
     - 199.7 to 228.6
   * - ``shift``
     - SS
     - 275.2
     - 259.4 to 328.2
     - 294.7 to 322.8
   * - ``shift``
     - TT
     - 219.7
     - not measured
     - not measured
   * - ``shift``
     - FF
     - 191.1
     - 176.5 to 233.7
     - 198.3 to 227.1

The mean arrivals are sign-off's ``clock_arrival_*`` figures (midway between the early and
late arrival, derates included). The ranges come from ``checks/clock_tree.tcl``. The timing
models carry the same tree as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
``clk`` (rise): 233.0 and 310.8 ps in ``fecamp_hle_slow.lib``, 160.3 and 222.3 ps in
``fecamp_hle_fast.lib``, without the input driver. The SRAM clock pins load the tree with the
capacitance of the typical-only SRAM views, so their arrivals are estimates. Every SRAM clock
pin sits behind its own clock gate, and the ``shift`` tree differs from the ``func`` tree only
in the trunk (133.0 ps against 134.6 ps at SS).

Reset
=====

``rst_n`` is active low. It clears a two-stage synchronizer asynchronously, and the block is
released on the second or third ``clk`` edge after ``rst_n`` rises. Nothing is in flight
across a reset: every section is dropped. The full behaviour is in ``doc/interface.rst``,
section Reset.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Port
     - While ``rst_n`` is low
     - After the release
   * - ``s_axis_tready``
     - 0 at once, without a clock edge
     - 0 for the 64-cycle histogram clear, then 1. A beat offered in the first cycle waits and
       is taken normally
   * - ``m_axis_tvalid``
     - 0 at once. A packet half sent ends without ``tlast``
     - 0 until the first new section is ready
   * - ``m_axis_tdata``, ``tkeep``, ``tuser``, ``tlast``
     - not valid
     - not valid until ``m_axis_tvalid`` rises
   * - ``bist_done``, ``bist_fail``
     - 0
     - 0 until a BIST run ends
   * - ``scan_out``
     - 0 while ``test_mode`` is 0
     - 0 while ``test_mode`` is 0

Because a packet half sent ends without ``tlast``, ``rst_n`` must be asserted together with
the resets of the splitter and the assembler, and the assembler must drop a packet cut short.

Modes and test
==============

The block has three modes, set at its pins.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation on ``clk``
   * - ``bist``
     - 0
     - 0
     - memory BIST on ``clk`` at speed, started by a configuration packet
   * - ``shift``
     - 1
     - 1 to shift, 0 to capture
     - scan test on ``scan_clk`` (100 MHz)

BIST is entered with a configuration packet on ``s_axis``: ``s_axis_tuser`` = 1 on its first
beat, and bit 31 of the configuration word set. The other fields are loaded as well, so
32'h8000_2000 starts a run and keeps the reset limit (8,192) and threshold (0). The run waits
until every earlier section has been sent, and ``s_axis_tready`` stays low from the start
packet until the status beat has been taken and the histograms cleared again. It
tests the 13 SRAMs with March C- and a final element that writes zeros, then sends one status
beat on ``m_axis`` with ``m_axis_tuser`` = 1 (bits 12:0 a fail flag for each memory, bit 13
their OR). ``bist_done`` rises and ``bist_fail`` takes bit 13 in the cycle the status beat is
first offered. Both were cleared when the start packet was taken and hold until the next
start or a reset. In run 07 the bench's BIST runs, a clean one and one with a stuck bit in
each macro type, passed on the final netlist (sign-off's ``gatesim``).

For scan, ``test_mode`` = 1 switches every register to ``scan_clk``. While ``test_mode`` is 0
the scan outputs are held at 0, so a top level that does not use scan ties ``test_mode`` and
``scan_en`` to 0 and leaves ``scan_in`` at any level.

Scan chains
-----------

The 16 chains are stitched by location after global placement. The scan flops are cut into
16 vertical stripes of equal count, and each chain runs north through its stripe and back
south, so both of its ends lie at the south end of the stripe. The scan pins themselves sit
together near the southwest corner. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and
shifts on the rising edge of ``scan_clk``. Only the reset synchronizer and the two
asynchronously cleared port flops are off the chains.

ASAP7's scan flop (``SDFHx1``) has only a QN output, so every flop inverts the data it shifts.
A chain of an odd number of flops gives out the complement of what went in, and one of an even
number gives it out true. A pattern shifted through all 16 chains of run 07's final netlist
came out after exactly the number of flops traced in each, with the polarity below (12,967
flops in all).

.. list-table:: Scan chains (run 07, ``checks/scan_flush.py`` on the final netlist)
   :header-rows: 1
   :widths: 12 14 26 24 24

   * - Chain
     - Flops
     - Out against in
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - 810
     - true
     - 47.052
     - 46.860
   * - 1
     - 811
     - complement
     - 47.724
     - 45.708
   * - 2
     - 810
     - true
     - 47.820
     - 46.764
   * - 3
     - 810
     - true
     - 47.916
     - 46.092
   * - 4
     - 810
     - true
     - 48.012
     - 45.900
   * - 5
     - 810
     - true
     - 48.108
     - 46.476
   * - 6
     - 811
     - complement
     - 48.204
     - 45.420
   * - 7
     - 810
     - true
     - 48.300
     - 45.996
   * - 8
     - 810
     - true
     - 48.396
     - 45.612
   * - 9
     - 810
     - true
     - 48.492
     - 46.572
   * - 10
     - 811
     - complement
     - 47.148
     - 46.284
   * - 11
     - 811
     - complement
     - 47.244
     - 46.188
   * - 12
     - 811
     - complement
     - 47.340
     - 46.380
   * - 13
     - 811
     - complement
     - 47.436
     - 45.804
   * - 14
     - 810
     - true
     - 47.532
     - 46.668
   * - 15
     - 811
     - complement
     - 47.628
     - 45.516

Power
=====

The block is fed through a 5 x 4 array of bumps at 50 um pitch with 16 um pads, centred on the
die, VDD and VSS alternating in both directions with VDD on the southwest bump. The grid
(``flow/pdn.tcl``) runs a pair of 1.6 um straps on M9 under each bump column and on M8 under
each bump row, one of each net, so every pad lands on a strap of its own net. The LEF's supply
pins are the pieces of those M9 straps under the pads, 1.6 x 16 um each, and sign-off feeds
its drop analysis at the same places (``signoff/power_sources.toml``, nine points on each).

.. list-table:: Bumps (centres, um)
   :header-rows: 1
   :stub-columns: 1
   :widths: 15 17 17 17 17 17

   * - y \\ x
     - 28.763
     - 78.763
     - 128.763
     - 178.763
     - 228.763
   * - 174.630
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 124.630
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 74.630
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 24.630
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

A VDD pin spans x from 2.4 to 4.0 um east of its bump's centre, and a VSS pin from 5.6 to
4.0 um west of it, both over the full 16 um of the pad in y.

Sign-off takes the power from the bench's power-virus run (``+test=workload``: full sections
back to back with all 256 literals, every lane and SRAM busy) at SS in ``func``, with the
SRAM powers of the specification added. The figures below are estimates, because the SRAM
part rests on those figures and on the typical-only SRAM views.

.. list-table:: Power-virus run (run 13, SS, 0.63 V)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - VDD
     - VSS
   * - power, of which SRAMs
     - 72.9 mW, 60.0 mW
     - the same
   * - rail current (power over supply)
     - 115.7 mA
     - 115.7 mA
   * - largest current in one grid segment
     - 2.1 mA
     - 2.1 mA
   * - worst static drop
     - 8.65 mV (1.37%) at ``clkbuf_2_1_0_core_clk``
     - 8.27 mV (1.31%) at ``clkload0``
   * - limit (3% at 1.25 times the power)
     - 2.4%
     - 2.4%

The drop meets its limit on both rails (run 07: 8.41% and 8.54% at 101.3 mW, before clock
gating and the dense grid). The worst points are clock buffers between the two columns of
histogram regfiles west of the centre. The maps are ``ir/VDD_drop.png`` and
``ir/VSS_drop.png``. The block's own drop counts against its share of the chip's budget, and
the drop of the bumps and package above comes on top.

Layers and keep-outs
====================

Signals use M2 to M7 (in run 07, 128 mm of M2, 203 mm of M3, 154 mm of M4, 97 mm of M5, 66 mm of
M6 and 22 mm of M7, none on M1, M8 or M9). The power grid uses M1 and M2 rails, straps on M5,
M6 and M7, and the bump straps on M8 and M9. The SRAMs block M1 to M4. Signal pins are on M4
(west and east edges) and M5 (south edge).

The abstract obstructs M1 to M9 over the whole outline, so the top level routes nothing over
the block, not even on M8 and M9, and joins the supplies only at the 20 bump footprints. The
top level's wires reach the pins from outside the outline on the pin's own layer. Every shape
of the block lies inside its outline (before they were widened, the abstract's obstructions
ended 2 um short of the north edge), so the top level needs no keep-out beyond the outline.

Open items
==========

These are the misses of run 13, from ``signoff/pending``, with what each one means for the top
level.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Item
     - Figure (run 13)
     - What it means at the top level
   * - setup in ``func`` and ``bist`` at SS
     - -10.3 ps, 3 endpoints, -13.1 ps in all, from ``u_builder.head[4]`` to the workspace
       macro's write data
     - internal paths only. The block does not yet run at 1.0 GHz at SS
   * - clock slew at TT
     - 112.0 ps against 60 ps on 113 clock pins
     - none at the pins
   * - DRC
     - two M6.W.3 markers at (84.94, 50.77) um, inside the outline
     - the GDS is not yet clean; take the release run's
   * - SRAM clock pins against their drivers
     - up to 52.2 ps at SS against 20 ps
     - none at the pins
   * - port registers against their mean arrival
     - 33.8 ps at SS against 30 ps (sign-off's own limit of 50 ps passes)
     - the port budgets hold within that spread

Hold in every mode, data slew, the drop, insertion delay (329.9 ps at SS) and skew (68.8 ps)
meet their limits in run 13, and the netlist is proved against the RTL.
