==================
Fecamp-HLE design
==================

Fecamp-HLE is the four-stream Huffman literal encoder of one compression channel. It takes
literal sections on a 32-bit AXI4-Stream, counts them, builds a Huffman code limited to 11
bits for each section and sends a Zstandard literals section (header, Huffman tree
description, jump table and four bitstreams) on a 64-bit AXI4-Stream. Where coding does not
pay it sends a raw or RLE literals section instead. The block is one flat level in ASAP7 at
1.0 GHz, with about 81,000 synthesized cells and 13 SRAMs. The output format is the one of the Zstandard
Compression Format, sections Literals_Section_Header, Jump Table, Huffman Tree Description,
FSE Table Description and Huffman-coded Streams.

This plan is the specification of the block. The behaviour at the ports is specified in the
interface document, and the design review keeps the faults found in the plan with their
fixes.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Block, top module, sign-off level
     - ``fecamp_hle`` (one flat level, no hardened partition)
   * - Clocks (SDC names are the port names)
     - ``clk`` (core, 1.0 GHz) and ``scan_clk`` (scan shift, 100 MHz, asynchronous to ``clk``)
   * - Modes
     - ``func``, ``shift``, ``bist``
   * - Reset
     - ``rst_n``, active low, asserted asynchronously, released synchronously to ``clk``
   * - Sizing parameter
     - ``SORT_WIDTH`` (4 or 8, default 4), counts merged per cycle by the builder's sorter,
       on ``fecamp_hle`` and ``hle_table_builder``
   * - Throughput figure
     - testbench line ``FIGURE section_cycles N``, read by sign-off as
       ``bench_section_cycles``

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 25 8 67

   * - Unit (module)
     - Copies
     - Job
   * - ``hle_input``
     - 1
     - AXI4-Stream slave, configuration decode, section cutting, packing of 32 literals per
       literal buffer word
   * - ``hle_histogram_lane``
     - 4
     - lane k counts byte k of every input beat with one read-modify-write per cycle on its
       regfile, forwarding repeated symbols
   * - ``hle_table_builder``
     - 1
     - collects the four histograms, sorts the counts, builds and limits the code lengths,
       assigns canonical codes, writes the code tables, makes the build-time choice and forms
       the tree description
   * - ``hle_literal_fetch``
     - 1
     - sits by the literal buffers, reads both buffers for all four lanes through one arbiter
       per buffer, and hands each lane one literal per cycle, last literal of its quarter first
   * - ``hle_encode_lane``
     - 4
     - code table lookup, one-cycle bit accumulator, 256-bit stream words, end marker, stops at
       its 2 KiB region and flags overflow
   * - ``hle_stream_port``
     - 2
     - one per stream buffer, arbitrates two lanes' writes and the formatter's reads
   * - ``hle_formatter``
     - 1
     - AXI4-Stream master, sends the header, tree description, jump table and streams, raw and
       RLE sections, and the BIST status packet
   * - ``hle_section_control``
     - 1
     - owns the halves, the description register and the in-order section queue, makes the
       final choice and runs the BIST sequence
   * - ``hle_bist``
     - 1
     - March C- controller shared by all 13 SRAMs
   * - wrappers
     -
     - ``hle_sram_256x256``, ``hle_sram_256x32``, ``hle_sram_64x256``,
       ``hle_regfile_64x64`` (each with a BIST collar, ``hle_bist_collar``), ``hle_clock_gate``,
       ``hle_clock_mux``, ``hle_reset_sync``

Pipeline
========

A section passes four stages: landing, build, encode and output. Landing writes the literals
into a literal buffer half while the four histogram lanes count them. The build collects the
histograms and makes the code. The encode lanes read their quarters backward and write four
bitstreams into a stream buffer half, and the formatter sends the packet.

The literal and stream buffers are split into two halves each, so section N+1 lands while N
is built and encoded, and N is sent while N+1 is encoded. The histograms and the code tables
have no second copy. The input therefore stalls while the builder collects the histograms,
and the builder writes new code tables only after the lanes have finished the previous
section, because the code tables are single-port and read every cycle during an encode.

Ownership
---------

``hle_section_control`` hands every shared resource to one owner at a time. The table gives
the points where a resource is taken and given back.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Resource
     - Written by
     - Taken
     - Released
   * - literal half (two)
     - ``hle_input`` through the fetch write port
     - first beat of a section (``land_start``), which needs a free half
     - raw section: word by word from the formatter's take, behind its raw reads. RLE or
       empty: end of build. Compressed: final choice after the encode
   * - histograms
     - histogram lanes
     - first beat of a section
     - end of the collect, when all 64 words are clear (``collect_done``)
   * - workspace
     - builder
     - ``build_start``
     - coded: when the description of the section has read its weights. Otherwise: end of
       build
   * - code tables
     - builder (broadcast to all four)
     - when no encode is running or pending (``tables_free``)
     - end of the encode of that section
   * - stream half (two in each stream buffer)
     - encode lanes
     - ``encode_start``, coded sections only, halves used in turn
     - compressed: ``fmt_done``. Turned raw after the encode: final choice
   * - description register
     - builder
     - ``desc_free`` is high and the section was coded at build time
     - compressed: ``fmt_done``. Turned raw after the encode: final choice

The description is held in registers (up to 128 bytes with its headerByte) because the next
build reuses the workspace. It is handed over in a fixed order. The builder forms description
N+1 only after the formatter has taken description N (``desc_free``). Build N+2 waits until
description N+1 has read its weights from the workspace. The formatter starts a compressed
packet only when its description is finished (``desc_done``). A long stall on the output
therefore holds back the builder and then the input, and never lets a later section overwrite a
description that has not been sent.

Sections leave in the order they arrived. A raw section gives its literal half to the next
landing section word by word, because the formatter sends the literals from there. The input
writes a word of that half only after the formatter has read it.

Table builder schedule
----------------------

The workspace has one port, so a merge pass costs 32 reads and 32 writes whatever the sorter
width. The builder sorts the 256 counts as (count, symbol) pairs into short runs while it
collects them, merges the runs in passes written back to the other workspace bank, and
streams the last pass straight into the two-queue tree construction. The same last pass is
merged once more into the length assignment, so it is never written back. That second stream
starts while the length limit runs, so the assignment finds its window full.

The tree construction keeps two internal nodes at its head in registers, and the nodes behind
them come in words of eight. Node words spill to the workspace and are read back three words
ahead of the head, because merges of two nodes use up a word every four cycles and a read
returns three cycles after it is issued. The length limit takes whole expansions of the
deepest leaf above the limited level in one step. When no whole expansion fits, it expands
that leaf in part, one level a cycle: the leaf splits, and its first half is expanded whole
or left alone by one bit of the count of pairs left.

``SORT_WIDTH`` (W) sets the length of the runs formed on the way in. At W = 8 each word of
four counts is sorted as it arrives and pairs of words are merged into runs of 8, then into
runs of 16 before they are written, so three passes are written back. At W = 4 the runs are
4 keys, padded with all-ones keys, and merged to 8 on the way in, so four passes are written
back. Widths 5 to 7 would build the same hardware as width 4, so the RTL accepts only 4 and
8 and stops elaboration with an error on any other value.

Every merge step takes two sorted blocks of eight keys and merges them in two cycles on two
layers of eight compare-exchange units, the first cycle splitting and cleaning at distance
four, the second cleaning the registered halves at distance two and one. To fit a cycle at
the slow corner, every key compare starts at a register. The first layer compares both pairs
it can be given (resident and incoming block keys, or the registered halves) and the cycle
flag picks the result. The second layer's compares are made at the same time, between every
pair of keys its two inputs can carry, and the first layer's swaps pick one of them. The
merge therefore has 48 key compares of 22 bits where a plain two-layer unit has 16. Each
compare is written as a tree over bit pairs, because synthesis turns a plain ``>`` into a
carry chain that meets the period only before placement. Each 22-bit operand select has its
own registered copy of the cycle flag.

.. list-table:: Build steps of a full section at W = 4
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - Collect and clear the four histograms, runs sorted and merged on the way in
     - 74
   * - Merge passes written back (four at W = 4, three at W = 8), 64 cycles each
     - 261 (197 at W = 8)
   * - Last pass streamed into tree construction (m - 1 merges, one a cycle)
     - about m + 9, 265 for 256 distinct
   * - Depth histogram from the tree, two nodes a cycle
     - 132 for 254 to 256 distinct
   * - Length limit to 11 bits
     - 1 to 4 for trees up to 12 deep, 26 for the deep-tree case, 31 to 39 in the slow-limit search
   * - Lengths handed out along the last pass, two a cycle
     - 131 to 137
   * - Canonical codes and code table write (128 words)
     - 5 and 131

.. list-table:: Build B of full sections (8,192 literals), from ``runs/25_build_steps.sh``
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sections
     - B at W = 4
     - B at W = 8
     - ``section_cycles`` kind
   * - workload (all 256 literals, trees 11 or 12 deep)
     - 1,009
     - 947
     - workload
   * - deep tree (254 distinct, 14 deep before the limit)
     - 1,026
     - 964
     - deep tree
   * - near raw (256 distinct, no limit)
     - 1,009
     - 947
     - near raw
   * - overflowing (13 or 14 deep before the limit)
     - 1,021
     - 959
     - overflow
   * - slowest limits found by a search, 243 to 256 distinct
     - 1,025 to 1,039
     - 963 to 977
     - slow limit
   * - 51 coded sections of five count shapes
     - 752 to 1,021
     - 690 to 959
     - none

The step figures are cycles per builder state of the same script, which counts the table
write without the wait for the encode lanes to free the tables. The search for slow limits
(``model/slow_limit.py``, run by ``runs/25_limit_cases.py``) climbs on a model of the limit
steps, which matched the plan's sequential limit on 13,958 random histograms deeper than 11,
the longest of which took 53 cycles. No worst case is proved. The tree description is formed after the build, while the
lanes encode, in at most about 1,100 cycles, so it is not part of B.

Throughput
----------

.. list-table:: Stage lengths for a full section (8,192 literals)
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Cycles
   * - landing
     - 2,048 (four literals a cycle)
   * - build
     - B, from the table above
   * - encode
     - 2,080 (2,048 plus about 30 of pipeline)
   * - output
     - at most 1,050 (eight bytes a cycle)

