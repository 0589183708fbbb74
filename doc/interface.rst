====================
Fecamp-HLE interface
====================

Fecamp-HLE takes literal sections and configuration packets on a 32-bit AXI4-Stream slave and
sends one Zstandard literals section per section on a 64-bit AXI4-Stream master. The block
has one functional clock (``clk``) and one reset (``rst_n``). The test pins select the scan
clock and the scan chains, and two pins give the result of the last memory BIST run. The
section encoding itself (coding choice, code lengths, tree description, streams and headers)
is given in the plan, section Section encoding, and is not repeated here.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 53

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - southwest corner
     - core clock, 1.0 GHz
   * - ``scan_clk``
     - in
     - 1
     - southwest corner
     - scan shift clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, active low, asserted asynchronously, released synchronously
   * - ``s_axis_tdata``
     - in
     - 32
     - west
     - four literals, byte 0 (bits 7:0) first, or the configuration word
   * - ``s_axis_tkeep``
     - in
     - 4
     - west
     - literal bytes of the last beat of a data packet
   * - ``s_axis_tuser``
     - in
     - 1
     - west
     - on the first beat of a packet, 1 for a configuration packet and 0 for a data packet
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - beat offered
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - beat taken at the rising edge of ``clk`` where ``tvalid`` and ``tready`` are both high
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - eight bytes of a packet, byte 0 in bits 7:0
   * - ``m_axis_tkeep``
     - out
     - 8
     - east
     - valid bytes, 8'hFF on every beat but the last
   * - ``m_axis_tuser``
     - out
     - 1
     - east
     - 1 for the BIST status packet, 0 for a literals section
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - last beat of a packet
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - beat offered
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - beat taken by the receiver
   * - ``test_mode``
     - in
     - 1
     - south
     - 1 selects ``scan_clk`` for every register. 0 in functional operation and BIST
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable and test enable of every clock gate. 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs. Tied to 0 in the RTL, the chains are stitched in the netlist
   * - ``bist_done``
     - out
     - 1
     - south
     - a BIST run has finished since the last BIST start or reset
   * - ``bist_fail``
     - out
     - 1
     - south
     - that run found a fault

Both streams follow the AXI4-Stream handshake. Once ``m_axis_tvalid`` is high the block keeps
it high, with ``tdata``, ``tkeep``, ``tuser`` and ``tlast`` unchanged, until the beat is taken.
A reset is the only exception. ``s_axis_tvalid`` may be low for any number of cycles between
beats, and only beats that are taken are used.

Input stream
============

A packet is every beat up to and including the one with ``s_axis_tlast``. ``s_axis_tuser`` is
sampled on the first beat of a packet only and is ignored on the others.

Data packets
------------

Every beat of a data packet but the last carries four literals, byte 0 first. ``tkeep`` is
ignored on those beats. On the last beat the literal count is the number of ones in
``tkeep``, and ``tkeep`` must be one of 0000, 0001, 0011, 0111 and 1111 (the literals start at
byte 0).

The block cuts the literals into sections. A section ends at ``tlast``, or as soon as it
holds ``limit`` literals, and the literals after a cut start a new section. The limit is a
multiple of 4 and every beat before the last is full, so a cut always falls between two beats.
A ``tlast`` beat with no literal (``tkeep`` = 0000) that arrives while the current section is
empty forms an empty section (R = 0). This happens for an empty packet, or right after a cut.
The same beat ends a section that already holds literals and adds nothing to it.

Every section gives exactly one output packet. With the limit at 8,192:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Data packet
     - Sections
   * - 10,000 literals
     - 8,192 and 1,808
   * - 8,192 literals, ``tlast`` on the last full beat
     - 8,192
   * - 8,192 literals, then a ``tlast`` beat with ``tkeep`` = 0000
     - 8,192 and an empty one
   * - one beat, ``tlast``, ``tkeep`` = 0000
     - one empty section
   * - 4 literals, then a ``tlast`` beat with ``tkeep`` = 0000
     - 4

For example the five literals ``AAAAB`` arrive as one beat with ``tdata`` = 32'h41414141 and
a last beat with ``tdata[7:0]`` = 8'h42 and ``tkeep`` = 0001.

Configuration packets
---------------------

