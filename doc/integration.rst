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

The figures come from run 21 (release 1.1, ``runs/21_release.rst``), a ``make signoff`` from
a clean checkout of commit ``083cc03`` with an empty build folder, brought forward during
placement to commit ``bf56dfe``, which changes no input of the flow and leaves unchanged the
procedure of ``checks/timing_session.tcl`` that the engineering change uses. The run passed
sign-off (``SIGNOFF PASS``, 28 checks, and 29 in the release run), and the views are that run's, named by its commit
(``commit bf56dfe``). Release 1.1 was first made by run 19 (``runs/19_release.rst``, commit
``65db7fb``), and its figures are named where the text compares the two runs. Release 1.0 was
run 17 (``runs/17_release.rst``), and its figures are kept where a text compares the runs or
names an experiment made on run 17's database. Own targets that are missed are listed under
Open items. Figures that rest on the typical-only SRAM views (SRAM timing and power, and the
drop that follows from that power) are estimates.

Hand-off views
==============

``make views RUN=NN`` writes the views to ``build/views`` from the final database, its GDS and
sign-off's output, without running the flow. Without ``RUN`` the views are named by the
commit that made them (``commit abc1234``). Each view is remade only when its own inputs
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
   * - ``fecamp_hle_func_slow.lib``, ``fecamp_hle_func_fast.lib``
     - timing models of ``func`` on ``clk`` at SS (0.63 V, 100 C) and FF. They serve
       ``bist`` too
   * - ``fecamp_hle_shift_slow.lib``, ``fecamp_hle_shift_fast.lib``
     - timing models of ``shift`` on ``scan_clk`` at SS and FF
   * - ``fecamp_hle.v``
     - netlist with the 16 scan chains, without taps, decap and fill
   * - ``fecamp_hle.spef``
     - parasitics extracted from the final database (the kit has one set of rules, so one
       file serves both corners)
   * - ``sdc/func_slow.sdc``, ``sdc/func_fast.sdc``, ``sdc/shift_slow.sdc``,
       ``sdc/shift_fast.sdc``, ``sdc/bist_slow.sdc``, ``sdc/bist_fast.sdc``
     - the constraints of each mode at each corner, self-contained, with the port budgets
       as numbers
   * - ``ir/VDD_drop.png``, ``ir/VSS_drop.png``, ``ir/drop.txt``
     - static drop maps of the power-virus run on each rail, with the power and workload that
       gave them
   * - ``manifest.txt``
     - the run, the commit that made the views, each model and SDC with its mode and corner,
       sha256 of every view, and the checksums of the database and GDS against those that
       sign-off read (``sha256sum -c manifest.txt``)

Timing models
-------------

Each model is written by ``write_timing_model`` in an openroad session that holds one corner
only, because with both corners loaded the fast view got the slow corner's clock-to-output.
The session reads the mode's constraints with the input drivers left out, since
``write_timing_model`` would otherwise add the clock port's driver to every arc. The models
carry no derate, so the top level derates the block as one cell.

``bist`` has no model of its own. It runs on ``clk`` with the same port budgets as ``func``
and holds ``test_mode`` and ``scan_en`` at 0 as ``func`` does. The two modes differ only in
the BIST select, which ``func`` holds off and ``bist`` leaves free, and the select and the
SRAM collars that it steers lie wholly inside the block. A model sees only the arcs from the
ports to the first and last registers and the clock tree, so it is the same in both modes.
To check this, a ``bist`` model at SS was written from run 17's database in a scratch folder
and compared with ``fecamp_hle_func_slow.lib`` table by table. Both have the same 157 pins
and the same 541 tables (the clock tree paths of ``clk``, clock-to-output of every output,
setup and hold of every timed input). All values agree except four setup constraints, on
``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tvalid`` and ``s_axis_tdata[31]``, which are
0.2 ps longer in ``bist``. These inputs decode the configuration packet that starts BIST, and
their port slack at SS is about 150 ps, so the ``func`` model serves. The fast corner was not
compared.

Constraints
-----------

The SDC files in ``sdc/`` stand alone: they source nothing and name no reference pin, so any
SDC reader with the kit's Liberty and the netlist takes them. ``views/constraints.tcl``
writes each one in an openroad session with one corner's libraries, the final database and
its parasitics. It reads ``constraints/MODE.sdc`` as sign-off does, writes the result with
``write_sdc`` (in ps and fF, which the file declares with ``set_units``), and turns every
port delay that counts from the clock arrival at a register into a plain number. The
header names the run, the checksum of the constraints it came from, the mean clock arrival
and the register used. The BIST select registers that ``func`` holds off are named pin by
pin, and each exception keeps its reason as a comment.