The literal half of a coded section is busy from its first literal to the end of its encode.
With two halves the sustained period is

   P = (2,048 + B + 2,080) / 2

which gives 2,544 cycles at B = 960 and 2,576 at B = 1,024. The bench measures 3 to 8 cycles
more than the formula (2,576.2 at B = 1,009, 2,582.6 at B = 1,026 and 2,586.8 at B = 1,025 to
1,039), so with the specification's limit of 2,600 cycles B must stay at or below about
1,055. The figure
``section_cycles`` is the largest of the mean periods of five kinds of full section sent back
to back, with input offered every cycle and ``m_axis_tready`` held high: the workload, trees
that need the length limit, 256 literals that code just under the raw size, sections whose
stream overflows, and the sections found by the search for slow limits. Each mean runs from
the first output beat of the third section over an even number of intervals, because the two
literal halves make consecutive intervals alternate short and long.

.. list-table:: Mean period of each kind (``+test=workload``, Verilator, the RTL of run 25)
   :header-rows: 1
   :widths: 40 30 30

   * - Kind
     - W = 4
     - W = 8
   * - workload
     - 2,576.2
     - 2,545.8
   * - deep tree
     - 2,582.6
     - 2,551.5
   * - near raw (8,079 to 8,096 bytes coded)
     - 2,576.1
     - 2,544.9
   * - overflow, sent raw after the encode
     - 2,582.0
     - 2,551.0
   * - slow limit (limits of 31 to 39 cycles)
     - 2,586.8
     - 2,555.8
   * - ``section_cycles``
     - 2,586.8
     - 2,555.8

The bench cannot set W, so the W = 8 column comes from a copy of the tree with the default
changed. The slow-limit figure at W = 8 is the period that ``runs/25_build_steps.sh`` prints for
the same sections, taken over the same intervals.

A section that the builder turns raw skips the encode and costs little. A section whose stream
overflows goes out raw after its encode. A section that goes out raw gives its literal half back
word by word as the formatter reads it, so the next section but one can land in that half while
the raw literals are still being sent. The input writes a word of that half only after the
formatter has read it, and under back-pressure on ``m_axis`` it stalls behind the formatter's
reads. Without this release an overflowing full section held its half through the output as
well, and such sections came every (2,048 + B + 2,080 + 1,050) / 2 cycles, about 3,000 in
simulation. With it they come like coded ones, every 2,582.0 cycles at W = 4 on the bench's
overflowing kind.

Section encoding
================

These rules are exact. The reference model and the RTL must agree with them byte for byte.
In this section R is the literal count of a section, count[s] the count of byte value s, and
m the number of distinct literals.

Coding choice
-------------

1. R = 0 gives a raw section (one header byte, 0x00).
2. m = 1 gives an RLE section (header and the literal byte).
3. R < 64 gives a raw section.
4. Otherwise the builder makes the code and checks a bound (the build-time choice):

   * B = sum of count[s] × len[s] over all s (the exact coded bits)
   * S_bound = floor((B + 32 + 7) / 8), a bound on the four streams with their end markers
   * T_bound = 1 + ceil(n / 2) if maxSym ≤ 128, else 128
   * C_bound = T_bound + 6 + S_bound
   * H_bound = 3 if max(R, C_bound) ≤ 1023, else 4
   * raw_size = Hraw(R) + R, where Hraw(R) is 1 for R ≤ 31, 2 for R ≤ 4,095 and 3 above

   Coding is kept if H_bound + C_bound + threshold < raw_size. Otherwise the section is sent
   raw and is not encoded.
5. After the encode the exact sizes are known. S_k is the size of stream k in bytes, T the
   size of the tree description, C = T + 6 + S_1 + S_2 + S_3 + S_4 and H = 3 if
   max(R, C) ≤ 1023, else 4. The section is sent raw if any stream overflowed (more than
   2,048 bytes), if no tree description exists, or if H + C + threshold ≥ raw_size.
   Otherwise it is sent compressed.

Sections under 64 literals are never coded because four streams need at least six literals
and coding so few never pays. The threshold (0 to 16,383 bytes) comes from the configuration.

Code lengths
------------

The leaves are the symbols with a count above zero, sorted ascending by (count, symbol). The
tree is built with two queues, the leaf queue in that order and the internal-node queue in
creation order. Each of the m − 1 merges takes the smaller front element twice, taking the
leaf first when weights are equal, and appends a node whose weight is the sum of the two. Only
the depth histogram nb[d] (leaves at depth d, root at depth 0) is kept.

Depths above 11 are limited by adjusting the histogram:

.. code-block:: text

   for i = maxDepth downto 12:
       while nb[i] > 0:
           j = i - 2
           while nb[j] == 0: j = j - 1
           nb[i]   = nb[i] - 2
           nb[i-1] = nb[i-1] + 1
           nb[j+1] = nb[j+1] + 2
           nb[j]   = nb[j] - 1

Lengths are then handed out by walking the sorted leaf list from its least frequent end: the
first nb[maxLen] leaves get the longest length maxLen, the next ones the next non-empty
length, and so on. This is done whether or not the limit step changed anything. maxLen is the
longest length used (1 to 11).

As an example of the limit step, counts that grow like the Fibonacci series over 14 symbols
give one leaf at each depth 1 to 12 and two at depth 13. The adjustment moves them to one
leaf at each depth 1 to 8, two at depth 10 and four at depth 11.

Canonical codes
---------------

The weight of a present symbol is w[s] = maxLen + 1 − len[s], and 0 for an absent one. Codes
follow the rule of the Zstandard Compression Format, section Huffman Tree Description
(Conversion from weights to Huffman prefix codes). With nl[l] symbols of length l,
start[maxLen] = 0 and start[l − 1] = (start[l] + nl[l]) >> 1 for l = maxLen down to 2.
Symbols of length l get the codes start[l], start[l] + 1 and so on, in increasing symbol
order.

Weights sent
------------

maxSym is the largest literal present, and n = maxSym weights are sent (those of symbols 0 to
maxSym − 1). The weight of maxSym is implied.

Tree description
----------------

The description is a headerByte followed by a payload, in one of two forms.

The direct form is possible if n ≤ 128. Its headerByte is 127 + n, followed by ceil(n / 2)
bytes. Payload byte i holds weight 2i in its high nibble and weight 2i + 1 in its low nibble,
and a final odd nibble is 0. Its size is Td = 1 + ceil(n / 2).

The FSE form is possible if n ≥ 2, the n sent weights hold at least two distinct values and
its FSE bytes F are at most 127. Its headerByte is F, followed by the F bytes, so its size is
Tf = 1 + F. The F bytes are the table description (NCount) and then the bitstream of the
weights, with accuracy log 6 (a 64-entry table) and two states.

If both forms are possible, the FSE form is used if Tf < Td (a tie gives the direct form). If
only one is possible, that one is used. If neither is possible the section has no description
and is sent raw. This happens only when n > 128 and either every sent weight has the same
value or F > 127.

Normalized counts. cnt[v] (v = 0 to 11) counts the n sent weights, zeros included.
norm[v] = 0 if cnt[v] = 0, else max(1, floor(cnt[v] × 64 / n)). The difference
64 − sum(norm) is added to norm[vmax], where vmax has the largest cnt (the lowest v on a
tie). norm[vmax] stays at least 1.

Table description. Bits are appended LSB first and bytes are little-endian, as in the
Zstandard Compression Format, section FSE Table Description.

.. code-block:: text

   put(1, 4 bits)                              accuracy log 6 - 5
   remaining = 65;  threshold = 64;  nbBits = 7
   v = 0;  previousZero = false
   while remaining > 1:
       if previousZero:
           start = v
           while norm[v] == 0: v = v + 1
           while v >= start + 3: put(3, 2 bits); start = start + 3
           put(v - start, 2 bits)
       limit = 2 * threshold - 1 - remaining
       remaining = remaining - norm[v]
       value = norm[v] + 1
       if value >= threshold: value = value + limit
       put(value, nbBits - 1 bits if value < limit else nbBits bits)
       previousZero = (value == 1)
       v = v + 1
       while remaining < threshold: nbBits = nbBits - 1; threshold = threshold / 2
   NCount bytes = ceil(bits put / 8)

Encoding table. The symbols are spread with step 43: the i-th occurrence in the list of
symbol v repeated norm[v] times (v ascending) goes to position (43 × i) & 63. With cumul[v]
the sum of norm below v, the state table is filled as stateTable[cumul[s]++] = 64 + u for
u = 0 to 63, where s is the symbol at position u. Each symbol with norm > 0 then gets, in
ascending order with total starting at 0:

* norm = 1: deltaNbBits = (6 << 16) − 64, deltaFindState = total − 1, total = total + 1
* norm ≥ 2: maxBitsOut = 6 − highbit(norm − 1), minStatePlus = norm << maxBitsOut,
  deltaNbBits = (maxBitsOut << 16) − minStatePlus, deltaFindState = total − norm,
  total = total + norm

Bitstream. The n weights w[0] to w[n − 1] are encoded from the end with two states:

.. code-block:: text

   init(s):   nbBitsOut = (deltaNbBits[s] + (1 << 15)) >> 16
              value = (nbBitsOut << 16) - deltaNbBits[s]
              state = stateTable[(value >> nbBitsOut) + deltaFindState[s]]
   encode(state, s):
              nbBitsOut = (state + deltaNbBits[s]) >> 16
              put(state, nbBitsOut bits)
              state = stateTable[(state >> nbBitsOut) + deltaFindState[s]]

   if n is odd:  state1 = init(w[n-1]); state2 = init(w[n-2])
                 state1 = encode(state1, w[n-3]); i = n - 3
   else:         state2 = init(w[n-1]); state1 = init(w[n-2]); i = n - 2
   while i > 0:  state2 = encode(state2, w[i-1])
                 state1 = encode(state1, w[i-2]); i = i - 2
   put(state2, 6 bits); put(state1, 6 bits); put(1, 1 bit)
   pad with zeros to a byte

F is the NCount bytes plus the bitstream bytes.

Streams
-------

With Q = (R + 3) >> 2, stream k (k = 0 to 3) holds the literals from k × Q up to
min((k + 1) × Q, R), exclusive. Each stream is encoded from its last literal to its first. The
code of each literal is appended LSB first (a code of length l takes the next l bits and holds
its value as an integer), then one 1 bit as end marker, then zeros to the byte boundary. Byte
j of a stream is bits 8j to 8j + 7, so S_k = ceil((bits_k + 1) / 8). A stream of more than
2,048 bytes overflows its region.