Beat 0 of a configuration packet carries the configuration word. Later beats are taken and
ignored, and ``tkeep`` is ignored on every beat.

.. list-table:: Configuration word
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - limit L
     - section limit in literals. The limit used is L clamped to 64 to 8,192 and rounded
       down to a multiple of 4 (L = 0 gives 64, L = 101 gives 100, L = 9,000 gives 8,192).
       Reset value 8,192
   * - 15:14
     - reserved
     - ignored
   * - 29:16
     - threshold
     - raw-fallback threshold in bytes, 0 to 16,383. A section is coded only if its coded
       size plus the threshold is below its raw size. Reset value 0
   * - 30
     - reserved
     - ignored
   * - 31
     - BIST start
     - 1 starts a BIST run

Every configuration packet loads both the limit and the threshold, whether bit 31 is set or
not. A BIST start word should therefore carry the limit and threshold wanted afterwards
(32'h8000_2000 starts BIST and keeps the reset values). Nothing is sent on ``m_axis`` for a
configuration packet, except the status packet of a BIST run.

Output stream
=============

Literals sections
-----------------

Each section gives one packet holding the Zstandard literals section, header first. Byte i of
the packet is in ``m_axis_tdata[8*(i%8)+7 : 8*(i%8)]`` of beat i/8. ``tkeep`` is 8'hFF on
every beat but the last, which has its low (count) bits set. ``tuser`` is 0 and ``tlast`` marks
the last beat. ``m_axis_tvalid`` can be low between beats of a packet. Sections leave in the
order in which they arrived.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Type
     - Content
   * - raw
     - header of 1 to 3 bytes, then the R literals
   * - RLE
     - header of 1 to 3 bytes, then the literal
   * - compressed
     - header of 3 or 4 bytes, tree description, jump table of 6 bytes, then the four streams

The header values are given in the plan, section Headers.

For example ``AAAAB`` goes out raw as one beat with ``tdata`` = 64'h0000_4241_4141_4128 and
``tkeep`` = 8'h3F. The 64-literal worked example of the plan goes out as four full beats, the
first with ``tdata`` = 64'h0005_2122_8307_4406.

Which type a section gets:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Section
     - Output
   * - R = 0
     - raw, the single byte 0x00
   * - one distinct literal (m = 1), any R from 1 to 8,192
     - RLE
   * - R from 1 to 63, at least two distinct literals
     - raw
   * - the build-time bound is not below the raw size
     - raw
   * - a stream needs more than 2,048 bytes (overflow)
     - raw
   * - no tree description exists (see below)
     - raw
   * - the exact coded size plus the threshold is not below the raw size
     - raw
   * - otherwise
     - compressed

A raw section has the same bytes whichever rule sent it raw. The bounds and exact sizes are
defined in the plan, section Coding choice.

A weight set has no description when the largest literal present is above 128 (so more than
128 weights are sent and the direct form is impossible) and the FSE form is impossible too.
The FSE form is impossible when the sent weights hold only one distinct value, or when its
FSE bytes exceed 127. For example a section with the literals 0 to 191 at 32 each and the
literal 192 at 2,048 gives 192 sent weights that are all 1, so it is sent raw. A largest
literal of at most 128 always has the direct form.

BIST status packet
------------------

A BIST run sends exactly one beat with ``tuser`` = 1, ``tlast`` = 1 and ``tkeep`` = 8'hFF.

.. list-table:: BIST status beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning (1 = the memory failed)
   * - 0
     - ``lit_buf0``
   * - 1
     - ``lit_buf1``
   * - 2
     - ``str_buf0``
   * - 3
     - ``str_buf1``
   * - 4 to 7
     - ``hist0`` to ``hist3``
   * - 8 to 11
     - ``code_table0`` to ``code_table3``
   * - 12
     - ``workspace``
   * - 13
     - OR of bits 12:0
   * - 63:14
     - 0

BIST result pins
----------------

``bist_done`` and ``bist_fail`` fall to 0 at the clock edge that takes the last beat of a
configuration packet with bit 31 set. Every memory's fail flag is cleared at the same time, so
a new run never shows an earlier fault. ``bist_done`` rises, and ``bist_fail`` takes the value
of status bit 13, in the cycle where the status beat is first presented (``m_axis_tvalid``
rises with it). Both then hold until the next BIST start is taken or until reset, which
clears them.

Reset
=====

While ``rst_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid`` are 0. They fall at once when
``rst_n`` falls, without waiting for a clock edge, so no beat is taken or offered during
reset. ``bist_done`` and ``bist_fail`` clear at the first ``clk`` edge after ``rst_n`` falls.

A reset drops every section in flight:

* A data or configuration packet partly taken is lost. The first beat taken after the reset
  starts a new packet, and its ``tuser`` is sampled.
* A packet partly sent on ``m_axis`` is not completed. It ends without ``tlast``.
* A BIST run in progress is abandoned and sends no status packet.
* The limit and threshold return to 8,192 and 0.

The reset is released at the second ``clk`` edge after ``rst_n`` rises (the third if
``rst_n`` rises close to an edge). The block then clears its
histograms for 64 cycles, and ``s_axis_tready`` rises at the 70th ``clk`` edge after the
release. A beat offered
in the first cycle after the release waits until then and is taken normally. ``m_axis_tvalid``
stays low until the first new section is ready.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - configuration packet against data
     - Configuration is latched per section at its first beat. A configuration packet
       affects the sections whose first beat comes after its last beat, and never a section
       already started, even one still being built or encoded when it arrives
   * - two configuration packets in a row
     - the second one applies to the sections after it
   * - BIST start against earlier sections
     - every section whose first beat came before the BIST start packet is built, encoded
       and sent normally, and the run starts only after the last of them has been sent
   * - BIST against later traffic
     - ``s_axis_tready`` stays low from the BIST start packet's last beat until the 70th
       ``clk`` edge after the edge that transfers the status beat on ``m_axis`` (the 64-cycle
       histogram clear follows that transfer). The input is then taken up again with the
       configuration of the BIST start packet
   * - BIST result against a new start
     - the pins and every fail flag clear when the new start packet is taken, so a failing run
       after a passing one (or the reverse) shows only its own result
   * - reset against traffic on either side
     - see Reset. Every section in flight is dropped
   * - back-pressure on ``m_axis``
     - ``m_axis_tready`` may be low for any number of cycles in any pattern. No data is lost
       and the packets are the same byte for byte. When both literal halves are taken, the
       block holds ``s_axis_tready`` low. Outside reset, the clear and a BIST run,
       ``s_axis_tready`` is high while no section is in flight
   * - gaps on ``s_axis``
     - any pattern of ``s_axis_tvalid`` gives the same packets
   * - stream overflow
     - the section is sent raw, byte for byte as any raw section. Back-to-back overflowing
       full sections come at most every 2,600 cycles, like coded ones
   * - order
     - packets leave in the order of their sections. The BIST status packet takes the place
       of its start packet in that order

Integration notes
=================

* ``rst_n`` must be asserted together with the resets of the splitter on ``s_axis`` and the
  assembler on ``m_axis``. A packet half sent when the reset comes ends without ``tlast``, and
  the assembler must drop it. A splitter that is not reset would send the rest of its packet,
  which the block would take as a new packet.
* ``test_mode`` and ``scan_en`` must be 0 in functional operation and during BIST. While
  ``test_mode`` is 0 every ``scan_out`` pin is 0.
* The block is handed over as GDS, a LEF abstract (supply pins on M9 at the bump
  footprints), a Liberty timing model for the slow and the fast corner in ``func`` that also
  lists the scan and BIST pins, the netlist with scan, the SPEF, the constraints of ``func``,
  ``shift`` and ``bist``, and the drop maps of the power-virus run (``make views``, described
  in the integration notes). The models carry no derate, so the top derates the block as one
  cell.
* The input stream budget is 400 ps (input and output delay on ``s_axis_*``, the splitter
  abutting on the west edge) and the output stream budget is 500 ps (on ``m_axis_*``, the
  assembler a channel away on the east edge). Both clocks arrive at the southwest corner.
* The sustained rate is one full coded section (8,192 literals) every 2,600 cycles at most,
  for any literal data, and for any mix of full sections, coded or sent raw after an
  overflow, with input offered every cycle and ``m_axis_tready`` held high.