The budgets count from the mean clock arrival at the block's registers, which sign-off finds
on the layout (a ``-reference_pin`` at the register nearest the mean). OpenSTA counts such a
delay from that register's late arrival for ``-max`` and its early arrival for ``-min``,
derates included. An input delay therefore becomes the budget plus that arrival, and an
output delay the budget minus it.

.. list-table:: Clock arrivals behind the numbers (run 21, ps)
   :header-rows: 1
   :widths: 16 10 18 18 18 20

   * - Mode
     - Corner
     - Mean arrival
     - Register, early
     - Register, late
     - ``s_axis`` input, ``-max``
   * - ``func``, ``bist``
     - SS
     - 281.6
     - 257.1
     - 306.2
     - 706.2
   * - ``func``, ``bist``
     - FF
     - 191.6
     - 175.8
     - 207.3
     - 607.3
   * - ``shift``
     - SS
     - 280.4
     - 256.1
     - 304.6
     - 4,304.6
   * - ``shift``
     - FF
     - 190.4
     - 175.1
     - 205.8
     - 4,205.8

The mean arrivals equal sign-off's ``clock_arrival_*`` figures of run 21 to 0.1 ps (run 17:
276.5 and 192.4 ps in ``func``, 275.2 and 191.3 ps in ``shift``). Counting from the mean
itself would have given the splitter about 25 ps more at SS than sign-off allowed. Because the
arrivals move by about 90 ps between SS and FF, one number cannot serve both corners, so there
is one file per mode and corner. Each is read with the Liberty of its corner, as a
multi-corner analysis pairs one constraint set with one library set, and the file names match
the models'. The numbers belong to this layout. A new layout needs new files, which ``make
views`` writes from its database.

Files written from run 17's database were compared with sign-off's own reading of
``constraints/`` on that database and its extracted parasitics. For ``func`` at SS and
``shift`` at FF, the worst setup and hold slack of every port in each direction agreed within
0.001 ps (269 and 303 port figures). The worst setup slack was 3.1 ps and 5,205.7 ps, and hold
11.4 ps and 4.6 ps, with either file. The other four files were not compared this way, and the
files of runs 19 and 21 were not compared. The views check reads every file in a bare ``sta``
session with only the kit's Liberty of its corner and ``fecamp_hle.v``, and fails if a command
fails or warns, a file is sourced, or a path from or to a port ends unconstrained.

Run 21's views were made by ``make views`` from the final files alone. Its manifest
(``runs/21_views_manifest.txt``) gives the checksums of the database and the GDS, and the
views check found both to be the ones that sign-off read. Run 19
(``runs/19_views_manifest.txt``) was the first release run whose views held all four models
and the six SDC files. Run 17's views were made from the final files as well: the views check
found the database and the GDS to be the ones that sign-off read, and a second ``make views``
rebuilt nothing. Its manifest is ``runs/17_views_manifest.txt``. That
run's SDC files were copies of ``constraints/``, which source ``/opt/signoff/sdc.tcl``, and it
had models of ``func`` only, named ``fecamp_hle_slow.lib`` and ``fecamp_hle_fast.lib``. Run
07's GDS, by contrast, was merged again after sign-off by the old views target and differed
from the signed-off one in its record dates.

Outline and pins
================

The die is 257.526 x 199.26 um (51,315 um2) and the core 253.206 x 194.94 um. Every signal
pin is a 0.024 x 0.084 um shape on the die edge. The stream pins use the gaps between the
SRAMs that stand on the west and east edges, so the splitter and the assembler connect on M4
in bands 3.7 um (west) and 13.7 um (east) tall near mid-height. The bits of a bus are not in
bit order along the edge, and ``fecamp_hle.pins.csv`` gives each bit's position.

Pins are placed by the flow, so they can move from one run to the next. Against run 17, 79
of the 155 pin bits moved in run 19, all on the same side and layer. The east band shrank from
88.236 to 107.628 um to 89.676 to 103.404 um, with every ``m_axis`` bit in a new place,
``bist_done`` and ``bist_fail`` moved about 15 um east and ``test_mode`` 0.576 um west. The
clock, reset and scan pins and the whole west band stayed where they were. Run 21's
``fecamp_hle.pins.csv`` is identical to run 19's, so none of the 155 pin bits moved between
the two. A top level planned on run 17's pins must take the new positions from run 21's
``fecamp_hle.pins.csv``.