Headers
-------

The header is the Literals_Section_Header of the Zstandard Compression Format, little-endian.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Type
     - Size
     - Header value
   * - raw (0) or RLE (1)
     - R ≤ 31
     - 1 byte, (R << 3) | type
   * - raw or RLE
     - R ≤ 4,095
     - 2 bytes, (R << 4) | (1 << 2) | type
   * - raw or RLE
     - R > 4,095
     - 3 bytes, (R << 4) | (3 << 2) | type
   * - compressed (2), four streams
     - H = 3
     - (C << 14) | (R << 4) | (1 << 2) | 2
   * - compressed, four streams
     - H = 4
     - (C << 18) | (R << 4) | (2 << 2) | 2

A raw section follows its header with the R literals, and an RLE section with the one literal
byte. A compressed section follows it with the tree description, the jump table (S_1, S_2 and
S_3 as 16-bit little-endian values) and streams 1 to 4 back to back.

Worked example
--------------

Take a section of 64 literals made of four copies of the 16 bytes
``00 01 00 02 00 01 03 00 02 01 00 04 00 01 02 03``. The counts are 24, 16, 12, 8 and 4 for
the symbols 0 to 4, so R = 64 and m = 5.

The sorted leaves are (4, 4), (8, 3), (12, 2), (16, 1) and (24, 0). The first merge makes a
node of 12 from symbols 4 and 3. The second takes leaf 2 before that node because their weights
are equal, making 24. The third takes leaves 1 and 0, again the leaf first on the tie at 24,
making 40, and the last merge makes the root. This gives nb[2] = 3 and nb[3] = 2, so symbols
4 and 3 get length 3 and symbols 2, 1 and 0 get length 2, with maxLen = 3.

.. list-table::
   :header-rows: 1

   * - Symbol
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Length
     - 2
     - 2
     - 2
     - 3
     - 3
   * - Weight
     - 2
     - 2
     - 2
     - 1
     - 1
   * - Code
     - 01
     - 10
     - 11
     - 000
     - 001

Here start[3] = 0, start[2] = (0 + 2) >> 1 = 1 and start[1] = 2. B = 140, so S_bound = 22,
T_bound = 3, C_bound = 31 and H_bound = 3. The raw size is 66 bytes, so coding is kept at
build time for any threshold below 32.

maxSym = 4, so n = 4 and the sent weights are 2, 2, 2, 1. The direct form is 83 22 21
(Td = 3). For the FSE form, norm[1] = 16 and norm[2] = 48. The NCount is 11 10 FD. The states
start at 64 for w[3] and 70 for w[2], both encodes emit no bits, and the flush writes 27 and
33 in six bits each and the end mark, giving 5B 18. So F = 5 and Tf = 6, and the direct form
is used.

Q = 16, so every stream holds one copy of the pattern. Coded from its last literal, the
stream has 35 bits of codes and the end marker, giving the five bytes D8 92 07 3B 0B. C is
3 + 6 + 4 × 5 = 29 and H = 3, so the header value is (29 << 14) | (64 << 4) | 6. The packet
is 32 bytes against 66 raw:

.. code-block:: text

   06 44 07  83 22 21  05 00 05 00 05 00
   D8 92 07 3B 0B  D8 92 07 3B 0B  D8 92 07 3B 0B  D8 92 07 3B 0B

A threshold of 32 or 33 would turn this section raw at build time, since 34 + 32 is not
below 66.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 44

   * - Instance
     - Macro (size in um)
     - Copies
     - Address map
   * - ``u_lit_buf0``, ``u_lit_buf1``
     - ``fakeram7_256x256`` (33.25 × 84.0)
     - 2
     - section byte b goes to buffer b[12] at address {half, b[11:5]}, in bits
       [8 × b[4:0] + 7 -: 8]
   * - ``u_str_buf0``, ``u_str_buf1``
     - ``fakeram7_256x256`` (33.25 × 84.0)
     - 2
     - stream k goes to buffer k >> 1 at address {half, k[0], word[5:0]}. Stream byte j is
       in word j >> 5, bits [8 × (j & 31) + 7 -: 8]
   * - ``u_hist0`` to ``u_hist3``
     - ``fakeregfile_64x64`` (8.36 × 28.0)
     - 4
     - word i holds the 16-bit counts of symbols 4i to 4i + 3, symbol 4i in bits 15:0
   * - ``u_code_table0`` to ``u_code_table3``
     - ``fakeram7_256x32`` (8.36 × 42.0)
     - 4
     - word j (0 to 127) holds {entry(2j + 1), entry(2j)}, with entry =
       {1'b0, len[3:0], code[10:0]}. Words 128 to 255 are unused
   * - ``u_workspace``
     - ``fakeram7_64x256`` (33.25 × 46.8)
     - 1
     - eight 32-bit (count, symbol) entries per word, two banks of 32 words for the merge
       passes; the rest of the layout is the builder's own

Each full section uses two quarters of each literal buffer. For shorter sections a quarter
can lie in either buffer or span both (at R = 6,000 quarter 3 starts in ``lit_buf0`` and ends
in ``lit_buf1``), so the fetch unit serves every lane from both buffers. Each stream has 64
words (2 KiB) in its half.

The SRAMs are single-port. On a clock edge with ``ce_in``, a write replaces the whole word and
a read returns the word in the next cycle only. The regfiles have one read and one write port,
both on ``clk``, and a read of the address written in the same cycle returns the old word.
Nothing in the design relies on read-during-write. The macro area is 15,068 um². No SRAM has
a reset, so the histograms are cleared after reset and after every BIST run before
``s_axis_tready`` rises.

The fakeram Liberty files are typical-only (clock to output 218 ps, setup and hold 50 ps), so
sign-off derates them by 10%, and every figure that rests on them is an estimate. The kit has
no usable simulation model of ``fakeram7_64x256`` and ``fakeregfile_64x64``, and its models of
the other two OR a write into the old word, so the project keeps its own models of all four
macros. Each model can hold bit 0 of word 0 at 1 from a given simulation time (a plusarg per
macro type), so that a bench run can make BIST fail on every memory.

Clocks
======

``clk`` and ``scan_clk`` enter at the southwest corner and meet in ``hle_clock_mux``, which
selects ``scan_clk`` when ``test_mode`` is 1. A trunk carries the mux output to the centre of
the core, and a balanced tree spreads from there. The mux, the trunk, the tree buffers and the
clock gates are SLVT cells.

Every register and every SRAM clock pin sees at most one ICG level, and every gate takes its
clock from a branch of the tree. Each gate is the kit's latch-based ICG with its test
enable on ``scan_en``, so that scan shift clocks every flop and every macro whatever the
enables. Three kinds of gate are used.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Gate
     - Where
     - Enable
   * - unit and bank gates
     - ``hle_clock_gate`` in the RTL, for banks of 16 or more flops that are idle most of the
       time (description registers, collect and sort registers, lane accumulators, input slots)
     - the bank's load enable, with the unit's idle condition folded in
   * - SRAM gates
     - ``hle_clock_gate`` in each SRAM wrapper: ``u_macro_gate`` in ``hle_sram_*``,
       ``u_read_gate`` and ``u_write_gate`` in ``hle_regfile_64x64``
     - the macro's chip enable after the BIST multiplexer (``macro_ce``,
       ``macro_read_enable``, ``macro_write_enable``), so that a BIST access clocks the macro
       as a functional one does
   * - register gates
     - added in synthesis by ``flow/synth.tcl`` (Yosys ``clockgate``) before flop mapping
     - the load enable shared by three or more flops

The synthesis gates cover the register banks that the RTL leaves on the free clock. A flop
behind a gate of the RTL keeps its own enable as a multiplexer, so that gates never stack. A
synchronous reset that overrides an enable is folded into the gate's enable (enable or reset),
since a gated flop sees no edge while its gate is closed. Pipeline registers load only in the
cycle that brings them a value that is read later (a histogram lane stage on its valid bit, a
history word only when a later symbol forwards from it, the merge halves after
``finish_next``), so that their gates stay closed while work waits. The registers left ungated
are those with no enable to gate: stages that load on every cycle (the encode lanes'
accumulators, the merge's copies of the finish flag, the collars' request registers) and
enable groups of one or two flops.

The synthesis of ``de5b451`` (``make synth``, counted in ``1_2_yosys.v``) gives the figures
below. Every gate takes ``core_clk`` at CLK and ``scan_en`` at SE.

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - ICGs: bank gates of the RTL, SRAM gates, register gates
     - 354: 55, 17, 282
   * - flops behind an ICG
     - 12,379 of 13,126 (94.3%)
   * - SRAM clock pins behind an ICG
     - 17 of 17
   * - sinks behind two ICGs
     - none

An SRAM gate latches its enable while the clock is low, so the chip enable must settle before
the rising edge at the gate's CLK pin, less the ICG's setup time. The enable path starts at the
unit's request registers (or the collar's ``test_select``, ``test_read`` and ``test_write``),
passes the BIST multiplexer and ends at ``ENA``. The macro's ``ce_in`` stays connected too. The
macro holds its read data while its clock is stopped, and so do the project's models. The
clock tree stage leaves each SRAM clock pin alone on its gate's output, so that the gating
holds once the tree is built.

Budgets
-------

The 350 ps limit is split along the path from the pin to a register:

.. list-table::
   :header-rows: 1

   * - Segment
     - Cells
     - Budget (ps)
   * - trunk, pin to core centre
     - mux (AO22x2), three BUFx24
     - 100
   * - tree, centre to register
     - four or five BUFx12f (leaf included), or three and a clock gate
     - 200
   * - margin
     -
     - 50
   * - skew over all sinks, SRAM clock pins included
     -
     - 80

A buffer stage costs about 25 to 30 ps at SS, and a clock gate about 45 ps, so the budgets
are met by counting stages and keeping long wires out of them.

Trunk
-----

