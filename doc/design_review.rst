=========================
Fecamp-HLE design review
=========================

Before any design work the plan was worked through with concrete cases: area and pins against
the floorplan, timing budgets across boundaries and corners, the clock and power plans, and
the hazards of the pipeline. Every finding below was shown with a failing case, and the plan
was corrected before the RTL was written. The plan now holds the fixes. Bench runs are named
by their plusargs, and runs by their record in runs/.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Full sections back to back, and section N overflows stream 4 and goes raw. Its literal
       half was freed at the end of its encode, so section N+2 landed in it while N was still
       being sent under back-pressure, and N went out with N+2's bytes. A raw choice at the end
       of the build had no release point at all.
     - high
     - A raw section keeps its literal half until the formatter has read its last word. The
       slower period of this case is stated in the plan.
     - ``+test=overflow`` and ``+test=overflow_header``: overflowing and build-time raw sections under output stalls,
       checked byte for byte
   * - DR-2
     - (a) Five literals ``AAAAB`` looked cheaper coded, but four streams need at least six
       literals. (b) A full section of all 256 values was kept coded at the build end and
       then came out 10 bytes over raw once the FSE description was added. (c) 1,000
       literals with a compressed size of 1,030 bytes do not fit a 10-bit size field.
     - high
     - A bound on the tree and the streams at the build end, the exact sizes again after the
       encode with raw as the fallback, no coding under 64 literals, and the header size
       chosen from the larger of the two sizes.
     - ``+test=sizes`` and ``+test=stalls``: 5, 6, 63, 64 and 8,192 literals near the break-even point, and a
       section whose compressed size crosses 1,023
   * - DR-3
     - Literals 0 to 191 at 32 each and literal 192 at 2,048 give 192 sent weights, all 1.
       The direct form cannot hold more than 128 weights, and FSE cannot describe a single
       value.
     - high
     - The section is sent raw, and the specification lists every weight set without a
       description.
     - ``+test=limits`` and ``+test=sizes``: that exact section
   * - DR-4
     - The quarter size is known only at ``tlast``. At R = 3,000 all four quarters lie in
       ``lit_buf0`` and at R = 6,000 quarter 3 spans both buffers, but each lane was tied to
       one buffer.
     - medium-high
     - One literal fetch unit by the literal buffers reads both of them for all four lanes,
       with one arbiter per buffer.
     - ``+test=stalls`` and ``+test=reset_output``: sections of 3,000, 4,096 and 6,000 literals back to back, checked
       byte for byte
   * - DR-5
     - A full section followed by a 1 KiB section. The short section's build wrote the code
       tables while the lanes of the full one still read them every cycle.
     - medium
     - Lane reads have priority and a new table is written only after the previous encode
       has ended.
     - ``+test=sizes``, ``+test=stalls`` and ``+test=reset_input``: a full section then short sections back to back, with the stall
       cycles printed
   * - DR-6
     - A synchronized reset acts two edges late, so up to three beats were taken and three
       offered while ``rst_n`` was low, and a packet half sent was never closed.
     - medium
     - The synchronizer output clears ``s_axis_tready`` and ``m_axis_tvalid`` at once. The
       half-packet outcome is specified and the neighbours share the reset.
     - ``+test=reset_input`` and ``+test=reset_output``: reset mid-packet on the input and on the output, no handshake during
       reset, and a beat offered in the first cycle after release
   * - DR-7
     - With the BIST select tied to 0 in ``func`` and to 1 in ``bist``, its own switch into
       and out of BIST across 13 macros was timed in no mode.
     - medium
     - The select is left free in ``bist``, which times both SRAM mux inputs and the switch.
     - ``checks/bist_paths.tcl``, which lists the paths from the select registers to the SRAM
       pins in ``bist`` and shows them held off in ``func`` (run 07: all 1,808 pins timed,
       worst setup +24.2 ps at SS and hold +50.6 ps at FF with the extracted parasitics), and
       sign-off timing in ``bist`` (run 07)
   * - DR-8
     - One workspace port makes every merge pass 64 cycles at any sorter width, and the tree
       needs 255 dependent merges. The build came to 1,130 to 1,350 cycles and the period to
       over 2,600.
     - high
     - Runs sorted during the collect, three or four passes written back, the last pass
       streamed into the tree construction and again into the length assignment, lengths two
       per cycle, node words read three ahead and the length limit one level a cycle. The
       build takes 947 to 977 cycles at width 8 and 1,009 to 1,039 at 4 on the workload,
       deep-tree and slow-limit sections (``runs/25_build_steps.sh``).
     - ``+test=workload`` prints ``FIGURE section_cycles``, the slowest of the workload,
       deep-tree, near-raw and overflowing kinds over whole periods, and fails above 2,600:
       2,586.8 (slow limit) at the chosen ``SORT_WIDTH`` of 4 (run 25). The plan gives the
       schedule step by step
   * - DR-9
     - A unit gate above a register-enable gate put two ICGs into the tree budget (178 to 209
       ps against 180), and unbalanced gated branches had given 84 ps of skew on this kit.
     - medium-low
     - At most one ICG level per register, the trunk on M6 and M7, and budgets of 100, 200
       and 50 ps.
     - ``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``, and ``checks/clock_tree.tcl``, which
       measures insertion, skew, ICG depth and SRAM clock offsets in every mode and corner
       (run 07: one ICG level at most and SRAM clocks within 19.4 ps, but insertion 374.5
       to 391.2 ps and skew 87.3 ps at SS, over their limits)
   * - DR-10
     - SRAM inputs need 55 ps of hold plus 10 ps of uncertainty. With 80 ps of skew allowed
       between an SRAM and its drivers, that took up to nine buffers on each of about 2,064
       pins.
     - medium
     - SRAM clock pins at the leaf level of their drivers, within 20 ps, and the HB delay
       cells allowed. About three cells a pin.
     - ``checks/hold_cells.tcl``, which counts the delay cells at the SRAM inputs and
       elsewhere (run 07: 746 at SRAM inputs, 9,593 in all), and sign-off hold at every
       corner (run 07: no SRAM input misses hold; the misses are five ``scan_en`` paths and
       one ``scan_in`` path)
   * - L-1
     - The tree description of section N must outlive the workspace, which the build of N+1
       reuses.
     - low
     - The description is held in registers (about 1,000 flops), counted in the area.
     - ``+test=hold_description`` (see F-1 below), and the synthesis area in run 04
   * - L-2
     - An overflowing lane that wrote word 64 of its region would land in the other half's
       section.
     - low
     - The lane stops writing after word 63 and keeps consuming literals.
     - ``+test=overflow``: the overflow case also checks the neighbouring section
   * - L-3
     - A configuration packet arriving during the build of N changed N's threshold.
     - low
     - Configuration is latched per section at its first beat.
     - ``+test=limits``: a configuration packet right behind a data packet
   * - L-4
     - Section limits that are not a multiple of 4 or are above 8,192, and empty packets.
     - low
     - The limit is clamped to 64 to 8,192 and rounded down to a multiple of 4, and an empty
       section is sent as the one header byte 0x00.
     - ``+test=limits``: one case of each
   * - L-5
     - In ``shift`` a port with no delay on ``scan_clk`` is an unconstrained endpoint.
     - low
     - Every port has a delay on ``scan_clk`` in ``shift``.
     - early sign-off run in every mode, in CI (``make early``)
   * - L-6
     - The plan left the value of ``bist_done`` and ``bist_fail`` after reset open.
     - low
     - Both are cleared by reset.
     - ``+test=reset_input`` and ``+test=reset_output``
   * - L-7
     - The plan's core width of 232 um did not follow from its own 53% utilization.
     - low
     - 53% is the starting utilization of the synthesized cells plus macros, which gives about
       210 to 216 by 184 um.
     - ``flow/floorplan.tcl``, and the floorplan check in CI (``make check-floorplan``)
   * - L-8
     - With both buffers of a pair in the same orientation, one of them had its control pins
       away from the gap.
     - low
     - ``lit_buf1`` is placed R180 and ``str_buf1`` MX, so both pairs' control pins face the
       gap.
     - ``flow/macros.tcl`` and the floorplan check in CI (``make check-floorplan``)
   * - L-9
     - A bump array that is not centred on the die can leave pads partly outside it.
     - low
     - The array is centred on the die, with every pad inside it.
     - ``flow/pdn.tcl`` and ``checks/power_sources.tcl``, which places the feed points and
       fails when a pad has no strap of its own net, and the sign-off drop check fed at those
       points (run 07: 8.4% and 8.5% drop, over the 2.4% limit)
   * - L-10
     - Sign-off holds the port registers within 30 ps of their mean clock arrival, which
       registers spread over several clock branches would miss.
     - low
     - The port registers of each interface hang on one clock branch.
     - the sign-off ``clocks`` check (run 07: at most 38.8 ps from the mean at SS, which passes
       its own 50 ps bar but misses the plan's 30 ps); the flow does not yet put the port
       registers on one branch
   * - L-11
     - Power-virus sections of random bytes are turned raw at build time and leave the lanes
       idle.
     - low
     - The workload uses all 256 values at about 7.5 bits a literal, so every section is
       coded.
     - ``+test=workload``

Further cases
=============

Three more cases were found later by working through the plan. They are recorded the same
way.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 9 22 22

   * - ID
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - F-1
     - The output stalls on section 0 while sections 1 and 2 are coded. The build of section
       1 would form its tree description over the one of section 0, which has not been sent.
     - high
     - handled
     - Description hand-off, built in from the first RTL. The builder forms description N+1
       only after the formatter has taken description N, the next build waits until the
       weights have been read, and the output waits for a finished description.
     - ``+test=hold_description``: ``m_axis_tready`` low for 6,000 cycles from section 0's
       first beat while sections 1 and 2 (full, coded, literals above 128) go ahead
   * - F-2
     - Back-to-back full sections that overflow a stream held their literal halves through
       the output and came about every 3,000 cycles in simulation, above the
       specification's 2,600.
     - medium
     - fixed
     - A raw section releases its literal half word by word as the formatter reads it. The
       next landing section writes a word only after the formatter has read it, and stalls
       behind the formatter under back-pressure. Overflowing full sections now come about
       every 2,480 cycles.
     - ``+test=overflow`` and ``+test=overflow_header``: overflowing and build-time raw
       sections under long output stalls, checked byte for byte
   * - F-3
     - After a passing BIST run, a second start is taken while sections are still in flight.
       Until the second run ends, ``bist_done`` and ``bist_fail`` would show the first run's
       pass.
     - medium
     - handled
     - The pins and every collar's fail flag clear when a BIST start packet is taken.
     - ``+test=bist +workspace_stuck_ns=8000``: a failing run after a passing one, without reset

Findings of the first sign-off
==============================

The first full sign-off (run 07) failed on nine classes. Each is recorded here with its cause
as read in the reports, the fix, and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 9 22 22

   * - ID
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - S-1
     - Sign-off counted 101.3 mW: 20.0 mW of standard cells, 47.5 mW of Liberty power at the
       17 ungated macro clock pins (1.345 pJ on each edge) and the specification's 33.8 mW
       of SRAM power. Only the RTL's 59 bank gates gated any clock (56% of the flops).
     - high
     - fixed, not yet signed off
     - Every SRAM clock pin behind an ICG enabled by its access after the BIST multiplexer,
       and register banks gated in synthesis (309 gates, 87.8% of the flops, 17 of 17 SRAM
       clock pins, never two levels).
     - the bench (BIST and functional runs on the gated RTL) and ``flow/check_floorplan.tcl``
       on the placed design (every gate's test enable on ``scan_en``, no gate behind a gate,
       the gated flops counted, and a failure on an ungated SRAM clock pin); sign-off's power
       split waits for a routed run
   * - S-2
     - Static drop 8.41% on VDD and 8.54% on VSS against 2.4%, worst at the histogram
       regfiles: one 1.6 um strap pair every 50 um on M8 and M9, and each regfile fed only by
       M5 straps at 5.4 um over its M4 pins.
     - high
     - fixed in the estimate, not yet signed off
     - A budget by layer and a grid sized to it: M8 and M9 straps of 1.8 um at 6.25 um, M5 at
       2.7 um, and a dense M5 to M7 mesh over each narrow macro.
     - run 10 (placed estimate: 1.27% on VDD, 1.32% on VSS) and run 12
   * - S-3
     - Setup -59.0 ps at SS in ``func`` and ``bist`` on 790 endpoints, worst on the builder's
       merge: ``stage_valid`` selected the merger's operands through four AO221 levels ahead
       of the 22-bit key compare (26 levels).
     - high
     - open
     - Every key compare of the merge starts at a register (compares ahead, selected by the
       first layer's swaps), a registered finish flag per operand select, the key compare as
       a tree over bit pairs, and an engineering-change stage on the routed database.
     - the bench (all runs pass, 2,505 cycles a section), the merge paths' placed slack
       (+8.8 ps after repair, placement parasitics) and run 12, where a merge path still
       misses by 92.1 ps at global routing, 50 ps of it clock skew between two gate copies
   * - S-4
     - Hold -10.2 ps in ``shift`` (``scan_en`` into one collar's SE pins) and -4.4 ps at FF in
       ``func`` and ``bist`` (``scan_in[0]`` into chain 0). The flow's constraints gave the
       scan ports no hold relation, so no repair saw them.
     - medium
     - fixed in the constraints, not yet signed off
     - One flow SDC that holds the relations of all three modes, used by every repair.
     - run 11 (``scan_en`` has a hold check at 13,026 SE pins) and run 12
   * - S-5
     - ``test_mode`` drove 18 loads unbuffered (386 ps), since the flow's port buffering
       skips an input under case analysis, and one BUFx10 drove 141 loads (390 ps extracted).
     - medium
     - fixed in the flow, not yet signed off
     - A buffer inserted at the ``test_mode`` pin after the scan stitch, and design repair
       with extracted parasitics in the engineering-change stage.
     - run 11 (one BUFx12f at the pin) and run 12
   * - S-6
     - Insertion 374.5 ps (``func``, ``bist``) and 391.2 ps (``shift``) at SS against 350,
       skew 87.3 ps against 80, trunk 125 to 141 ps against 100, twelve clock pins at 96 ps
       of slew at TT, port registers 38.8 ps from their mean against 30.
     - high
     - open
     - A trunk the tree builder does not re-buffer, gates copied by cluster as the last level
       of their branch, branches evened out, each interface's port registers on one branch.
     - ``checks/clock_tree.tcl`` in runs 09 and 12 (placement parasitics): 372.1 ps and
       59.2 ps skew in run 12, 349.9 ps in run 09's third attempt on run 12's placement,
       before repair
   * - S-7
     - 9,593 hold delay cells against about 6,000, most on scan links, because the chains
       were stitched before the tree was built.
     - medium
     - fixed at the clock tree, not yet signed off
     - The 16 chains stitched again after the tree from whole clock groups.
     - ``checks/hold_cells.tcl`` in run 09 (6,229) and run 12; the scan flush on the
       re-stitched netlist
   * - S-8
     - Sign-off's ``rtl`` check left 4,225 of 13,138 registers and 1,542 of 2,081 macro
       inputs unproved: synthesis re-encoded 13 state machines and merged the collars'
       copies of the BIST registers.
     - medium
     - partly fixed
     - State registers keep their RTL encoding and every collar keeps its copy. Four
       constant register bits remain (282 registers, 6 macro inputs).
     - sign-off's ``rtl`` and ``equiv`` on the synthesized netlist
   * - S-9
     - ``make views`` ran the flow's finish again after sign-off had read the GDS, so the
       handed-over GDS was a new merge with other dates in it.
     - medium
     - fixed
     - The views are made from the final files alone, and a missing final file stops the
       target instead of building it. The manifest holds each view's checksum beside those
       that sign-off read.
     - ``checks/views.tcl`` (compares the GDS with the one sign-off read)

Review of the clock and power plan
==================================

The plan's new clock structure and power grid were worked through once more with concrete
cases against the budgets, from the specification and the plan alone. Twelve findings held.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 9 22 22

   * - ID
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - R-1
     - The SRAM clock step gave each macro a BUFx24 from the net above its nearest leaf and
       moved four flops onto it, with one buffer for a regfile's ``wclk`` and ``rclk``. On a
       gated macro this would bypass both regfile gates and short the two pins.
     - high
     - fixed in the plan
     - The step applies only to a macro clock pin on the free clock (none in the netlist).
       A gated pin stays alone on its gate, and a macro gate is found by a macro clock pin on
       its output, directly or through buffers.
     - run 12's clock tree log (every SRAM clock pin left on its gate) and sign-off's
       ``equiv`` and ``gatesim`` on the final netlist
   * - R-2
     - Moving the port registers within two levels of ``s_axis_*`` onto one ungated buffer
       would drop the input slots' gating, and a slot flop would load on every edge.
     - high
     - fixed
     - Only ungated port registers move. A register behind a gate, directly or through
       buffers, stays on it, and the slots' gates move instead.
     - run 12's clock tree log and sign-off's ``equiv`` and ``gatesim``
   * - R-3
     - The 350 ps budget does not add up: four trunk stages at 25 to 30 ps and two 112 um
       wires give 125 to 140 ps against 100, and a gated path has five buffers and a gate
       below the root, 170 to 195 ps before wire against 200. Runs 07 and 09 measured 371 to
       375 ps, and ``shift`` adds 17 ps through the multiplexer's other input.
     - high
     - open
     - The tree builder's root buffers taken out and the gates clustered by 14, so the gate
       tree has two branching levels. The tree below the trunk then meets its 200 ps (196.5
       ps), but the trunk takes 155 ps, since both clock pins enter 193 um from the flops'
       centre.
     - ``checks/clock_tree.tcl`` in runs 09 and 12 (349.9 ps before repair in run 09's third
       attempt)
   * - R-4
     - The plan's clock results (skew, SRAM pin offsets, port registers, scan links) came
       from a netlist with 59 gates, no synthesis gates and no macro gates.
     - medium
     - open
     - Measure the tree again on the gated netlist.
     - run 12 (372.1 ps, skew 59.2 ps, port registers 17.9 ps, 620 scan links between
       groups) and run 09's third attempt on its placement
   * - R-5
     - A gate copy's clock arrives about 45 ps ahead of its flops, and its enable fans out to
       every copy, so an enable computed in the same cycle (a lane's stream word loaded on
       the flush test) loses about 70 ps against the multiplexer it replaces.
     - medium
     - open
     - Read the gate-enable paths in run 12, and keep a bank whose enable misses off the
       gating.
     - run 12's setup paths to ICG enable pins
   * - R-6
     - The port budgets count from the mean clock arrival at the port registers. Counted
       from the clock pin, the output path would be 371 + 60 + 50 + 20 + 500 + 30 = 1,031 ps.
     - medium
     - handled
     - The engine's spine is balanced to the block's insertion delay, which the integration
       notes give per corner and mode, so the port registers are the reference.
     - sign-off's port budget check (``clocks``), and the integration notes
   * - R-7
     - Each rail has only two bumps near the regfile cluster (32.6 and 38.2 um), not four. A
       rough solve gives about 1.4% from the bumps and top layers alone, against a 1.1%
       share.
     - medium
     - open
     - Judge with sign-off's drop analysis on a routed database, and move or split the
       cluster if it misses.
     - sign-off's ``ir`` check (not yet run on the new grid)
   * - R-8
     - The worst cell of the grid estimate is in the channel crossing between the regfiles,
       where the SRAM clock step put a BUFx24 and the macro gates. Two 80 uA drivers on one
       row would reach 2.73%.
     - medium
     - open
     - No BUFx24 now follows a macro gate. The gates' placement near the crossing is read in
       run 12's estimate.
     - sign-off's ``ir`` check (not yet run on the new grid)
   * - R-9
     - The size table kept a core of 184 um by 210 to 216 um from the first cell estimate,
       and the status table a routed count of 56,000.
     - medium
     - fixed in the plan
     - The table gives the outline of the floorplan with its derivation and the measured
       counts.
     - ``flow/check_floorplan.tcl`` (outline and utilization)
   * - R-10
     - The power splits did not add up: run 07's parts gave 100.2 mW against 101.3 mW, and
       run 10 counted 48.4 mW of macro power for 45.7 mW of clock pins.
     - low
     - fixed in the plan
     - Run 07 is 20.0 + 47.5 + 33.8 mW. Run 10's 48.4 mW counts the timer's own 2.7 mW of
       macro power on top of the 45.7 mW, so the estimate is slightly high.
     - the plan's power paragraphs
   * - R-11
     - Smaller contradictions: gates taking their clock straight from the multiplexer's net
       beside a tree of gates, and a tree of BUFx16f only beside a BUFx12f leaf.
     - low
     - fixed in the plan
     - The text says that every gate is a sink of the tree.
     - the plan's Clocks section
   * - R-12
     - The macro-gate case, the trunk's routing rule, global routing after the tree with the
       dense grid, and the grid's DRC had not run.
     - medium
     - partly covered
     - Run them.
     - run 12: 17 macro gates kept on their pins, 0 overflow at global routing with the
       dense grid; run 13: the trunk routed on its rule, and the grid's DRC in T-3 below

Findings of the second sign-off
===============================

Run 13 was the first full sign-off with every closure change. It closed hold, data slew,
the drop and the netlist's match with the RTL, and found T-1 to T-5. Run 14 (the
engineering change against T-2, T-3 and T-5) found T-6 and T-7.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 9 22 22

   * - ID
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - T-1
     - The engineering change's detailed routing stopped with DRT-1231 on a net the change
       had not touched. Called again in the same session with that net's wires removed, the
       router kept the 116 violations of its stopped pass through 20 passes. Every run since
       stopped its first attempt on the same pin,
       ``gen_hist[0].u_lane.write_word[59]$_DFF_P_/SE`` on ``net11642``, up to run 17.
     - high
     - worked around
     - The stop comes from the router, not from the change. The change holds every unchanged
       cell during its legalization, and in run 17 the 385 cells that it legalized are its
       344 new cells, 6 resized ones and the 35 split clock drivers. The other 87,560 cells
       kept their master, place and orientation. The flop, its neighbours, and the 42 pins
       and the wire of ``net11642`` are as in the routed database, and the nearest changed
       cell is 6.0 um away. The net's wire ends on the pin's M2 shape at x = 47.880 um,
       which is a boundary of the router's first-pass worker grid (7 GCells of 0.57 um). The
       124 access points of that pin (over all the cell's access patterns) lie west of it,
       the nearest at 47.871 um. The worker east of the
       boundary takes the pin in from the wire end and finds no access point inside its box.
       Pin access itself finds a point on every pin (none without one, in the base routing
       and in the change). Routing therefore runs in a new session for each attempt
       (``flow/eco_route.tcl``). An attempt stopped by DRT-1231 removes the wires of the named
       nets and writes the database back with a retry marker, and the next session routes
       those nets from their guides.
     - run 14: the first attempt stopped at 30% of its first pass with DRT-1231 on
       ``net11642``; the second, in a new session, routed to 0 violations in 2,495 s. The
       new-session routing is cleared of T-7: run again alone on the database that the stopped
       attempt wrote, it kept every min-area patch (138,555 in its DEF). Run 17: the same stop,
       then 0 violations in the second attempt. ``runs/17_eco_access_scan.py`` lists every
       routed pin in this position. Round 1 was run again alone on run 17's routed database
       (6 min, 4.3 GB, the same 385 legalized cells), and on the database that it hands to
       the router (82,590 routed nets) the scan finds this one pin. It finds none in the
       databases that each round of run 17's change routed, and round 2 routed in one attempt.
       Run 19 (new netlist and tree): the first attempt of round 1 stopped in its second pass
       with DRT-1231 on ``u_builder.u_merge.stage_keys[311]$_DFFE_PP_/SI``; the retry in a
       new session routed to 0 violations, and round 2 routed in one attempt. Runs 20 and 21
       (the same netlist and tree): the first attempt stopped on
       ``gen_encode[3].u_lane.g_piece[6].piece[17]$_DFF_P_/SE`` (``net11910``), and the retry
       routed to 0 violations; the position of that pin was not scanned. Run 22 (a new tree):
       the first attempt of round 1 stopped on
       ``gen_hist[3].u_lane.clear_address[0]$_SDFFE_PP0P_/SE`` (``net12079``), and the retry
       routed to 0 violations; the position of that pin was not scanned. Run 24 (a new tree):
       both rounds routed to 0 violations in their first attempt, with no DRT-1231, so the
       retry did not run; this is no fix, since nothing in the change was altered for it
   * - T-2
     - The setup repair of the engineering change met +5.1 ps on estimated wires, and the
       rerouted net to the workspace macro's write data lost it (-10.3 ps extracted).
     - medium
     - fixed
     - After routing, the change extracted the new wires and repaired setup by threshold
       swaps alone, which keep every outline and pin shape (a swap to another drive strength
       was taken back). Run 14: setup met in every mode and corner at sign-off with 31 swaps,
       and a test since clears the swap of T-7.
     - sign-off's ``slack``
   * - T-3
     - The dense grid had never been through the kit's deck. Its wide straps and via arrays
       give about 113,000 raw markers of via-width rules (AUX.2), and the cells about 15,000
       spacing markers; sign-off counts none of them, since stock blocks break them too. It
       counts two M6.W.3 markers at (84.94, 50.77) um.
     - medium
     - fixed in the tree stage
     - The markers are the ends of a 100 x 64 nm M6 piece at the halfway trunk buffer's
       output: the trunk's rule gave M6 and M7 a width of 64 nm, an even multiple of the
       minimum, which M6.W.3 and M7.W.3 reject and the kit's width table leaves out. The
       engineering change set the rule to 32 nm with its 64 nm spacing and routed the trunk
       again (runs 14 to 17). The tree stage now builds the rule at 32 nm itself, and the
       change keeps its step as a guard, which acts only on a rule wider than the minimum
       (V-7).
     - run 14: no M6.W.3 marker (sign-off's ``drc``, 104 of 520 windows). Run 18: the tree
       stage alone, on placement parasitics, which show no layout. Run 19: the change found
       no trunk net to route again, and sign-off's ``drc`` lists no M6.W.3 or M7.W.3
       marker (104 of 520 windows)
   * - T-4
     - Each macro gate is the slowest gate of its leaf (25 fF of SRAM clock pin behind an
       ICGx4, about 49 ps), and for three macros the driving registers alone spread over 44
       to 47 ps, so every gated SRAM pin lies 21 to 52 ps after its drivers.
     - medium
     - open
     - Two attempts missed the 20 ps. The flow's own step (each macro gate at its nearest
       leaf level) gives 54.7 ps at SS and 41.4 ps at FF in run 17, extracted. A tree-stage
       step that narrows each macro's driver spread and sizes and feeds its gate by measured
       arrival reached 22.6 ps at SS on placement parasitics, with 1,746 more hold cells and
       pins early at FF. A third step that moved each macro's drivers onto copies of their
       bank gates was tried, but its script was lost, so its figures are withdrawn. Neither
       trial is taken. A macro's drivers lie 60 to 100 um apart, so the item stays open in
       ``signoff/pending``. A fourth attempt moves each macro gate, after the tree is
       balanced, to the clock net that brings its SRAM pins nearest the middle of its
       drivers' arrivals (``runs/24_macro_gates.rst``). With direct moves (run 24, built
       through sign-off) 10 of 17 gates moved and the mean offset fell from 44.7 to 35.6 ps
       on placement parasitics, but the literal buffers found no net early enough within
       80 um, so the worst stayed at 53.5 ps. Through a feed buffer at the chosen net (trial
       B, the tree stage of ``0a2b96d``) every gate moved and the worst came to
       29.8 ps at SS and 26.1 ps at FF, with fewer hold cells and 7.7 ps less skew. The
       drivers of one macro alone spread over 24 to 44 ps, so a centred pin still lies up
       to 22 ps from one of them, and the plan's 20 ps needs the drivers themselves closer
       in arrival. Extracted, the fourth attempt did not hold: run 24 (direct moves) read
       65.0 ps at SS and 71.1 ps of skew, against 59.0 and 66.9 ps without the step
       (release 1.1); runs 25 and 26 (feed buffers) read 55.2 ps at SS and 82.1 ps of skew,
       over the 80 ps limit, and the feed buffers drew 0.145 mW after the tree stage on run
       25's placement (estimate). The step is no longer in the tree stage: each macro gate
       stays where the tree builder put it: run 27 reads 80.0 ps at SS and 65.1 ps at FF, and
       run 28 (release 1.2, with the split nets above the leaves) 63.2 and 41.8 ps.
     - ``checks/clock_tree.tcl`` (SRAM offset), run 17 and ``runs/17_release.rst``, run 24
       and ``runs/24_macro_gates.rst``, runs 25 and 26 (``runs/25_build_rate.rst``,
       ``runs/26_eco_fanout.rst``, ``runs/26_tree_trials.rst``), runs 27 and 28
       (``runs/27_clean_run.rst``, ``runs/28_release.rst``)
   * - T-5
     - 113 clock pins at TT carry more than 60 ps of slew, worst 112.0 ps in
       ``u_workspace``'s collar (run 07: 12 pins).
     - medium
     - partly fixed in the tree stage
     - The worst pin sits on ``clknet_leaf_7_core_clk_regs``, whose BUFx16f drives 60
       registers over 20 x 28 um: the tree builder's clusters of up to 60 sinks within 50 um
       are too large for 60 ps at TT. The change reads every clock pin's slew at TT in a
       session of its own and splits each net over 52 ps by a copy of its driver (35 nets).
       The tree stage now carries the fix at the cause: leaves of 30 registers within 30 um,
       ICGx5 copies over 24 registers and no register on a branch net. The change keeps its
       split as a guard (V-7). In run 19 it still split 8 nets: gate copies of 29 to 32
       registers on an ICGx5 (52.5 to 58.8 ps at TT) and ``clknet_leaf_13_core_clk``, a
       BUFx12f leaf that drives 14 clock gates and an inverter over 22 x 30 um (90.3 ps).
       Run 21 split the same 8 nets; their causes are in ``runs/22_tree_sizing.rst``. The tree
       stage now copies a gate for at most 24 registers (an ICGx4), clusters the gates by 16
       within 50 um, keeps every buffer that drives gates at BUFx16f and raises a buffer that
       drives more than four tree buffers to BUFx24, and moves any gate left on a branch net
       to its nearest gate leaf.
     - run 14: sign-off's ``clocks`` passes; worst 51.8 ps at TT in the change's first
       attempt (own session). Run 18 (the tree stage alone, placement parasitics, an
       estimate that reads routed slew low): no clock net over 52 ps at TT, worst 51.3 ps.
       Run 19 (routed): the change split 8 nets, against 35 in run 17, and sign-off's
       ``clocks`` passes with 51.7 ps at TT. Run 21: the same 8 nets split, and
       ``clocks`` passes with 51.3 ps at TT. Run 22 (that tree stage on run 21's placement): the
       change split 1 net, ``clknet_leaf_13_core_clk``, a BUFx16f leaf of 13 gates at 57.5 ps
       at TT, and sign-off's ``clocks`` passes with 49.0 ps at TT
   * - T-6
     - The change's repair read the extracted parasitics of the split clock nets, their
       parents and the copied gates' scan-enable nets by name, that is of their old pins, and
       saw hold met at +10 ps and every slew met. Routed: hold -9.2 ps at FF behind the
       split leaf ``clknet_leaf_11_core_clk_regs`` and up to 343 ps of slew on 15
       scan-enable pins.
     - medium
     - fixed
     - The rewired nets are left out of the parasitics read over the estimate, and slew is
       repaired 10% inside its limit. Run 14 still ended at -12.6 ps of hold at SS on
       ``scan_in[6]`` to the first flop of chain 6, -8.6 ps at FF on nine endpoints, and
       325.5 ps on six scan-enable pins: the placement estimate of the split drivers' parent
       nets and of the scan-enable nets stays short of the routed wires. A second round of
       repair now reads the first round's extracted wires (on run 14's result: one slew miss
       and 60 hold misses, mended with 52 cells).
     - run 16, sign-off's ``slack`` and ``electrical``
   * - T-7
     - Run 14's final database has nine M2 wires or vias that its GDS lacks (KLayout joined
       short path segments while reading the DEF) and thousands of new spacing and
       enclosure markers on M2 to M4 and V1 around (160, 86) um; a second round of the change
       on such a database began its routing with 2.59 million violations and 298
       ``Error2: bp.y() >= ep.y()`` lines. Run 13's database, without the threshold swap, had
       none of this.
     - high
     - fixed
     - The routed database had lost the detailed router's min-area patches: 165 patch
       rectangles in its DEF against 138,455 in the flow's routed database. Routing the
       stopped attempt's database again in a new session kept them (138,555), and extracting
       that result and writing its DEF dropped them (165), with or without the threshold
       swap's detach and attach. Run 14's routing session extracted for the threshold swap
       and then wrote its database, where run 13's session had written its database before
       extracting. Extraction now runs only in sessions that write a SPEF and no database.
     - run 16, sign-off's ``routing``, ``lvs`` and ``drc``

Review of release 1.0
=====================

The release review worked through release 1.0 (run 17) twice: its hand-off as the top-level
owner receives it (V-1 to V-4), and its documents, records and open items against the
repository and run 17's own reports (V-5 to V-8). V-9 was found later, while run 18 measured
the leakage recovery on run 17's database. V-10 and V-11 were found in the first release 1.1 run (run 19)
and in run 20, which tried the fix of V-10, and V-12 in run 22. The figures are from run 17's database unless a
row names another run.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 9 22 22

   * - ID
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - V-1
     - ``views/sdc/func.sdc`` was a copy of ``constraints/func.sdc``. Read at the top level,
       it sources ``core_clock.sdc``, which sources ``/opt/signoff/sdc.tcl``, the sign-off
       tool's installed helper, and counts the port budgets from a register that the helper
       finds on the routed block. Without the helper the file stops at that line, and the
       BIST select's case analysis is found by a loop over the block's registers.
     - high
     - fixed
     - ``make views`` writes self-contained SDC of ``func``, ``shift`` and ``bist`` at each
       corner, with every budget resolved to a number on the final database (for example
       700.7 ps for the 400 ps input budget of ``func`` at SS), the select pins named, and
       the run and mean arrival in the header.
     - ``checks/views.tcl`` reads each file in a bare ``sta`` session. Bad inputs
       ``views_source`` (a file that sources ``common.sdc``) and ``views_port`` (an input
       delay removed) fail it. Port slacks equal sign-off's reading within 0.001 ps
       (``func`` at SS, ``shift`` at FF)
   * - V-2
     - The hand-off had Liberty models of ``func`` only, with every arc on ``clk`` and
       ``scan_en`` held. A top level that times scan shift on ``scan_clk`` finds no arc of
       the block on that clock, so its shift paths into and out of the block go untimed.
     - medium
     - fixed
     - Models of ``shift`` at SS and FF, each written in a session of its own from the
       mode's constraints without input drivers. ``bist`` is served by the ``func`` models,
       since it differs from ``func`` only inside the block.
     - ``checks/views.tcl``: 155 ports in each of the four models, 152 with arcs to
       ``scan_clk`` in ``shift``. A scratch ``bist`` model at SS matched ``func``'s 541
       tables except four setup values, 0.2 ps longer
   * - V-3
     - ``checks/ir_maps.py`` and ``checks/scan_flush.py`` import ``numpy``, which neither the
       README nor ``model/requirements.txt`` named. In an environment built from that list,
       ``checks/ir_maps.py`` stops with ``ModuleNotFoundError: No module named 'numpy'``,
       so ``make views`` stops at the drop maps and ``make checks`` fails two checks.
     - medium
     - fixed
     - ``requirements.txt`` pins every package that the checks, views and model import
       (``numpy``, ``pytest``, ``zstandard``). The README names it and CI installs from it.
     - A fresh virtual environment installed from ``requirements.txt`` imports all three,
       and ``make -n test`` runs in a clean clone with an empty home folder
   * - V-4
     - A clean ``make signoff`` makes the views without ``RUN``, so the manifest reads
       ``run: unnamed`` and the views check fails with ``FAIL manifest run unnamed``. The
       target then ends non-zero on a complete run.
     - medium
     - fixed
     - The views are named by the commit that made them (``commit abc1234``) unless
       ``RUN=NN`` is given, and a given name is kept for later calls.
     - ``make views`` twice on run 17's files: the second call rebuilds nothing, and
       ``make check-views`` passes
   * - V-5
     - The integration notes gave the signal wire length by layer of run 17 from a short
       script in a scratch folder, which is not part of the repository, so the figures could
       not be made again from a checkout.
     - low
     - fixed
     - The table now cites sign-off's own ``wire_length_M2_um`` to ``wire_length_M7_um`` of
       run 17. They equal the figures that stood there (114 mm of M2 to 21 mm of M7, 636 mm
       in all), and run 17's record no longer names the script.
     - the integration notes' figures against the ``wire_length_M*_um`` figures in run 17's
       sign-off report (113,893 to 20,918 um, 635,892 um in all, none on M1, M8 or M9)
   * - V-6
     - The figures of the third SRAM clock-offset attempt stood in ``signoff/pending``, the
       README, T-4 and run 17's record, while the script that made them lived in a scratch
       clone outside the repository. The figures of an open item could not be made again.
     - medium
     - fixed
     - The script could not be recovered, so the figures are withdrawn in all four places
       (``987782a``). Each keeps a sentence that the attempt was made.
     - T-4 and the ``own:clock_tree:sram_offset`` row of ``signoff/pending``
   * - V-7
     - Two causes were mended only by the engineering change on the routed database: the
       tree stage's leaf clusters of up to 60 registers (T-5, 35 clock nets split in run 17)
       and the trunk rule's 64 nm width (T-3). A database routed without the change carries
       up to 112.0 ps of clock slew at TT (run 13) and two M6.W.3 markers.
     - medium
     - trunk rule fixed, slew partly fixed
     - Both fixes moved into the tree stage: leaves of 30 registers within 30 um, ICGx5
       copies over 24 registers, no register on a branch net, and the trunk rule at 32 nm
       with 64 nm spacing (run 18's tree stage record). The change keeps its split and its
       rule step as guards.
     - run 18 on placement parasitics: no clock net over 52 ps at TT, worst 51.3 ps, on an
       estimate that read at most 53.9 ps on run 17's tree and so reads routed slew low.
       Run 19: no trunk net to route again and no M6.W.3 or M7.W.3 marker at sign-off, but
       the change still split 8 clock nets over 52 ps at TT (T-5), so the slew half stays
       open. Run 22: the change split 1 net (T-5), so the slew half stays open. Run 24: 2 nets,
       the same leaf of 13 gates and a branch net that the macro gate step loaded with two
       gates' long stubs (``runs/24_macro_gates.rst``)
   * - V-8
     - T-1 (DRT-1231 in the change's first routing attempt of every run) named the pin,
       ``gen_hist[0].u_lane.write_word[59]$_DFF_P_/SE``, but not why the router stops on it.
     - low
     - handled
     - The cause is the router's. The net's wire ends on the pin at a boundary of the first
       pass's worker grid, and every access point of the pin lies west of it, outside the
       box of the worker that takes the pin in (T-1 gives the evidence). The new-session
       retry stays as the fallback.
     - T-1, and ``runs/17_eco_access_scan.py``, which lists every routed pin in that
       position
   * - V-9
     - ``checks/timing_session.tcl`` reads hold in ``func`` on run 17 at -1.3 ps at SS,
       +0.5 ps at TT and -7.8 ps at FF, where sign-off reads +11.4, +12.9 and +3.9 ps. The
       required times agree, and at the worst endpoints (the scan inputs of
       ``u_builder.ring[6]`` at SS, ``u_lit_buf1.u_collar.group_mismatch[14]`` at FF) the
       data arrives 11.8 to 13.7 ps earlier in the check session.
     - medium
     - fixed
     - The session read the SDC before the SPEF, and sign-off reads the SPEF first. The
       SDC's ``at_mean_arrival`` picks the register nearest the mean clock arrival as the
       reference pin of every port budget, and without wires the session picked an earlier
       one: on run 17 at FF, ``u_builder.u_describe.prepared_bits[0]`` at 165.1 ps against
       sign-off's ``u_builder.out_words[195]`` at 176.8 ps, so the scan inputs' data came
       11.7 ps earlier. Only paths from ports carried the gap, the worst of them from
       ``scan_in``. ``checks/timing_session.tcl`` now reads the parasitics before the SDC.
       The threshold swaps and the RVT Liberty play no part (run 18).
     - ``runs/21_session_order.tcl`` on run 17's sign-off database and parasitics, ``func``:
       with the old session -1.28 ps at SS and -7.82 ps at FF, with the new one +11.41 and
       +3.90 ps, sign-off's figures. TT was not run again, since the session loads SS and FF
       only. ``checks/clock_tree.tcl``, ``checks/bist_paths.tcl`` and
       ``checks/placed_power.tcl`` load the same session
   * - V-10
     - The first release 1.1 run (run 19) put the port registers of ``func`` up to 41.8 ps from their mean
       clock arrival at SS against the plan's 30 ps, which release 1.0 met (22.6 ps). The
       earliest were the output interface's five registers on the port branch's BUFx24
       SLVT, which the tree stage builds at a fixed cell while its new leaves moved the mean
       6.8 ps later.
     - medium
     - fixed
     - The tree stage gives each clock driver of a port register (port branch buffer, leaf
       or gate) more than 15 ps from the mean the cell, SLVT or LVT, with or without a BUFx2
       in front, that brings its port registers nearest the mean.
     - run 21, release 1.1 (clean checkout, sign-off's port skew): 28.7, 24.4 and 23.1 ps at
       SS, TT and FF in ``func`` and ``bist``, earliest ``u_formatter.busy``, whose leaf lay
       inside the 15 ps window on placement parasitics (``runs/21_release.rst``); run 20's
       renamed copy gave the same figures
   * - V-11
     - Run 20's tree stage named each new delay buffer like its net. The written netlist
       then held a cell and a wire of one name, and sign-off's netlist checks stopped on
       it, with no parasitics read for the three nets.
     - high
     - fixed
     - The buffers are ``clock_port_delay_buffer_N``, and ``flow/name_check.tcl`` stops the
       tree stage on any net named like an instance.
     - ``flow/name_check.tcl`` fails on run 20's ``4_cts.odb`` (FLW-0038, 3 nets) and
       passes on run 19's. Run 21: the tree stage passed it, sign-off's netlist checks passed,
       and the change's sessions read the three delay nets' parasitics without ``STA-1652``
   * - V-12
     - Run 22's leakage recovery stopped the engineering change with FLW-0071: after 50
       rounds of taking back swaps on the paths below a margin it still took back 1 to 9
       swaps a round. Run 21 had settled in 44 of its 50 rounds.
     - medium
     - fixed
     - Each round read only the worst path to each endpoint below the margin, so taking back
       its swaps uncovered the next path to the same endpoint in the following round. Each
       round now reads up to ten paths to each endpoint (``flow/eco_power.tcl``).
     - run 22, the recovery alone again on the same database: 8 rounds from SLVT to LVT and
       27 from LVT to RVT, leakage at SS 0.856 mW from 1.294 mW, no slew violation

Review of the mended builder's layout
=====================================

Runs 25 to 27 laid out the mended table builder. Run 27, a clean checkout, passed every
sign-off check but the macros' power goal, and its own clock check found L-1. The figures are
from run 27 unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 9 22 22

   * - ID
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - L-1
     - Skew 85.9 ps at SS against 80: the ungated registers on
       ``clknet_leaf_3_core_clk_regs`` at 261.7 ps, the registers behind the gate copy
       ``_069561__cluster_5`` at 347.5 ps (extracted). The tree stage had estimated both
       within 65 ps.
     - medium
     - fixed
     - The gate copy sits below the far leaf of ``clknet_2_0_0_core_clk``, a second-level
       net of 10 leaf buffers over 90 x 44 um, whose routed wire (M5 and M6, 93 vias, about
       2 kohm to the far loads) gave 139 ps of slew and 44.7 ps of wire delay at SS against
       101 and 31.0 ps estimated. The leaf was left early by the one-pass balance after its
       eight siblings' delay buffers lightened their net. The tree stage now splits each net
       above the leaves over 80 ps at SS by a copy of its driver, and repeats the balance up
       to three passes (``c119d71``, ``runs/28_release.rst``).
     - ``checks/clock_tree.tcl``: run 28 (release 1.2) reads 65.8 ps at SS and 44.7 ps at FF
       in every mode, insertion 327.5 ps; on run 28's routed database before the engineering
       change, 68.0 and 49.2 ps
   * - L-2
     - The macros' power goal (release 1.0's 59.97 mW) read 59.999 mW: the mended builder
       sends the workload's sections every 2,576.2 cycles against 2,580.0 with the same
       SRAM accesses, so the same energy falls in a window 0.12% shorter.
     - low
     - fixed
     - The goal bounds the macros' power at release 1.0's power window of 24,216 ns, with
       the specification's fixed SRAM figures (33.8 mW) left out of the scaling
       (``063d326``).
     - sign-off's ``goals``: 59.967 mW on run 27's figures; 59.966 mW in run 28 (release 1.2)