.. list-table:: Pins (run 21, ``fecamp_hle.pins.csv``; x for the south edge, y for the west and east edges, um)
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
     - 148.524, 148.812
     - registers
   * - ``test_mode``
     - in
     - 1
     - south
     - M5
     - 212.076
     - clock multiplexer and scan output gates, through one buffer at the pin
   * - ``s_axis_tdata[31:0]``, ``s_axis_tkeep[3:0]``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``
     - in
     - 39
     - west
     - M4
     - 107.340 to 111.084
     - registers; ``s_axis_tvalid`` steers the handshake through two to six cell levels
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
     - 89.676 to 103.404
     - registers
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - M4
     - 102.348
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
and a balanced tree with one clock-gate level spreads from there to 13,126 registers and 17
SRAM clock pins (run 21).

The spine must treat the block as one sink whose insertion delay is the mean arrival at its
registers. The port budgets count from that arrival, so the splitter and the assembler must be
clocked at it too. The table gives the figures with extracted parasitics, with the input
driver of the sign-off constraints on ``clk``.

.. list-table:: Insertion delay from the clock pin (ps, run 21)
   :header-rows: 1
   :widths: 16 10 20 27 27

   * - Mode
     - Corner
     - Mean arrival (sign-off)
     - Registers, late, earliest to latest
     - SRAM clock pins, late (estimate)
   * - ``func``, ``bist``
     - SS
     - 281.6
     - 263.9 to 330.7
     - 297.9 to 329.4
   * - ``func``, ``bist``
     - TT
     - 222.2
     - not measured
     - not measured
   * - ``func``, ``bist``
     - FF
     - 191.6
     - 177.1 to 230.1
     - 194.1 to 222.6
   * - ``shift``
     - SS
     - 280.4
     - 262.2 to 329.1
     - 296.3 to 327.8
   * - ``shift``
     - TT
     - 221.1
     - not measured
     - not measured
   * - ``shift``
     - FF
     - 190.4
     - 175.7 to 228.7
     - 192.7 to 221.2

The mean arrivals are sign-off's ``clock_arrival_*`` figures (midway between the early and
late arrival, derates included). The ranges come from ``checks/clock_tree.tcl``. In ``func``
at SS, run 21's mean arrival is 5.1 ps later than run 17's (276.5 ps) and its latest register
1.7 ps earlier (332.4 ps). At FF the mean is 0.9 ps and the latest register 7.4 ps earlier
than in run 17 (192.4 and 237.5 ps). Against run 19, the mean arrival at SS is 1.6 ps earlier
and the latest register 4.9 ps earlier (283.3 and 335.6 ps). The SRAM clock pins load the tree
with the capacitance of the typical-only SRAM views, so their arrivals are estimates. Every
SRAM clock pin sits behind its own clock gate, and the ``shift`` tree differs from the
``func`` tree only in the trunk (133.5 ps against 135.1 ps at SS).

The timing models carry the same tree as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the clock pin (rise), without the input driver.

.. list-table:: Clock tree arcs of the models (rise, ps)
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - Model
     - Pin
     - Min, run 21
     - Max, run 21
     - Min, run 17
     - Max, run 17
   * - ``fecamp_hle_func_slow.lib``
     - ``clk``
     - 235.5
     - 311.7
     - 229.4
     - 313.2
   * - ``fecamp_hle_func_fast.lib``
     - ``clk``
     - 159.6
     - 217.5
     - 159.4
     - 224.5
   * - ``fecamp_hle_shift_slow.lib``
     - ``scan_clk``
     - 234.6
     - 310.0
     - no model
     - no model
   * - ``fecamp_hle_shift_fast.lib``
     - ``scan_clk``
     - 158.9
     - 216.1
     - no model
     - no model