The mux sits beside the clock pins. A BUFx24 right after it, a second one halfway and a third
at the core centre carry the clock there, and the third drives the first branching level of
the tree itself. The two long trunk wires have a rule of their own (``clock_trunk``), which
keeps the minimum width of 32 nm on M6 and M7 and doubles the spacing to 64 nm. Double width
would halve the resistance, but the kit's width table for these layers allows only 32, 160,
288 nm and on, and M6.W.3 and M7.W.3 reject 64 nm as an even multiple of the minimum (run 13,
design review T-3). Each trunk wire of about 96 um then has about 1.1 kohm. Run 17's trunk
already had this width, since its engineering change narrowed the rule and routed the trunk
again, and took 134.4 ps at SS extracted. Run 19's tree stage built the rule at this
width itself and its trunk took 135.1 ps. The tree builder's
repair of long clock nets is turned off, since it would put a weaker buffer into it. In run 07
it did, about every 60 um, and the trunk took 125 ps extracted. A third BUFx24 halfway (run
09) cost about 7 ps more than the wire it split, since each stage takes about 30 ps at SS. On
the gated netlist's placement the wire is 193 um long, and the halfway buffer takes 3 ps off at
M5 and 27 ps under the platform's clock wire estimate (run 09, attempt 3), so it is kept.

Tree
----

The tree builder (``clock_tree_synthesis``) builds an H-tree from the root with BUFx16f, the
one buffer it is given. It puts the ungated registers on one tree, in leaf clusters of at
most 30 flops within 30 um, and the clock gates on a second tree, clustered as macros in
groups of at most 14. With eight, the 600 gates of the gated netlist took three branching
levels against the registers' two. Leaf clusters of 60 flops within 50 um gave 14 leaf nets
over 52 ps of clock slew at TT once routed and extracted (run 13, worst 112.0 ps), which the
engineering change then had to split. The builder starts each tree with a root buffer of its
own on the root net, right beside the trunk's last BUFx24, so ``flow/cts_post.tcl`` takes
those root buffers out again. The trunk buffer then drives the
first branching level of both trees, and every sink has one stage fewer.

The same script then turns every builder buffer into a BUFx12f, which cut the clock cells'
power at SS by 4.6% for 1.5 ps of insertion delay (run 18, placement parasitics, every gate
open). It also moves each register that the builder left on a branch net (a net that drives
buffers) to its nearest leaf. With the smaller clusters one register sat on a branch buffer's
long wire, at 70.6 ps of clock slew at TT (run 18, placement parasitics).

Each register-bank gate is copied once the registers behind it are split into clusters of
at most 32 flops within 24 um. Every copy keeps the gate's enable and test enable, sits at
the centre of its cluster and drives it directly (ICGx2 up to 12 flops, ICGx4 up to 24 and
ICGx5 above), so a gated register has a clock gate where an ungated one has its leaf buffer.
An ICGx4 on 28 to 32 flops was too weak, and 21 such copies were over 52 ps at TT once routed
(run 13, extracted). A gate's output is therefore not handed to the tree builder
(``-clk_nets`` names only the root net), and a copy is itself the last level of the tree. The 292 register-bank gates of the gated netlist become
583.

After the tree is built, ``flow/cts_post.tcl`` shortens the nets above the leaves. The
builder's second level drives 6 to 17 leaf buffers over 60 to 120 um, and the far loads of
such a net lie up to 2 kohm from its driver once routed. A net above the leaves whose worst
load reads more than 80 ps of slew at SS on placement parasitics is cut in two along the
longer side of its loads' box, and each half gets its own copy of the driver at its centre,
fed from the same net, so no level is added. The driver above a split net becomes a BUFx16f
from three tree buffers and a BUFx24 from five.

The script then evens out the branches. A branch is a leaf buffer or a gate with the flops
it drives. A branch whose latest flop is more than 25 ps after the median of all clock pins
gets the next size up in its own threshold voltage (BUFx12f, BUFx16f and BUFx24, or ICGx2
to ICGx5), and one that is more than 25 ps early gets a BUFx2 in front of it. A delay
buffer's small input lightens the net it hangs on, so a branch left alone on that net comes
earlier: the balance is timed again and repeated, up to three passes, and a branch still
early gets another BUFx2.

Every clock gate is treated alike, whatever it gates. A gate whose output reaches a macro
clock pin through buffers is a macro gate: it is not copied, it is sized to ICGx4 and it
stays on the gates' tree, where it takes the place of a leaf buffer for its macro. Every
other gate is a register-bank gate and is copied by cluster as above. The gated netlist has
17 macro gates (run 09, attempt 3).

Port registers
--------------

The port registers of an interface hang on one branch, so that their clock arrivals stay
within 30 ps of the mean (sign-off's ``clocks`` check). On either side, the port registers
behind a gate stay on it, and their gates (the input and output slots' copies) move onto the
net that fed most of them. The ungated port registers within two cell levels of the
``s_axis_*`` ports are split by place into groups of at most 26 within 30 um, each on a
BUFx24 of its own (nets ``clock_port_input``, ``clock_port_input_1`` and so on), all fed from
the net above the leaf nearest their centre, as that net was before the balance step put any
delay buffer in. One BUFx24 for all 78 of them gave 69.5 ps
of clock slew at TT in run 09. Those of the ``m_axis_*`` side go onto a BUFx24 of their own
(net ``clock_port_output``). A register that reaches a gate through buffers counts as gated,
since moving a gated register onto a buffer would drop its enable.

SRAM clocks
-----------

Every SRAM clock pin sits alone on its own gate's output, the regfiles' ``wclk`` and
``rclk`` each on their own gate, and the gate is a sink of the tree like a register-bank
gate. A gate drives its pin directly, so a macro gate is recognized by a macro clock pin on
its output net, directly or through buffers. The clock tree stage leaves these nets as they
are and adds no buffer after a macro gate.

The tree builder puts macros on a tree of their own, clocked well ahead of the registers. A
pin that hangs directly on the clock (none in the current netlist) is therefore taken off
before the tree is built and afterwards gets a BUFx24 of its own, driven from the net that
feeds the nearest leaf buffer, with the four flops of that leaf nearest the pin. Such a macro
is then clocked at the same level as the registers around it, and a clock pin (25 fF, as much
as 50 flops) never loads a leaf of its own.

The plan holds each SRAM clock pin within 20 ps of the registers that drive its macro's
inputs. A gate that the builder left at a leaf of the gates' tree brings its pin 21 to 59 ps
after all of them, since the gate and its 25 fF pin add about 50 ps after a leaf that comes
as late as the register leaves. Each macro gate stays where the tree builder put it. Moving
it after the tree is balanced to the clock net that centres its SRAM pins on its drivers'
arrivals did not hold the 20 ps once extracted: directly, 65.0 ps at SS (run 24); through a
feed buffer, 55.2 ps at SS with 82.1 ps of skew against 80 (runs 25 and 26), and 0.145 mW
more standard-cell power after the tree stage on run 25's placement (estimate). Without the
step, run 28 reads 63.2 ps at SS. A macro's drivers lie 60 to 100 um apart and spread over
24 to 47 ps of arrival, so the offset stays open in ``signoff/pending``.

Hold at an SRAM input (55 ps derated, plus 10 ps uncertainty) is met with delay cells in the
channel along the pin edge. The HB delay cells are removed from the platform's dont-use list
for this.

Scan chains along the tree
--------------------------

Hold on a scan link depends on the skew between its two flops, so a chain stitched by
location alone needs delay cells on most of its links. The chains are therefore stitched
again once the tree is built (``flow/scan_restitch.tcl``, ahead of timing repair), from whole
clock groups. A group is the set of scan flops on one leaf net or one gate. The 16 stripes,
the pin order, the lengths (within one flop) and the north and south runs of the first
stitch are kept, and inside a group the chain goes to the nearest flop next. Each chain
starts in the group of its stripe whose clock is nearest the port registers' mean, since its
first flop is also timed from ``scan_in``. In run 09 the links between groups fell from 5,609
to 386 of 12,951.

Results
-------

After the tree of run 09 (placement parasitics, at SS), insertion delay was 371.4 ps in
``func`` and ``bist`` and 388.6 ps in ``shift``. With the builder's root buffers taken out and
a two-buffer trunk (run 09, attempt 2, on the same placed database, before timing repair) it
is 349.4 ps in ``func`` and ``bist`` and 366.6 ps in ``shift``. The trunk takes 137.4 ps and
the tree 212 ps. Skew is 61.1 ps, an SRAM clock pin lies within 4.9 ps of its leaf's
registers, and the 229 port registers lie within 13.5 ps of their mean. ``shift`` is still
17 ps later than ``func``, since ``scan_clk`` enters the mux at its other input. The largest
item left is the wire from the lowest H-tree level to the cluster buffers, about 44 ps.

On the gated netlist (run 09, attempt 3, the placed database of an integrated run at
``6cfcb63``, placement parasitics, after the stage's repair), insertion delay is 353.1 ps in
``func`` and ``bist`` and 351.5 ps in ``shift`` at SS, against 372.1 and 370.4 ps for the same
placement with the attempt 1 scripts, and 258.8 ps at FF. Skew is 56.7 ps at SS, and the 230
port registers lie within 24.3 ps of their mean. The latest sink is an SRAM clock pin, and
gated registers end 0.5 ps before it. The tree below the trunk takes 196.5 ps and meets its
budget, but the trunk takes 156.6 ps against 100, because the clock pins enter 193 um from
the flops' centre. Setup after the stage's repair is +2.7 ps in the flow's session, and the
repair added 7,058 hold buffers. With the halfway trunk buffer back (before repair), insertion
delay is 349.9 ps in ``func`` and ``bist`` and 348.2 ps in ``shift`` at SS, and the trunk
takes 154.8 ps.

The present tree stage (smaller leaves, ICGx5 copies, no register on a branch net, BUFx12f)
was run alone on run 17's placed database in run 18 and compared with run 17's own tree on
the same placement. Both are read with placement parasitics after the stage's repair, so
the table is an estimate. On run 17's tree this estimate read at most 53.9 ps of clock slew
at TT, where the change of run 17 found 35 nets over 52 ps on the routed wires, so it reads
routed slew low.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (placement parasitics)
     - Run 17's tree
     - Run 18, present stage
   * - insertion delay at SS, ``func`` / ``shift`` (ps)
     - 353.0 / 351.3
     - 352.9 / 351.1
   * - skew at SS / FF (ps)
     - 62.0 / 51.7
     - 56.5 / 48.1
   * - clock nets over 52 ps at TT (worst pin, ps)
     - 3 (53.9)
     - none (51.3)
   * - hold delay cells
     - 6,793
     - 7,081
   * - clock cells at SS, every gate open (mW)
     - 3.32
     - 3.45

Run 17's insertion delay at sign-off was 332.4 ps, 20.6 ps under this estimate of its tree.

Run 19 is the first full run with the present stage. Its routed tree still had 8 clock nets
over 52 ps at TT, which the engineering change split (see the clock split under Floorplan),
against 35 in run 17. After the change, sign-off read at most 51.7 ps of clock slew at TT and
a mean clock arrival of 283.3 ps at SS in ``func`` (run 17: 51.9 and 276.5 ps). The own clock
tree check read an insertion delay of 335.6 ps and a skew of 76.7 ps at SS (run 17: 332.4 and
75.3 ps), so the lower skew of run 18's estimate did not carry over to the routed tree. The
port registers of ``func`` lay within 41.8 ps of their mean at SS, against 22.6 ps in run 17
(sign-off's port skew). The farthest is the ``m_axis_tvalid`` flop, 41.8 ps before the mean.

The stage now ends its port work by timing each clock driver of a port register (the port
branch buffer, a leaf or a gate) that lies more than 15 ps from the mean register arrival,
and gives it its own cell in SLVT or LVT, with no delay or a BUFx2 in front, whichever
brings its port registers nearest the mean. In run 20 the port registers of ``func`` and
``bist`` lay within 28.7, 24.4 and 23.1 ps of their mean at SS, TT and FF (sign-off of a
copy of the final database with three delay buffers renamed, ``runs/20_port_drivers.rst``).
Run 21, release 1.1 from a clean checkout with the buffers named apart from their nets, gave
the same figures; the earliest register is ``u_formatter.busy``, 28.7 ps before the mean at
SS, on a leaf that lay inside the 15 ps window on placement parasitics. The own clock tree
check read an insertion delay of 330.7 ps and a skew of 66.9 ps at SS in that run
(``runs/21_release.rst``).

Reset
=====

``rst_n`` clears the two flops of ``hle_reset_sync`` asynchronously, and the first flop's D
input is tied to 1. The synchronizer output goes to every unit as ``rst_n`` and clears the
``s_axis_tready`` flop in ``hle_input`` and the ``m_axis_tvalid`` flop in ``hle_formatter``
asynchronously, so no port handshakes while ``rst_n`` is low. Release is synchronous to
``clk``, at the second edge after the pin rises. Every other register has a synchronous reset
or none, because the ASAP7 scan flop has no asynchronous reset. Only the synchronizer sees the
raw reset, and these few flops stay off the scan chains.

A reset drops every section in flight, including a packet partly taken on the input and a
packet partly sent on the output. The packet partly sent ends without ``tlast``. After release
the configuration is back to its reset values, and ``s_axis_tready`` rises at the 70th ``clk``
edge after the release (the 64-cycle histogram clear and the handshake around it).
``bist_done`` and ``bist_fail`` clear at the first ``clk`` edge after ``rst_n`` falls.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 10 20 30 40

   * - Mode
     - Clock
     - Case analysis
     - What is timed
   * - ``func``
     - ``clk``, 1.0 GHz
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST select = 0
     - functional paths and the AXI ports
   * - ``shift``
     - ``scan_clk``, 100 MHz
     - ``test_mode`` = 1 (``scan_en`` left free)
     - shift and capture. Every port has a delay on ``scan_clk``, 40% of the period for the
       test pins
   * - ``bist``
     - ``clk``, 1.0 GHz
     - ``test_mode`` = 0, ``scan_en`` = 0
     - everything in ``func``, plus the BIST select register, its switch into and out of
       BIST, both mux inputs of every SRAM, and ``bist_done`` and ``bist_fail``

The BIST select is left free in ``bist`` so that the switch across all 13 macros at 1 GHz is
timed in one mode at least.

The flow repairs timing in one session, so its own constraints (``flow/fecamp_hle.sdc``) hold
the three modes at once. They start from ``bist``, leave ``test_mode`` and ``scan_en`` free
so that both clocks reach every register through the clock multiplexer, and add the shift
mode's ``scan_clk`` with its port delays. The two clocks are logically exclusive. Repair then
sees the hold paths of every mode, including ``scan_en`` into the SE pins and the scan inputs
on ``scan_clk``. Sign-off times each mode with its own SDC.

``test_mode`` drives the clock multiplexer and the 16 scan output gates. The flow's port
buffering skips an input under case analysis, and no repair buffers a net that a port
drives, so the flow puts a BUFx12f beside the pin right after the chains are stitched. The
repairs from placement on can then size it and split its net.

A BIST run is started by a configuration packet. It waits until every earlier section has been
sent, stalls the input, and tests all 13 SRAMs at speed with March C- and a final element that
writes zeros: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0, w0). Addresses
beyond a memory's depth are skipped by its collar. Each collar keeps a sticky fail flag, and the
flags and both pins are cleared when the BIST start packet is accepted. The run ends with one
status packet and sets ``bist_done`` and ``bist_fail``. The histograms are cleared again after
the run, before the input is taken up.

Scan
====

Full scan uses 16 chains that differ by at most one flop, stitched by location after global
placement. Only the reset synchronizer and the two asynchronously cleared port flops stay
off. The ASAP7 scan flop has only a QN output, so the chains invert and the flush test allows
for that. No chain ends on a synchronizer's first stage. In the RTL ``scan_out`` is tied to 0
and the chains exist only in the netlist.

The flow stitches the chains after global placement. The scan flops are cut into 16 vertical
stripes of equal count, one chain each, handed to the chains in the order of their pins on the
south edge. A chain runs north through the west half of its stripe and back south through the
east half, so both of its ends lie near its pins. Each ``scan_in`` pin drives its chain
through a buffer, and each ``scan_out`` pin is driven through a buffer by an AND of the last
flop's QN and ``test_mode``, so that outside test the output stays at 0 as in the RTL. In
``func`` and ``bist`` the scan pins get the status pins' 500 ps budget, so that every endpoint
is constrained.

Floorplan
=========

Data flows west to east. The two literal buffers stand on the west edge with their pins
facing east, the stream buffers on the east edge with their pins facing west, and the builder
with its workspace sits in the centre because it reads all four histograms and writes all four
code tables.

.. code-block:: text

    y=184 +-----------+---------------------------------------+-----------+
          | lit_buf1  | fetch | lanes 2, 3: CT2 CT3 .. pack   | str_buf1  |
          | R180      |       | H2 H3   workspace   formatter | MX        |
     in ->|-----------| input |         + builder             |-----------|-> out
          | lit_buf0  |       | H0 H1   (centre)              | str_buf0  |
          | MY        | fetch | lanes 0, 1: CT0 CT1 .. pack   | R0        |
      y=0 +-----------+---------------------------------------+-----------+
          clk, scan_clk (SW corner)   rst_n, test pins (south edge)

The core height is set by the two literal buffers and the 16 um gap between them, 2 × 84.0 +
16 = 184 um. The width comes from a starting utilization of 53% over the synthesized cells
plus the 15,068 um² of macros:

   width = (15,068 + A_cells) / (0.53 × 184)

For 5,400 to 6,000 um² of cells this is 210 to 216 um, an aspect ratio of at most 1.18, within
the specification's 1.3. Where the cells need more area than 1.3 times 184 um of width allows,
the height grows instead, row by row, until the width is at most 1.3 times the height. The
literal buffers then stay flush with the south and north edges and the gap between them
widens. Each flop is counted at the size of its scan version, which replaces it right after
the floorplan step. Macros sit flush with the core edges so that no short row forms beside
them.

The outline is fixed from the synthesis of the frozen RTL (see RTL freeze below):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - synthesized cells, scan flops counted
     - 11,088.5 um²
   * - macros
     - 15,068.9 um²
   * - core area at 53%
     - (11,088.5 + 15,068.9) / 0.53 = 49,353 um²
   * - least height for an aspect of 1.3
     - sqrt(49,353 / 1.3) = 194.8 um, so 722 rows of 0.270 um = 194.940 um
   * - width
     - 49,353 / 194.940 = 253.17 um, so 4,689 sites of 0.054 um = 253.206 um
   * - aspect
     - 253.206 / 194.940 = 1.299
   * - die
     - 257.526 × 199.260 um (2.16 um margin on each side)

The floorplan script sets this outline and reports the utilization of the netlist at hand.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Macro
     - Orientation
     - Place
   * - ``lit_buf0``
     - MY
     - west edge, south half, pins east
   * - ``lit_buf1``
     - R180
     - west edge, north half, pins east, control pins toward the gap
   * - ``str_buf0``
     - R0
     - east edge, south half, pins west
   * - ``str_buf1``
     - MX
     - east edge, north half, pins west, control pins toward the gap

The histogram regfiles sit west of centre (H0 and H1 south, H2 and H3 north) and the
workspace in the centre. Each code table sits near mid-width in the half of its lane, on the
side toward the builder (CT0 and CT1 south, CT2 and CT3 north).

``hle_input``, ``hle_literal_fetch`` and the input pins use the gap between the literal
buffers and the strip along their pin edges, so the 256-bit read buses stay local and only
bytes travel east. Lanes 0 and 1 fill the south half toward ``str_buf0``, lanes 2 and 3 the
north half toward ``str_buf1``. ``hle_formatter`` and the output pins sit in the gap between
the stream buffers. Each macro keeps a channel of at least 8 um along its pin edge and a 2 um
halo elsewhere. The macros block M1 to M4 only, so M5 to M7 route over them.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``s_axis_*`` (the splitter abuts)
   * - east
     - ``m_axis_*`` (the assembler is a channel away)
   * - south
     - ``rst_n`` (next to the clocks), ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``bist_done``, ``bist_fail``
   * - southwest corner
     - ``clk``, ``scan_clk``, where the engine's clock spine ends

Signals use M2 to M7 (M1 holds the cells' pins and rails), and M8 and M9 carry power only.
Clock nets above the leaves use M6 and M7. Global routing keeps less capacity on M2 (0.50
adjustment) and M3 (0.35) and more on M5 to M7 (0.15) than the platform's 0.25 on every
layer, which moved 28% of the M2 demand and 15% of the M3 demand up on the placed and
clocked database of run 06 with no overflow. The placer keeps the platform's values. At
global routing the flow repairs setup, capped at 300 iterations, and then hold, with
global-route parasitics. On run 12's database the setup repair took 6 minutes from -86.6 ps
to +0.07 ps.
Detailed routing stops after 20 passes, so that a route that cannot mend its last violations
still reaches a GDS and sign-off, which then reports them.

An engineering change runs on the routed database before the final report and GDS
(``make eco``, part of ``make finish``), in three rounds. Each round reads the routed database
and its extracted parasitics, reads the flow's constraints, and repairs slew, capacitance and
fanout (10% inside the limits, ``SLEW_MARGIN`` 10), then setup (bounded at 150 iterations)
and hold with a 10 ps margin, at both corners. Changed nets are estimated from their
placement while the others keep their extracted parasitics. New and resized cells are
legalised with every other cell held in place. Only the touched nets lose their wires and are
routed again, globally and then in detail with the flow's settings. The detailed router keeps
every other wire, but its passes still visit the whole die (about 35 minutes at 14 threads),
so a round skips routing when its repair changed nothing. Round 1 also runs the clock split
and the trunk rule below, which stay as guards. Round 2 repairs what round 1's routed and
extracted wires show, so that only the few cells that it adds itself are estimated. Two last
sessions work on round 2's extracted wires. The first swaps thresholds to mend setup, and
the second raises thresholds off the critical paths to recover leakage. Round 3 then runs
on the recovered database with round 2's extracted wires (the swaps change no wire): it
splits each data net of more than 50 loads that still breaks the slew limit at any corner
into groups of at most 50, each on a BUFx16f at its centre, repairs and routes. The sessions
before it repair slew on the same wires but can only size a driver, and in run 28 a BUFx24
with 85 loads over 37 x 29 um read 332 ps at FF at sign-off against 320 while SS and TT
passed. A last session (``flow/eco_slew_vt.tcl``) reads round 3's extracted wires and gives
the driver of any net still over the slew limit its twin of the next lower threshold, which
keeps every wire as routed; it stops if a violation is left or if a swap takes hold or setup
below zero. It writes the ``eco`` variant's database, from which the final report, the GDS
and sign-off are taken. In run 28 it swapped one hold cell that round 3 had placed 58 um from
its loads (327 ps at SS in RVT, 265 ps in LVT).
``make eco ECO_REPAIR=0`` takes the routed database through the stage without repair, for
figures before any change.

Extraction runs only in sessions that write a SPEF and no database (``flow/eco_extract.tcl``),
because it reorders the wires of the database it works on and drops the detailed router's
min-area patches. Run 14 extracted in its routing session and then wrote the database, whose
layout lost its patches and failed routing, DRC and LVS at sign-off (design review T-7).

The nets that the clock split and the trunk rule rewire are left out of the copy of the
extracted parasitics that round 1 reads over its estimate (``flow/eco_spef_filter.py``), so
that they keep their placement estimate like the nets that the repair changes. Read with the
rest, they kept the parasitics of their old pins. Even so, in run 14 (one round) the parent
clock nets of the split drivers and the scan-enable nets of the copied gates came out slower
once routed than estimated: hold at -12.6 ps at SS on ``scan_in[6]`` and 325.5 ps of slew on
six scan-enable pins. On run 14's result, a round 2 found one slew miss and 60 hold misses
and mended them with 52 cells.

Four steps of the change act on what only the routed database shows. The first two answered
misses of run 13. The tree stage now carries both fixes itself (see Clocks), so these two
steps remain as guards and are meant to find nothing to do. In run 19, the first full run
with that tree stage, the trunk step found nothing, but the clock split still acted on 8 nets.

- Clock slew at TT. The flow's sessions load the slow and fast corners only, so a session of
  its own (``flow/eco_clock_slew.tcl``) reads the routed database at the typical corner with
  its extracted wires and lists every clock net whose worst sink slew is over 52 ps, 8 ps
  inside the specification's 60 ps. The change splits each listed net ahead of its repair: a
  copy of the driver (leaf buffer or register-bank gate, same cell, same inputs) takes the
  half of the sinks beyond the median of the longer side of their bounding box, and each
  driver moves to the centre of its half. On run 13's routed database this listed 35 nets: 14
  BUFx16f leaf nets, most of 60 registers (the worst 112.0 ps over 20 x 28 um), and 21 ICGx4
  nets of 28 to 32 registers. Run 17's change split 35 nets as well. The tree stage's leaves
  of 30 registers and its ICGx5 copies read no clock net over 52 ps on run 17's placement (run
  18, placement parasitics, worst 51.3 ps), but that estimate reads routed slew low. In run
  19, with that tree stage, round 1 listed 8 of 915 clock nets over 52 ps at TT. The worst, at
  90.3 ps, was ``clknet_leaf_13_core_clk``, a BUFx12f leaf of the gates' tree that drives 14
  clock gates and one inverter over 22 x 30 um. The other seven were ICGx5 gate copies of 29
  to 32 registers at 52.5 to 58.8 ps, just over the line. After the change, sign-off read at
  most 51.7 ps of clock slew at TT (run 19).
- Trunk rule. The kit's width table for M6 and M7 allows 32, 160, 288, 416 and 544 nm, and
  the deck rejects a width that is an even multiple of 32 nm (M6.W.3, M7.W.3). Up to run 17
  the tree stage gave the trunk 64 nm, which broke M6.W.3 at the halfway trunk buffer's
  output in run 13. Where the rule is wider than a layer's minimum, the change sets it to
  32 nm, keeps its 64 nm spacing, and routes the trunk nets again. The tree stage now builds
  the rule at 32 nm, so the step is meant to find nothing to narrow, and in run 19 it found 0
  trunk nets to route again.
- Setup on extracted wires. The first of the two last sessions repairs setup on round 2's
  extracted wires by threshold swaps alone (``repair_timing -sequence vt_swap``, 3 ps
  margin). A swapped cell keeps its outline and every pin shape, so no wire changes and the
  extraction stays valid; a swap to another drive strength, whose pins differ, is taken back
  (the repair chose AO32x1 to AO32x2 once). The wires are detached around the swap, since a swap
  with them in place stopped the session in the global router; on run 13's final database
  the DEF written after detaching, swapping and attaching equals the one before, apart from
  the swapped masters. In run 14 it took setup from -11.5 to +11.5 ps with 31 cells, and
  sign-off's setup passed in every mode and corner.
- Leakage recovery. The last session (``flow/eco_power.tcl``) raises the threshold of every
  cell whose worst setup slack is at least 10 ps, SLVT to LVT and then LVT to RVT. Clock
  tree cells, clock gates, flops and cells marked don't touch stay as built. A swap on a
  path that then ends below 10 ps of setup or 3 ps of hold, or at a slew or capacitance
  violation, is taken back, in rounds until none is left. The three thresholds share every
  outline and pin shape, so the wires stay as routed, and the session stops if a kept swap
  changes a footprint.

RVT is placed by the leakage recovery alone. Synthesis, placement, the tree and every repair
read LVT and SLVT, and only the recovery, the final report and GDS, the views and the check
sessions read RVT as well. On run 17's final database the recovery gave the figures below
(run 18), and run 19 ran it as part of its own change. Swaps and slacks are the change
session's (flow constraints, round 2's extracted wires). Power is sign-off's power check on
the changed database, except the session's leakage at SS, which the session reads itself.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Run 17
     - Run 18, SLVT to LVT only
     - Run 18, with LVT to RVT
     - Run 19
   * - cells kept swapped
     - none
     - 3,264
     - 51,601
     - 51,615 (1,905 SLVT to RVT, 1,196 SLVT to LVT, 48,514 LVT to RVT)
   * - SLVT share of cells
     - 6.3%
     - 2.3%
     - 2.3%
     - 2.7%
   * - worst setup / hold in the session (ps)
     - +3.1 / +4.0
     - +3.2 / +4.0
     - +5.7 / +4.0
     - +5.3 / +9.8
   * - leakage at SS in the session, before and after (mW)
     -
     -
     -
     - 1.258, 0.839
   * - standard-cell power at SS (mW)
     - 13.233
     - 13.022
     - 12.328
     - 10.408
   * - of which leakage (mW)
     - 1.369
     - 1.203
     - 0.842
     - 0.880

Run 19's standard-cell power is not comparable with run 18's column, which was taken on run
17's layout. Its slacks in sign-off were +5.3 ps of setup and +9.8 ps of hold.

Power grid
==========

The bumps form a VDD and VSS checkerboard at 50 um pitch over the whole block (5 x 4), centred
on the die so that every 16 um pad lies inside it. Sign-off feeds each rail at its bumps only,
on the M9 straps under each pad, never over all top straps, so the grid has to spread each
bump's current itself. M8 and M9 carry power only and form a dense mesh; M5 to M7 are shared
with signals and stay sparse over the standard cells, and dense only over the narrow macros.

The specification's limit is 3% per rail at 1.25 times the power-virus power. Static drop is
linear in current, so this is 2.4% (15.1 mV of the SS corner's 0.63 V) at the simulated
power-virus power. Power is taken at the SS corner from the workload case that opens the
workload run, which is the power virus, with the SRAM powers of the specification added (5.0 mW for each 256x256, 1.5 mW for each 64x64, 1.2 mW for each
256x32 and 3.0 mW for the 64x256, 33.8 mW in all). In run 07 this came to 101.3 mW: 20.0 mW
in the standard cells, 47.5 mW of Liberty power in the macros (their clock pins) and the
33.8 mW added. A regfile then draws 7.0 mW on 8.36 x 28 um, 47 uA/um², against about 1 uA/um² over
the logic and 4 to 6 uA/um² over the large SRAMs. The four regfiles of the histograms stand
in a 25 x 58 um cluster west of the workspace and together draw 44 mA of each rail, between
bumps about 30 um away.

Grid and budget
---------------

Each layer has a share of the 2.4%, and is sized to it at the worst place. Sheet resistances
are the kit's: 0.401 ohm/sq on M7 to M9, 0.38 on M6, 0.463 on M5, 1.268 on M1 and 0.832 on
M2, and 8.2 to 17.2 ohm a cut. Widths and pitches are for one VDD and VSS pair.

.. list-table::
   :header-rows: 1
   :widths: 16 40 10 17 17

   * - Layer
     - Grid
     - Budget
     - Worst cell
     - Worst regfile
   * - bump to M9
     - two whole 1.8 um M9 straps of the pad's own net and part of a third under each pad
     - 0.3%
     - 0.87%
     - 1.03%
   * - M9 and M8
     - 1.8 um straps at 6.25 um (eight pairs to a bump pitch), 58% of each layer
     - 0.8%
     -
     -
   * - M7
     - 0.544 um at 10.8 um; 0.544 um at 2.16 um over the regfiles and code tables
     - 0.1%
     - 0.00%
     - 0.03%
   * - M6
     - 0.288 um at 5.4 um; 0.288 um at 2.16 um over the regfiles and code tables
     - 0.1%
     - 0.04%
     - 0.02%
   * - M5
     - 0.12 um at 2.7 um, over the large SRAMs too; 0.312 um at 1.08 um over the regfiles and
       code tables
     - 0.1%
     - 0.02%
     - 0.02%
   * - via stacks and macro pins
     - M2 to M5 at every rail crossing (3, 2 and 2 cuts), V5 to V8 arrays at every crossing
       of one net, V4 under each M5 strap across the M4 supply pins
     - 0.5%
     - 0.46%
     - 0.14%
   * - M2 and M1 rails
     - 18 nm follow-pin rails on both layers, joined along their length
     - 0.5%
     - 0.47%
     - 0.00%
   * - total
     -
     - 2.4%
     - 1.87%
     - 1.30%

The last two columns split the drop of the worst standard cell and of the worst regfile on
VDD in the estimate below, by making the layers ideal one at a time from the bumps down. The
bump and the top mesh are read together there. The other rail is within 0.05 points of these.

The sizes follow from the current that each layer has to carry:

* M9 and M8: at 1.39 ohm/sq a rail for each layer, the 44 mA of the regfile cluster spreads
  from four bumps of each net within the budget. The straps stay under 1.805 um, above
  which the deck wants two cuts at every via, and keep the 1 um spacing of wide metal. Each
  bump centre lies midway between a VDD and a VSS strap, so every pad of either net covers
  the same straps.
* M7: with an M8 strap of each net every 6.25 um, an M7 strap carries a patch of 10.8 x 6.25
  um, about 70 uA over the logic. Over a regfile the same patch carries 3 mA, so the narrow
  macros get an M7 strap of each net every 2.16 um, four across each macro.
* M6: 5.4 um over the logic, 2.16 um over the narrow macros, where it carries a regfile's
  current across at most 1 um to the next M7 strap.
* M5: the M1 and M2 rails together have 28 ohm/um, so a cell is never more than 1.35 um from
  a strap of its net (2.7 um pitch). Over a narrow macro, eight M5 straps of each net cross
  each M4 supply pin with about five cuts each, and the current enters the pin within 0.5 um
  of its centre.
* Vias between M6 and M8 have a cut pitch of 78 nm and between M8 and M9 of 114 nm, because
  pdngen's default arrays break the deck's cut spacing there.

The worst standard cells are a BUFx12f clock leaf buffer (52 uW, 82 uA) and an INVx8 load
beside it, at the crossing of the channels between the four regfiles (90.2, 100.2). There
the rows are 4 um long and fed from one M5 strap of each net 1.4 um away, so the rails and
the via stack take 0.9 points, half of the cell's drop. A clock buffer of that size kept out
of the channel crossing, or given a placement keep-out of 1 um to its sides, would take the
worst cell down to the regfiles' 1.3%.

Routing taken by the grid
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Layer
     - Over the logic and the large SRAMs
     - Over the regfiles and code tables (2,341 um², 5% of the core)
   * - M5
     - 9 of 56 tracks (16%), twice the 8% before
     - 92% of the tracks
   * - M6
     - 13 of 84 tracks (16%), as before
     - 40%
   * - M7
     - 21 of 169 tracks (13%), as before
     - 64%
   * - M3 and M4
     - the landing of a via stack under each M5 strap: about 2 M3 tracks a strap, twice as
       many as before
     - none (blocked by the macros)
   * - M8 and M9
     - power only (signals end at M7)
     - power only

Signals crossing a narrow macro keep 60% of M6 and 36% of M7. Vertical routes have the 8 um
channels between the macros, and the macros' signal pins are reached on M4 from the side.

The global router's own count of the tracks left after the grid and the macros (its resources
before the layer adjustments of ``flow/grt_pre.tcl``) was read on run 10's placed database,
once with this grid and once with run 07's grid rebuilt on it:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - Run 07's grid
     - This grid
     - Change
   * - M3
     - 1,681,049
     - 1,618,582
     - -3.7%
   * - M4
     - 1,285,824
     - 1,263,412
     - -1.7%
   * - M5
     - 1,488,093
     - 1,366,734
     - -8.2%
   * - M6
     - 1,231,255
     - 1,228,109
     - -0.3%
   * - M7
     - 1,250,000
     - 1,218,113
     - -2.6%

M2 is unchanged. The same sessions then routed the placed design globally with the flow's
layer settings, before the clock tree and without repair. Both ended with 0 overflow on every
layer. With this grid the wire grew by 1.8% (775,124 against 761,637 um) and M5 use rose from
13.7% to 15.8% of its adjusted capacity. The global route after the clock tree has still to
confirm 0 overflow.

Estimate
--------

``checks/ir_estimate.tcl`` runs OpenROAD's own drop analysis (psm) on one rail with the kit's
resistances as above (M8 and M9 at M7's, since the platform gives them none), sign-off's
instance powers (``power/instances.tsv``) with the macro estimates added, and the bump feed
points of ``signoff/power_sources.toml`` as 1.6 um sources. With ``PDN`` set it first
replaces the database's grid with that script's, so a new grid can be judged on a placed
and routed block without a run. It takes two minutes a rail.

On run 07's final database and grid it read within 0.2 points of sign-off, at the same
places, so it serves as the grid's gauge:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run 07, 101.3 mW
     - Sign-off VDD
     - Estimate VDD
     - Sign-off VSS
     - Estimate VSS
   * - worst
     - 8.41% (u_hist3)
     - 8.22% (u_hist3)
     - 8.54% (u_hist0)
     - 8.48% (u_hist0)
   * - cells, median
     - 2.4%
     - 2.39%
     - 2.5%
     - 2.50%
   * - cells, 95th percentile
     - 4.3%
     - 4.19%
     - 4.3%
     - 4.34%

With the grid above rebuilt on the same database (same placement, same powers), the estimate
reads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run 07 with this grid, 101.3 mW
     - VDD
     - VSS
   * - worst
     - 1.87% (clock buffer at 90.2, 100.2)
     - 1.74% (the same place)
   * - worst macro
     - 1.30% (u_hist3)
     - 1.35% (u_hist0)
   * - cells, median
     - 0.29%
     - 0.28%
   * - cells, 95th percentile
     - 0.61%
     - 0.66%

Scaled by the calibration (sign-off read 2.3% and 0.7% more than the estimate), sign-off
should read about 1.9% on VDD and 1.75% on VSS, 0.5 points under the limit.

Run 10 placed the block afresh with this grid (``make place``) and ran the estimate on the
placed database (``make ir-estimate-placed``). There is no sign-off power before routing, so
``checks/placed_power.tcl`` takes the instance power from the timer at SS with its default
activity and placement parasitics, and adds each macro clock pin's Liberty energy on both
edges of every cycle (2.69 mW for each RAM, 5.38 mW for each regfile), as a workload run
counts it. With the specification's macro figures this comes to 96.4 mW, against 101.3 mW at
sign-off in run 07: 48.4 mW in the macros' Liberty power against 47.5 mW, and 14.2 mW in the
standard cells against 20.0 mW, since there is no clock tree yet. The 48.4 mW are the 45.7 mW
of the 17 clock pins (nine RAMs and four regfiles with two pins each) and 2.7 mW that the
timer itself gives the macros, so the clock energy is counted slightly twice.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run 10 placed, 96.4 mW
     - VDD
     - VSS
     - Run 07 sign-off VDD
     - Run 07 sign-off VSS
   * - worst
     - 1.27% (u_hist3)
     - 1.32% (u_hist1)
     - 8.41% (u_hist3)
     - 8.54% (u_hist0)
   * - worst standard cell
     - 1.03%
     - 1.05%
     -
     -
   * - cells, median
     - 0.29%
     - 0.26%
     - 2.4%
     - 2.5%
   * - cells, 95th percentile
     - 0.58%
     - 0.59%
     - 4.3%
     - 4.3%

The worst points are the regfiles again, at the same places as in run 07 (99.96, 114.58 on
VDD and 99.96, 84.58 on VSS). The clock leaf buffers that set the worst cell on run 07's
database are not there yet, so the worst cell is read from the routed run, not from this one. The figures rest
on the typical-only SRAM models and the specification's SRAM estimates, and are estimates.
Macro clock gating lowers the macros' Liberty power: each milliwatt taken off the four
regfiles takes about 0.03 points off their drop, and the limit is met without it. The grid's
own DRC (wider M5 and denser M6 and M7 over the narrow macros) and its routing are judged
only in the next full run.

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Quantity
     - Value
     - Derivation
   * - macro area
     - 15,068 um²
     - 4 × 33.25 × 84.0 + 4 × 8.36 × 28.0 + 4 × 8.36 × 42.0 + 33.25 × 46.8
   * - core height
     - 194.940 um
     - at least 2 × 84.0 um literal buffers and a 16 um gap (184 um), grown until the
       width is at most 1.3 times the height
   * - core width
     - 253.206 um
     - (15,068 + 11,088.5) / 0.53 = 49,352 um² of core at an aspect of 1.30
   * - cells
     - about 81,000, plus about 6,000 hold cells
     - flat synthesis of the frozen RTL, 80,518 cells and 11,088.5 um² with scan flops
       (run 07); hold cells on the scan links inside each clock group and at the SRAM
       inputs (run 09: 6,229 after the chains were stitched again along the tree)
   * - description registers
     - about 1,000 flops
     - up to 128 bytes, counted in the cell estimate
   * - input port budget
     - 400 ps
     - external input delay and output delay on ``s_axis_*``, from the mean clock arrival at
       the port registers, in ``func`` and ``bist``
   * - output port budget
     - 500 ps
     - the same on ``m_axis_*``, the assembler being a channel away
   * - internal time at the ports
     - 570 and 470 ps
     - 1,000 ps less the budget and 30 ps setup uncertainty, for one or two cell levels and
       a flop
   * - clock uncertainty
     - 30 ps setup, 10 ps hold
     - specification
   * - insertion delay
     - 350 ps
     - trunk 100 + tree 200 + margin 50
   * - skew
     - 80 ps, port registers within 30 ps of their mean
     - one clock branch per interface
   * - build B
     - 960 to 1,030 cycles (measured, W = 8 and 4)
     - at most 1,070 for P ≤ 2,600
   * - IR drop
     - 2.4% at simulated power
     - 3% / 1.25

Every ``s_axis_*`` and ``m_axis_*`` port meets a register within one or two cell levels,
except the inputs that steer the two handshakes. ``s_axis_tready`` and ``m_axis_tvalid`` come
straight from a flop. The only logic cell between that flop and its pin is an inverter, because
the kit's flop with an asynchronous clear has only a QN output, and the flow adds its port
buffer. The input paths into the handshake state are deeper, and we keep them as they are:

- The input port closes in the cycle after the last beat of a BIST start packet, and
  ``bist_done`` and ``bist_fail`` fall at the edge that takes that beat (interface document,
  sections "BIST result pins" and "Where requests meet"). The packet is therefore recognised
  at the pins (``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tdata[31]``),
  and its decode feeds the ``s_axis_tready`` flop. A registered decode would let one more beat
  in after the packet, which the interface does not allow.
- The output queue learns of a transfer only from ``m_axis_tready`` in that cycle, and must
  present the next beat in the following one, so ``m_axis_tready`` cannot be registered
  before it reaches the queue state. It passes two gates to the ``m_axis_tvalid`` flop and
  three to the formatter's ``busy`` flop, which ends the section at its last beat.

These paths keep a margin at the slow corner. The figures below come from run 07's sign-off
database (``func``, SS, extracted parasitics), timed again with the same constraints. Levels
count logic cells, not the port buffer, placement buffers or the hold delay cells (about 100
to 120 ps each) that the flow put on every one of these inputs except ``s_axis_tvalid``.
Their delay is in the slack.

.. list-table::
   :header-rows: 1
   :widths: 44 34 22

   * - Path
     - Logic levels
     - Setup slack
   * - ``s_axis_tready`` flop to pin
     - 1 (inverter)
     - 416.3 ps
   * - ``m_axis_tvalid`` flop to pin
     - 1 (inverter)
     - 312.2 ps
   * - ``s_axis_tvalid`` to the ``s_axis_tready`` flop
     - 4
     - 244.5 ps
   * - ``s_axis_tlast`` to the ``s_axis_tready`` flop
     - 4
     - 160.2 ps
   * - ``s_axis_tuser`` or ``s_axis_tdata[31]`` to the ``s_axis_tready`` flop
     - 6
     - 109.3 ps
   * - ``m_axis_tready`` to the ``m_axis_tvalid`` flop
     - 2
     - 102.9 ps
   * - ``m_axis_tready`` to the formatter's ``busy`` flop
     - 3
     - 94.7 ps

The first estimate of about 50,000 cells (5,400 to 6,000 um²) held for the lanes, the input
and the formatter, but not for the table builder, which came out at half the block. The
shares below are from a synthesis of the frozen RTL with every module kept as its own level
(run 08, ``SYNTH_HIERARCHICAL`` = 1, 90,600 cells, since no logic is shared across module
boundaries there). Flat synthesis gives 80,518 cells in the same proportions to within a few
points.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Share
   * - table builder (``u_builder``: describe 11,417, merge 5,959, run sort 1,301)
     - 48,601
     - 53.6%
   * - literal fetch (``u_fetch``)
     - 10,092
     - 11.1%
   * - SRAM wrappers and BIST collars (13)
     - 7,857
     - 8.7%
   * - formatter (``u_formatter``)
     - 5,762
     - 6.4%
   * - encode lanes (4)
     - 5,555
     - 6.1%
   * - histogram lanes (4)
     - 5,356
     - 5.9%
   * - section control (``u_control``)
     - 3,502
     - 3.9%
   * - input (``u_input``)
     - 1,864
     - 2.1%
   * - stream ports (4)
     - 1,740
     - 1.9%
   * - BIST controller, reset synchronizer, clock multiplexer
     - 270
     - 0.3%

Sign-off
========

The machine's ``signoff`` command is the block's sign-off (``make signoff``). It runs every
check in ``func``, ``shift`` and ``bist`` at the slow and fast corners: bench, gate-level
simulation, coverage, mutants, equivalence, structure, crossings, timing, placement, routing,
grid, power, drop, DRC and LVS. Only its verdict SIGNOFF PASS signs the block off. The block is
one flat level, so timing across a hierarchy of blocks does not apply.

Memory BIST of all 13 SRAMs is simulated on the final netlist by sign-off's gate-level
simulation, which plays the bench on the synthesized and the final netlist from three random
starts and from all ones. Its BIST runs are ``+test=bist`` (every collar passes and
``bist_done`` rises with ``bist_fail`` low), the failing run with a stuck bit in every macro
type (``bist_fail`` rises, and the pins clear at the next start packet) and
``+test=bist_stalls``. In run 19, release 1.1, all three passed on the final netlist from
each of the four starts, as did every other bench run (sign-off's ``gatesim``, items
``final/test=bist``, ``final/test=bist,...stuck...`` and ``final/test=bist_stalls,seed=4``).
They passed in run 17, release 1.0, as well.

The project's own checks cover only what sign-off does not measure. ``make checks`` runs them
on the final database, netlist and hand-off views, and ``make bad-inputs`` shows each of them
failing on an input made to break it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it measures
   * - ``checks/scan_flush.py``
     - a shift through all 16 chains of the final netlist (Verilator, cells from the kit's
       Liberty): lengths, inversions, every scan flop on exactly one chain
   * - ``checks/reset_x.py``
     - a four-state Icarus simulation of the final netlist from all-unknown flops: no control
       output unknown after reset
   * - ``checks/clock_tree.tcl``
     - insertion delay and skew in every mode and corner, SRAM clock pins included, ICG depth,
       SRAM clock offsets and the trunk delay
   * - ``checks/bist_paths.tcl``
     - the BIST select's paths to the SRAM pins, timed in ``bist`` and held off in ``func``
   * - ``checks/hold_cells.tcl``
     - the hold delay cells at the SRAM inputs and elsewhere
   * - ``checks/layout.tcl``
     - outline, aspect, utilization, pin sides, macro orientation and the SLVT share
   * - ``checks/power_sources.tcl``
     - the bump feed points of the drop analysis, and that the committed ones match the
       floorplan
   * - ``checks/views.tcl``
     - the hand-off views: each one present, and every port in the LEF and in each Liberty model
   * - ``checks/ir_maps.py``
     - a drop map of each rail from the sign-off drop run
   * - ``checks/ir_estimate.tcl``
     - a static drop estimate of one rail at a sign-off run's power, fed at the bumps, on a
       database with its own grid or with a new one rebuilt on it
   * - ``checks/placed_power.tcl``
     - the instance power of a placed database at SS, with each macro's clock energy, for the
       drop estimate before a sign-off run exists
   * - ``checks/power_runs.py``
     - the standard-cell power of every bench run, with the power virus the highest

Routing layers are sign-off's own routing check (signals up to M7, supplies up to M9), so no
own script repeats it.

RTL freeze
==========

The RTL is frozen at commit ``347269f``. The outline above was derived from its synthesis.
After the freeze an RTL change needs a reason from a report, a review finding or a failing
test, named in its commit message.

Implementation status
=====================

The figures below were measured on release 1.2 (run 28) unless a row names another run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - ``section_cycles`` at ``SORT_WIDTH`` = 4
     - ≤ 2,600
     - 2,586.8, the slow-limit kind (bench, run 28)
   * - overflowing full sections back to back
     - ≤ 2,600
     - 2,582.0 (bench's overflowing kind, run 28)
   * - build B at ``SORT_WIDTH`` = 4
     - ≤ about 1,055
     - 1,009 to 1,039 on the workload, deep-tree and slow-limit sections
       (``runs/25_build_steps.sh``)
   * - synthesized cells
     - about 81,000
     - 74,631 with clock gating (run 28); 80,518 at the frozen RTL (run 07)
   * - cell area at the floorplan, scan flops counted
     - about 11,100 um²
     - 11,088.5 um² (run 07)
   * - core outline
     - aspect ≤ 1.3, 53% utilization
     - 253.206 × 194.940 um, 1.30, 53.0% at the floorplan (run 07)
   * - routed cells (taps, decap and fill left out)
     - about 87,000 with hold cells
     - 81,771, utilization 54.2% (run 28, release 1.2)
   * - worst setup slack, every mode and corner (sign-off)
     - ≥ 0
     - +6.9 ps (run 28)
   * - worst hold slack, every mode and corner (sign-off)
     - ≥ 0
     - +10.3 ps (run 28)
   * - insertion delay at SS, every mode
     - ≤ 350 ps
     - 327.5 ps in ``func`` and ``bist``, 326.0 ps in ``shift``, trunk 130.0 to 131.6 ps (run 28, extracted)
   * - skew at SS, SRAM clock pins included
     - ≤ 80 ps
     - 65.8 ps; 44.7 ps at FF (run 28)
   * - SRAM clock pin against the registers that drive its macro
     - ≤ 20 ps
     - 63.2 ps at SS, 41.8 ps at FF (run 28); missed after four attempts
   * - port registers against their mean arrival
     - ≤ 30 ps
     - 17.6 ps at SS, 15.9 ps at TT, 15.0 ps at FF in ``func`` and ``bist`` (run 28, sign-off's
       port skew)
   * - hold delay cells
     - about 6,000
     - 7,257, of them 261 at SRAM inputs (0.13 a pin) (run 28)
   * - SLVT share of cells
     - ≤ 35%
     - 3.6% (run 28, after the leakage recovery)
   * - static IR drop per rail
     - ≤ 2.4% at simulated power
     - 1.14% on VDD, 1.08% on VSS at 71.1 mW (run 28, estimate: typical-only SRAM views)

The cell area is about twice the plan's, most of it in the table builder, so the core is
194.940 um tall rather than 184 um to keep the aspect at 1.3. The literal buffers stay flush
with the south and north edges and the gap between them grows. The hold cells are about a quarter over
the plan's count, and most of them sit on the scan links between neighbouring flops rather
than at the SRAM inputs.