Run 17's ``func`` models were named ``fecamp_hle_slow.lib`` and ``fecamp_hle_fast.lib``.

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
     - 0 until the 70th ``clk`` edge after the release, then 1. A beat offered in the first
       cycle waits and is taken normally
   * - ``m_axis_tvalid``
     - 0 at once. A packet half sent ends without ``tlast``
     - 0 until the first new section is ready
   * - ``m_axis_tdata``, ``tkeep``, ``tuser``, ``tlast``
     - not valid
     - not valid until ``m_axis_tvalid`` rises
   * - ``bist_done``, ``bist_fail``
     - cleared at the first ``clk`` edge after ``rst_n`` falls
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
packet until the 70th ``clk`` edge after the edge that transfers the status beat. It
tests the 13 SRAMs with March C- and a final element that writes zeros, then sends one status
beat on ``m_axis`` with ``m_axis_tuser`` = 1 (bits 12:0 a fail flag for each memory, bit 13
their OR). ``bist_done`` rises and ``bist_fail`` takes bit 13 in the cycle the status beat is
first offered. Both were cleared when the start packet was taken and hold until the next
start or a reset. In run 21 the bench's BIST runs (``+test=bist``, the run with a stuck bit
in each macro type, and ``+test=bist_stalls``) passed on the final netlist from all four
starts (sign-off's ``gatesim``), as they did in runs 17 and 19.

For scan, ``test_mode`` = 1 switches every register to ``scan_clk``. While ``test_mode`` is 0
the scan outputs are held at 0, so a top level that does not use scan ties ``test_mode`` and
``scan_en`` to 0 and leaves ``scan_in`` at any level.

Scan chains
-----------

The 16 chains are stitched by location after global placement and stitched again once the
clock tree is built, from whole groups of flops that share a clock net, so that a link
inside a group sees almost no skew. The groups are cut into 16 stripes of equal flop count
from west to east, and each chain runs north through the groups of its stripe's west half and
back south through those of its east half, so both of its ends lie at the south end of the
stripe. The scan pins themselves sit together near the southwest corner. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``, and shifts on the rising edge of ``scan_clk``. Only the
reset synchronizer and the two asynchronously cleared port flops are off the chains.

ASAP7's scan flop (``SDFHx1``) has only a QN output, so every flop inverts the data it shifts.
A chain of an odd number of flops gives out the complement of what went in, and one of an even
number gives it out true. A pattern shifted through all 16 chains of run 21's final netlist
came out after exactly the number of flops traced in each, with the polarity below (13,122
flops in all, as in run 19 and one more than in run 17, where only chain 15 had 821 flops).
The lengths and polarities are those of run 19, and the scan pins are where they were in
runs 17 and 19.

.. list-table:: Scan chains (run 21, ``checks/scan_flush.py`` on the final netlist)
   :header-rows: 1
   :widths: 12 14 26 24 24

   * - Chain
     - Flops
     - Out against in
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - 820
     - true
     - 47.052
     - 46.860
   * - 1
     - 820
     - true
     - 47.724
     - 45.708
   * - 2
     - 820
     - true
     - 47.820
     - 46.764
   * - 3
     - 820
     - true
     - 47.916
     - 46.092
   * - 4
     - 820
     - true
     - 48.012
     - 45.900
   * - 5
     - 820
     - true
     - 48.108
     - 46.476
   * - 6
     - 820
     - true
     - 48.204
     - 45.420
   * - 7
     - 820
     - true
     - 48.300
     - 45.996
   * - 8
     - 820
     - true
     - 48.396
     - 45.612
   * - 9
     - 820
     - true
     - 48.492
     - 46.572
   * - 10
     - 820
     - true
     - 47.148
     - 46.284
   * - 11
     - 820
     - true
     - 47.244
     - 46.188
   * - 12
     - 820
     - true
     - 47.340
     - 46.380
   * - 13
     - 821
     - complement
     - 47.436
     - 45.804
   * - 14
     - 820
     - true
     - 47.532
     - 46.668
   * - 15
     - 821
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

Sign-off takes the power from the bench's power-virus case, which opens ``+test=workload``
(full sections back to back with all 256 literals, every lane and SRAM busy), at SS in ``func``, with the
SRAM powers of the specification added. The figures below are estimates, because the SRAM
part rests on those figures and on the typical-only SRAM views.

.. list-table:: Power-virus run by kind (SS, 0.63 V, mW)
   :header-rows: 1
   :widths: 52 24 24

   * - Group (sign-off's ``*_power_mw``)
     - Run 21
     - Run 17
   * - clock tree and clock gates
     - 4.059
     - 4.576
   * - sequential (flops)
     - 3.020
     - 4.464
   * - combinational
     - 3.307
     - 4.193
   * - standard cells, the three above
     - 10.386
     - 13.233
   * - macros (Liberty and the specification's figures)
     - 59.963
     - 59.967
   * - total
     - 70.349
     - 73.200

The standard cells take 2.8 mW less in run 21 than in run 17, most of it in the flops and the
logic, and 0.022 mW less than in run 19 (10.408 mW). Run 19 was the first release run whose
engineering change ends with the leakage recovery, which places RVT cells off the critical
paths. The standard cells' leakage at SS is 0.877 mW in run 21 (``power/split.py`` on
sign-off's instance power), against 0.880 mW in run 19 and 1.369 mW in run 17. Of the
59.963 mW in the macros, 26.163 mW come from the typical-only Liberty views and 33.800 mW from
the specification's figures (run 21).

.. list-table:: Power-virus drop (run 21, SS, 0.63 V, estimate)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - VDD
     - VSS
   * - power, of which SRAMs
     - 70.3 mW, 60.0 mW
     - the same
   * - rail current (power over supply)
     - 111.7 mA
     - 111.7 mA
   * - largest current in one grid segment
     - 2.1 mA
     - 2.0 mA
   * - worst static drop
     - 8.57 mV (1.36%) at ``clkbuf_2_1_0_core_clk``
     - 7.03 mV (1.12%) at ``clkbuf_leaf_2_core_clk``
   * - limit (3% at 1.25 times the power)
     - 2.4%
     - 2.4%

The drop meets its limit on both rails (run 19: 8.55 mV, 1.36% on VDD and 7.11 mV, 1.13% on
VSS at 70.4 mW; run 17: 8.65 mV, 1.37% and 8.57 mV, 1.36% at 73.2 mW; run 07: 8.41% and
8.54% at 101.3 mW, before clock gating and the dense grid). The worst points are the same two
clock buffers west of the centre as in run 19, the VDD one between the two columns of
histogram regfiles as in run 17 (at 90.4, 114.8 um) and the VSS one further south (at 86.6,
68.6 um). These are the sign-off drop logs and the cells' voltages of run 21. The maps are
``ir/VDD_drop.png`` and ``ir/VSS_drop.png``. The block's own drop counts against its share of
the chip's budget, and the drop of the bumps and package above comes on top.

Layers and keep-outs
====================

Signals use M2 to M7. On run 21's final database sign-off measured 114 mm of M2, 194 mm of
M3, 144 mm of M4, 100 mm of M5, 67 mm of M6 and 23 mm of M7, 643 mm in all, and none on M1,
M8 or M9 (its ``wire_length_M*_um`` figures). Run 17 had 636 mm in all, about 6 mm less on M6,
3 mm less on M3, 2 mm less on M7 and 4 mm more on M5. The power grid uses M1 and
M2 rails, straps on M5, M6 and M7, and the bump straps on M8 and M9. The SRAMs block M1 to M4. Signal pins are on M4
(west and east edges) and M5 (south edge).

The abstract obstructs M1 to M9 over the whole outline, so the top level routes nothing over
the block, not even on M8 and M9, and joins the supplies only at the 20 bump footprints. The
top level's wires reach the pins from outside the outline on the pin's own layer. Every shape
of the block lies inside its outline (before they were widened, the abstract's obstructions
ended 2 um short of the north edge), so the top level needs no keep-out beyond the outline.

Open items
==========

Run 21 passes sign-off. One own target and the trunk's budget are missed, and the target
stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Item
     - Figure
     - What it means at the top level
   * - SRAM clock pins against the registers that drive them
     - up to 59.0 ps at SS and 41.2 ps at FF against 20 ps (``u_hist3`` write clock at
       both), all 17 pins over at SS and 13 at FF (run 21, ``checks/clock_tree.tcl``,
       estimates). Run 19: 60.8 and 45.1 ps, 17 and 15 pins over. Run 17: 54.7 ps and
       41.4 ps, 15 and 10 pins over (three attempts, see ``runs/17_release.rst``)
     - none at the pins. Setup and hold at the SRAM inputs are met in sign-off with this
       offset
   * - trunk delay
     - 135.1 ps at SS against the plan's budget of 100 ps (run 21, ``checks/clock_tree.tcl``).
       Run 19: 135.1 ps. Run 17: 134.4 ps
     - none. The insertion delay (330.7 ps at SS) meets its limit of 350 ps

The port registers now meet the plan's 30 ps. In ``func`` and ``bist`` sign-off's port skew
reads 28.7, 24.4 and 23.1 ps at SS, TT and FF in run 21, with ``u_formatter.busy`` the
earliest (252.9 ps at SS against a mean of 281.6 ps). Run 19 read 41.8, 31.7 and 27.2 ps at
the ``m_axis_tvalid`` flop, and run 17 22.6 ps at SS. Sign-off's own limit of 50 ps is met as
well. The plan sets its 30 ps for ``func`` and ``bist``. In ``shift`` sign-off counts 13,124
port registers and reads 36.4 ps at SS against its own limit of 500 ps, and this is the
figure that its ``port_skew_ns`` reports.

Setup (+2.6 ps) and hold (+9.8 ps) in every mode and corner, clock slew (51.3 ps at TT), the
drop, insertion delay, skew with the SRAM clock pins (66.9 ps at SS against 80 ps, from
``checks/clock_tree.tcl``) and the port register limits are met in run 21. The layout
is clean in sign-off's DRC and LVS, and the final netlist is proved equal to the synthesized
netlist (sign-off's ``equiv``).
