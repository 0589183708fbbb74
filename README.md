# Fecamp-HLE

![Routed layout of release 1.1 (run 21)](runs/21_final.png)

Fecamp-HLE is the four-stream Huffman literal encoder of one Zstandard compression channel.
It takes literal sections of up to 8 KiB on a 32-bit AXI4-Stream, counts them in four
histogram lanes, builds a Huffman code limited to 11 bits for each section, and sends a
Zstandard literals section (header, tree description, jump table and four bitstreams) on a
64-bit AXI4-Stream, or a raw or RLE section where coding does not pay. It is one flat ASAP7
block at 1.0 GHz with 13 SRAMs, taken from SystemVerilog to GDS through
OpenROAD-flow-scripts with the project's own Tcl hooks.

The specification is [doc/plan.rst](doc/plan.rst), the port-level behaviour is
[doc/interface.rst](doc/interface.rst), and the review findings with their coverage are in
[doc/design_review.rst](doc/design_review.rst). Runs and their records are in
[runs/](runs/runs.rst).

## RTL freeze

The RTL is frozen at commit `347269f`. The core outline, 253.206 x 194.940 um, follows from
53% utilization of that RTL's synthesized cells plus the macros at an aspect of at most 1.3
(derived in [doc/plan.rst](doc/plan.rst), section Floorplan) and is set in
`flow/floorplan.tcl`. After the freeze an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message. The table builder changed in `03da781`
and `504c860`, because full sections with a deep tree came every 2,627 cycles against the
specification's 2,600 ([runs/25_build_rate.rst](runs/25_build_rate.rst)).

## Targets and results

Release 1.1 is run 21 ([runs/21_release.rst](runs/21_release.rst)): `make signoff` from a
clean checkout with an empty build folder (the views and the own checks run inside it), then
`signoff run signoff/fecamp_hle.toml --release`. The checkout was `083cc03`, moved during
placement to `bf56dfe`, which changes no flow input up to the routed database (the record
gives the detail), so the run and its views are named by `bf56dfe`. It cuts the
standard-cell power by 21.5% against release 1.0 and passes sign-off (`SIGNOFF PASS`, 28
checks with this release's power goals; 29 in the release run). One own target is missed
and stands in [signoff/pending](signoff/pending): the SRAM clock pins against their drivers,
missed in 1.0 as well. Release 1.1 is therefore not fully signed off against the plan. The
bench of this checkout also shows that release 1.1's table builder misses the sustained rate:
full sections with a deep tree come every 2,627.1 cycles against 2,600, where the old
measurement had read 2,505 on the workload alone.

`main` holds the mended table builder (`03da781`, `504c860`). Run 27
([runs/27_clean_run.rst](runs/27_clean_run.rst)), `make signoff JOBS=11` from a clean
checkout of `70f8261` with an empty build folder, is `main`'s layout: the tree stage without
the macro gate step, and the engineering change that splits every data net of more than 100
loads (`c892f72`). With the pending file's met row removed, sign-off gives `SIGNOFF OPEN` (28
checks pass).
Every sign-off check passes except `goals`, which stays open on the macros' power (59.999 mW
against 59.97; see Open below). The own clock check fails on skew (85.9 ps) and the SRAM
offset (80.0 ps). These stand in [signoff/pending](signoff/pending), so run 27 is no release
and nothing newer than release 1.1 is signed off. Release 1.1 builds from `bf56dfe`; runs 22
and 24 to 27 are newer trees of `main`. Run 25 ([runs/25_build_rate.rst](runs/25_build_rate.rst))
laid out the mended builder with the macro gate step's feed buffers and failed sign-off on one
data net's slew; run 26 ([runs/26_eco_fanout.rst](runs/26_eco_fanout.rst)) took run 25's
routed database through the change that splits that net and missed both power goals (71.248
mW against 71.2, the macros 60.000 mW against 59.97).
Release 1.0 is run 17 ([runs/17_release.rst](runs/17_release.rst)),
`make signoff` from a clean checkout of `dc5912a`; that commit still builds it. Run 19 (`65db7fb`,
[runs/19_release.rst](runs/19_release.rst)) was the first release 1.1 and missed the port
registers, which run 21 meets. Every figure in the table comes from the named run unless the
row names another source. Figures that rest on the typical-only SRAM views are estimates.

| target | specification | release 1.1 (run 21) | run 27 (`main`, not signed off) |
| --- | --- | --- | --- |
| clock | 1.0 GHz, setup slack 0 or more | +2.6 ps, worst of every mode and corner (sign-off) | +7.8 ps (sign-off) |
| hold | 0 ps or more at every corner | +9.8 ps, worst of every mode and corner (sign-off) | +10.8 ps (sign-off) |
| slew | at most 320 ps on data, 60 ps on clock pins | no pin over (sign-off's `electrical`); worst clock pin 51.3 ps at TT | no pin over, worst data pin 317.5 ps at SS (sign-off's `electrical`; run 25: one net over, 363.5 ps at FF); worst clock pin 51.3 ps at TT |
| `section_cycles` (full coded sections back to back) | at most 2,600 | **2,627.1** on the deep-tree kind, workload 2,580.0 (this bench on release 1.1's RTL; sign-off read 2,505, the old figure) | 2,586.8, the slow-limit kind (sign-off's bench figure; workload 2,576.2) |
| full sections that overflow a stream, back to back | at most 2,600 | 2,595.0 (this bench on release 1.1's RTL) | 2,582.0 (the bench's overflowing kind) |
| cells | about 50,000 (limit 100,000) | 74,596 at synthesis, 81,714 routed (taps, decap and fill left out) | 74,631 at synthesis, 82,293 routed |
| outline | aspect at most 1.3, 53% utilization | the same core, 54.2% routed | the same core, 54.3% routed |
| insertion delay | at most 350 ps | 330.7 ps in `func` and `bist`, 329.1 ps in `shift` at SS; 230.1 ps at FF (own check, extracted) | 347.5 ps at SS, 254.6 ps at FF (own check, extracted) |
| skew, SRAM clock pins included | at most 80 ps | 66.9 ps at SS, 53.0 ps at FF | **85.9 ps** at SS, 75.6 ps at FF |
| SRAM clock pins against the registers that drive them | within 20 ps | **59.0 ps** at SS, **41.2 ps** at FF | **80.0 ps** at SS, **65.1 ps** at FF |
| port registers against their mean arrival | within 30 ps | 28.7, 24.4 and 23.1 ps at SS, TT and FF in `func` and `bist`, 254 registers (sign-off's port skew, whose own bar is 50 ps; run 19: **41.8 ps** at SS) | 24.0, 22.3 and 22.8 ps at SS, TT and FF in `func` and `bist`, 255 registers (sign-off's port skew) |
| SLVT share | at most 35% of cells | 2.7% (LVT 35.5%, RVT 61.8%) | 3.8% (LVT 33.4%, RVT 62.9%) |
| scan | 16 chains within one flop | 14 chains of 820 and two of 821, shifted through on the final netlist | 16 chains of 827 and 828, shifted through on the final netlist (own check) |
| hold delay cells | about 6,000 | 7,526, of them 200 at SRAM inputs | 7,849, of them 328 at SRAM inputs |
| IR drop | at most 2.4% at simulated power | 1.36% on VDD, 1.12% on VSS at 70.3 mW (estimate) | 1.44% on VDD, 1.32% on VSS at 71.06 mW (sign-off and own drop maps, estimate) |
| power in the workload run at SS | at most 71.2 mW, standard cells at most 11.3 mW (release 1.1 goals) | 70.3 mW, standard cells 10.4 mW (estimate) | 71.06 mW, standard cells 11.06 mW (estimate) |
| routing, DRC, LVS | clean | the router's 0 violations; sign-off's `routing`, `drc` and `lvs` pass (the deck's raw output lists markers of rules that stock blocks break as well, which sign-off does not count) | the router's 0 violations; sign-off's `routing`, `drc` and `lvs` pass |
| gate-level simulation, equivalence | passing | pass; every bench run on the final netlist from four starts, the BIST runs among them | pass (sign-off's `gatesim` and `equiv`) |
| netlist against RTL (`rtl`) | proved | proved (sign-off's `rtl` on the final netlist) | proved (sign-off's `rtl`) |
| clock gating | register banks and SRAM clocks gated, one ICG level | 12,379 of 13,126 registers and 17 of 17 SRAM pins (floorplan check on the placed design), one ICG level (own clock check) | 12,500 of 13,249 registers and 17 of 17 SRAM pins (floorplan check in CI), one ICG level |
| bench, coverage, mutants (in CI) | every run passes, 90% lines and branches | 12 runs pass; lines 99.0%, branches 98.2%, mutants 90.0% (sign-off) | 12 runs pass; lines 99.1%, branches 98.3%, mutants 90.0% (sign-off) |
| power virus | draws the most standard-cell power of the bench runs | 10.05 mW against at most 8.74 mW for the other 11 runs (own check on the final netlist with run 21's parasitics, SS, estimate) | 10.65 mW against at most 9.34 mW for the other 11 runs (own check, run 27's parasitics, estimate) |

Misses are in bold.

### Power split

Sign-off's instance power of the workload run at SS, split by `make power-split`
(`power/split.py`; run 17's full split is in [runs/17_power_split.rst](runs/17_power_split.rst)):

| kind (mW) | release 1.0 (run 17) | release 1.1 (run 21) |
|---|---|---|
| clock tree | 3.259 | 2.701 |
| clock gates | 1.317 | 1.359 |
| flops | 4.464 | 3.020 |
| logic | 2.863 | 1.979 |
| data buffers | 1.174 | 1.199 |
| hold cells | 0.157 | 0.129 |
| standard cells | 13.233 | 10.386 |
| of it leakage | 1.369 | 0.877 |
| sign-off's groups: clock network, sequential, combinational | 4.576, 4.464, 4.193 | 4.059, 3.020, 3.307 |
| macros (Liberty plus the specification's figures, estimate) | 59.967 | 59.963 |

Three changes made the difference. Register enables were narrowed to the cycles that load
(the histogram lanes, the builder's merge, windows and output queue, the run sorter, the
collars' compares, the encode lanes' entries and the description read), so gated flops see
fewer clock edges: the builder fell from 3.23 to 2.02 mW and the histogram lanes from 1.74
to 1.15 mW. The tree's buffers are BUFx12f instead of BUFx16f. The engineering change ends
with a leakage recovery that raises cells off the critical paths to LVT or RVT
([runs/18_vt_recovery.rst](runs/18_vt_recovery.rst)), and leakage fell by 0.49 mW.

## Status

The flow runs from RTL to GDS with its own hooks: scan chains stitched after global
placement and again along the built tree, a trunk and a tree in which every clock gate is a
sink, each port register's clock driver set to the threshold and delay nearest the mean
arrival, timing repair with the built tree, setup and hold repair at global routing in all
three modes, routing on M2 to M7 and power on a dense M8 and M9 mesh under a bump array, then
an engineering change on the routed database before the GDS, in two rounds, and a leakage
recovery that raises cells off the critical paths to a higher threshold. `make test` passes
in CI.

Release 1.1 (run 21, commit `bf56dfe`) passes sign-off with this release's power goals, and
every figure in this README's table comes from it unless the row says otherwise. Its
hand-off views, with self-contained constraints of each mode and corner and timing models of
`func` and `shift`, pass the views check
([runs/21_views_manifest.txt](runs/21_views_manifest.txt)). The release run
(`signoff run --release`) gives `SIGNOFF PASS` with 29 checks passing, the recorded figures
among them. Sign-off does not judge the project's own rows, and the SRAM offset is missed,
so release 1.1 is not fully signed off against the plan. Closed in this release:

- Standard-cell power 10.39 mW against 13.23 mW in release 1.0 (-21.5%, target -15%), with
  the macros' power not higher (59.96 mW).
- The hand-off findings of the release review (design review V-1 to V-8): self-contained
  constraints, `shift` models, pinned Python packages, views named by the commit, the wire
  length by layer from sign-off's figures, the lost trial's figures withdrawn, the trunk
  rule and most of the clock slew fixed in the tree stage, and the router's part in T-1
  shown.
- Port registers (V-10, V-11): run 19 put `u_formatter.m_axis_tvalid` 41.8 ps before the
  mean at SS. The tree stage now gives each clock driver of a port register the threshold
  and delay that bring its registers nearest the mean, and names its delay buffers apart
  from their nets; run 21 reads 28.7, 24.4 and 23.1 ps at SS, TT and FF. The margin at SS is
  1.3 ps, on `u_formatter.busy`, whose leaf lay inside the step's 15 ps window on placement
  parasitics.
- The project's check session read hold 12 to 14 ps more pessimistic than sign-off on run
  17 (design review V-9): it read the SDC before the parasitics, so the port budgets counted
  from a reference register chosen without wires. It now reads them in sign-off's order and
  gives sign-off's hold on run 17 (+11.41 ps at SS, +3.90 ps at FF in `func`,
  `runs/21_session_order.tcl`).

Open:

- The macros' power goal: run 27 reads 59.999 mW against 59.97 (runs 25 and 26: 60.000 mW).
  The macros' energy per section is unchanged; their power rises because the mended builder
  sends the workload's sections every 2,576.2 cycles against 2,580.0. The goal holds release
  1.0's power at release 1.0's rate, so no layout meets it at the mended rate without fewer
  SRAM accesses per section. In the workload case 439 of 65,536 literals repeat the literal
  before them (0.67%), and 406 the literal four before them, in the same histogram lane
  (0.62%). A design that skipped the code-table read and the histogram update for such a
  literal would save about that share of the code tables' and histograms' clock energy,
  about 0.14 mW (estimate from the case's literals and run 26's instance power; not designed
  or simulated). Run 27 meets `power_mw` (71.056 mW against 71.2)
  and the standard cells' goal (11.057 mW against 11.3), where run 26 missed `power_mw`.
- Run 27 takes the macro gate step out of the tree stage, which meets `power_mw` but reads
  worse on the own clock check than run 26: skew 85.9 against 82.1 ps at SS and the SRAM
  offset 80.0 against 55.1 ps (release 1.1, also without the step: 66.9 and 59.0 ps). The
  skew pair is the same in both runs: the ungated registers of `gen_hist[2].u_lane` on
  `clknet_leaf_3_core_clk_regs` first (261.7 ps) and the `u_builder.list_pair` registers
  behind the gate copy `_069561__cluster_5` last (347.5 ps). Why those two come first and
  last was not traced. Insertion reads 347.5 ps at SS, 2.5 ps inside its limit.
- Run 25's data net over the slew limit (the BUFx24 `place12128` with 149 loads, 363.5 ps
  at FF) was left by the engineering change's `repair_design`, which only sizes the driver;
  the change now splits such nets, and run 27's worst data pin reads 317.5 ps at SS, on a
  clock gate's enable in the formatter.
- The sustained rate rests on the bench's five kinds of full section and on a search for
  slow length limits. No worst case of the build is proved; the slowest kind found comes
  every 2,586.8 cycles.
- Against release 1.0, three figures of release 1.1 are worse, though setup still meets its
  limit: setup slack +2.6 ps against +3.1 ps, the SRAM offset 59.0 ps at SS against 54.7 ps
  (both missed; at FF 41.2 against 41.4 ps), and 7,526 hold delay cells against 7,422 (both
  over the plan's 6,000). The power changes were not undone for them.
- SRAM clock offset: every gated SRAM clock pin lies up to 59.0 ps (release 1.1) and 80.0 ps
  (run 27) from the registers that drive its macro (limit 20 ps; 54.7 ps in release 1.0). Two attempts at the tree stage
  missed it, the closer at 22.6 ps at SS with placement parasitics. A third, which moved
  each macro's drivers onto gate copies, was tried, but its script was lost, so its figures
  are withdrawn. A fourth moves each macro gate, after the tree is balanced, to the clock
  net that centres its SRAM pins on their drivers' arrivals
  ([runs/24_macro_gates.rst](runs/24_macro_gates.rst)). Run 24 (direct moves, a clean
  checkout of `cfccf63` through sign-off) moved 10 of 17 gates; extracted, the moved code
  tables' pins came to 20 to 24 ps, but the worst pin, `u_lit_buf0`, reads 65.0 ps at SS
  and 48.4 ps at FF, and skew 71.1 ps at SS: worse than release 1.1. With feed buffers
  (`0a2b96d`) every gate moved and the worst came to 29.8 ps on placement parasitics, but
  55.2 ps at SS once extracted (runs 25 and 26), with 82.1 ps of skew. The step is no longer
  in the tree stage: run 27 reads 80.0 ps at SS and 65.1 ps at FF without it.
  The drivers of one macro spread over 24 to 44 ps by themselves, so only drivers closer in
  arrival (a placement that groups them, or a register stage beside each macro) can meet
  the 20 ps.
- Clock slew at the tree stage: in release 1.1 the engineering change still splits 8 clock
  nets over 52 ps at TT (35 in release 1.0), gate copies of 29 to 32 registers on an ICGx5
  and one leaf that drives 14 clock gates (design review T-5). The tree stage on `main`
  now copies a gate for at most 24 registers and sizes the tree's buffers by their loads;
  run 22 ([runs/22_tree_sizing.rst](runs/22_tree_sizing.rst), that tree stage on run 21's
  placement, not a clean checkout) left the change 1 net to split, a leaf of 13 gates at
  57.5 ps, and passed sign-off with setup +5.2 ps, hold +10.5 ps, clock slew 49.0 ps and
  standard cells at 10.72 mW (10.39 in release 1.1). Extracted, its tree is later and wider
  than release 1.1's (insertion 335.6 ps, skew 69.0 ps, SRAM offset 63.6 ps at SS). It is
  not a release: it has no clean-checkout run, release run or full set of own checks. Run 24,
  with that tree stage and the macro gate step, left the change 2 nets: the same leaf of 13
  gates (52.9 ps) and the branch net that took two macro gates with 65 um stubs (65.0 ps).
  Run 27 (that tree stage without the macro gate step) left the change 7 nets, the worst
  `clknet_leaf_12_core_clk` at 77.1 ps at TT.
- Engineering-change routing: the router stops with DRT-1231 in round 1 of every run, on a
  pin whose access points all lie outside the box of the router worker that takes it in
  (T-1; `gen_encode[3].u_lane.g_piece[6].piece[17]` in run 21). The retry in a new session
  (`flow/eco_route.tcl`) routed to 0 violations in runs 14, 16, 17, 19, 20 and 21. In run
  24 both rounds routed in their first attempt, without the stop; nothing was changed for
  it. Runs 25 and 26 routed without the stop as well; in run 27 round 1 stopped on
  `net18529` and the retry routed it to 0 violations.
- The trunk takes 135.1 ps against its 100 ps budget, since both clock pins enter at the
  southwest corner, 193 um from the flops' centre; the insertion limit is met all the same.
- Hold delay cells: 7,526 in release 1.1 and 7,849 in run 27 against about 6,000 (run 07: 9,593).
- The design is about 74,600 synthesized cells against the plan's first estimate of 50,000
  (the limit is 100,000); the table builder takes about half (run 08).
- The input paths that steer the `s_axis_` and `m_axis_` handshakes have two to six logic
  levels where the plan asks for one or two. `s_axis_tready` and `m_axis_tvalid` leave their
  flops through one inverter. The plan (section Sizes and margins) gives the reason and
  run 07's slack at SS, at least 94.7 ps on these paths.
- Five mutants survive in run 21 (as in run 19, and the same five in run 25), within the bars, and one is set aside by sign-off without
  proof (an empty raw section's formatter segment). Each survivor is argued below to change nothing at
  the ports that the bench can reach. This is reasoning, and none of it was proved. Run 17's
  sixth survivor, a lost reset of one `split_finish` copy, is proved equivalent by sign-off in
  run 19.
  - The merger's `block_swap[5]` compare also swaps keys that differ only in bit 0. Such keys
    hold the same count and the two literals of one even pair, so they sit next to each other
    in one run and can meet only at unit 7 (the resident's last key against the new block's
    first), never at unit 5.
  - The assign walk's `list_valid0` held at 1 is hidden because the depth walk sets
    `list_position` to 0 before the assignment, which steps by two. The second leaf therefore
    always lies in the first window word, and `list_ok1` repeats `list_valid0`.
  - With `pair_request` held high in the encoder phase, the description reloads the same
    weight pair in every stage of a step. The pair index changes only when a step ends, and
    the code lengths are not written while the description runs.
  - With the final choice's first step lost, `compressed_size` keeps its power-up value. From
    an all-ones or all-zeros start the compare reduces to the threshold plus three or four
    bytes, which the build-time check already keeps below the raw size. Only a mid-range
    power-up value would turn a coded section raw, and the bench cannot set one.
  - An inverted background in `u_hist2`'s collar inverts both the written and the expected
    data, so a good macro passes and a stuck bit fails in either polarity. The histogram
    clear then overwrites what BIST left. Only a fault that starts between the last two reads
    of its word (two cycles apart) would show it, and the bench's faults start before the
    second BIST.

  The NCount writer's threshold after a zero run is caught by `fse_weight_gaps` (in the
  `sizes` run), whose weights leave a run of values unused.

## Sign-off and own checks

The machine's `signoff` command (version 1.6d) is the project's sign-off: only
`SIGNOFF PASS` from `signoff run signoff/fecamp_hle.toml` signs the block off. Items that
fail stand in [signoff/pending](signoff/pending), a row each with its figure.
`make signoff` builds from the checkout to GDS, runs every sign-off check in `func`, `shift`
and `bist` at the slow and fast corners with `--record` (figures in
[runs/signoff.csv](runs/signoff.csv), now run 27's), and then the project's own checks.
Release 1.1's recorded figures are the file as of `54d9735`.

The own checks cover only what sign-off does not measure, and `make bad-inputs` shows each
of them failing on an input made to break it. The block is one flat level, so timing across
a hierarchy of blocks does not apply. Routing layers are sign-off's own routing check.

| check | what it measures |
|---|---|
| `checks/scan_flush.py` | a shift through all 16 chains of the final netlist: lengths, inversions, every scan flop on exactly one chain |
| `checks/reset_x.py` | a four-state Icarus simulation of the final netlist: no control output unknown after reset |
| `checks/clock_tree.tcl` | insertion delay (at most 350 ps) and skew (at most 80 ps, SRAM clock pins included) in every mode and corner, ICG depth, each SRAM clock pin against the registers that drive its macro's inputs (within 20 ps), trunk delay |
| `checks/bist_paths.tcl` | the BIST select's paths to the SRAM pins, timed in `bist` and held off in `func` |
| `checks/hold_cells.tcl` | hold delay cells at the SRAM inputs and elsewhere |
| `checks/layout.tcl` | outline, aspect, utilization, pin sides, macro orientation, SLVT share (at most 35%) |
| `checks/power_sources.tcl` | the bump feed points of the drop analysis, and that the committed ones match the floorplan |
| `checks/views.tcl` | the hand-off views, with every port in the LEF and in each Liberty model, and each SDC read alone in a bare `sta` session (`checks/views_sdc.tcl`) |
| `checks/ir_maps.py` | a drop map of each rail from the sign-off drop run |
| `checks/ir_estimate.tcl` | a static drop estimate of one rail at a sign-off run's power, fed at the bumps, on a database with its own grid or a rebuilt one |
| `checks/placed_power.tcl` | the instance power of a placed database at SS, with the macros' clock energy, for the drop estimate before routing |
| `checks/power_runs.py` | the standard-cell power of every bench run, with the power virus the highest |

## Tools

The project needs the machine's `signoff` command (version 1.6d), OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, OpenSTA (`sta`, for
the views check), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3
with the packages pinned in `requirements.txt`:

| package | used by |
|---|---|
| `numpy` | the drop maps (`checks/ir_maps.py`, run by `make views` and `make checks`) and the scan flush (`checks/scan_flush.py`) |
| `pytest` | the model's test |
| `zstandard` | the model's test, which decodes every section |

`python3 -m pip install -r requirements.txt` installs them, as CI does in a fresh virtual
environment. No script imports KLayout's or OpenROAD's Python modules: the Tcl scripts run in
the `openroad` and `sta` binaries.

## Use

| command | what it does |
|---|---|
| `make test` | the test command of continuous integration: the model's test, the bench on RTL with coverage and mutants, the flow through global placement with the scan chains stitched, the early sign-off run on the placed database and the floorplan check |
| `make model-test` | the reference model's test, decoding every section with `zstandard` |
| `make cases` | writes the bench's inputs and expected outputs in `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `place-gp`, `place`, `cts`, `route`, `eco`, `finish` | flow stages in `build/flow`; `eco` repairs the routed database and reroutes the touched nets, and `finish` writes the final database and the GDS from it |
| `make signoff` | the flow to GDS, the full sign-off run with `--record`, then `make checks` |
| `make checks` | the own checks on the final database, netlist and views |
| `make bad-inputs` | each own check on a bad input, expected to fail |
| `make views` | the hand-off views in `build/views`: GDS, LEF abstract, Liberty of `func` (which serves `bist`) and `shift` at the slow and fast corners, netlist, SPEF, self-contained SDC of each mode and corner, drop maps; `RUN=NN` names the run, which is otherwise the commit |
| `make power-sources` | writes the bump feed points `signoff/power_sources.toml` from the floorplan |
| `make ir-estimate` | the drop estimate of both rails on the final database, with `IR_PDN=flow/pdn.tcl` on its grid rebuilt |
| `make power-split` | the standard-cell power of a sign-off run's workload by unit and kind (`power/split.py`) |
| `make power-estimate STAGE=4_cts` | the workload power of a stage's database before routing, from a gate-level simulation and placement parasitics, with the same split |
| `make ir-estimate-placed` | the same estimate and its drop maps on the placed database, at the placed power |
| `make early` | `signoff run --early` on the globally placed database |
| `make check-floorplan` | utilization, aspect, keep-outs, pin sides, macro orientation, scan flops and clock gates (test enable, one level, every SRAM clock pin gated) of the placed design |
| `make image`, `make final-image` | the pictures of the placed and the routed design in `runs/` |

`build/` may be a link to a cache folder. The flow's results are removed whenever the
content of the RTL, the constraints or the flow scripts changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | one module per file; `rtl/models/` holds the simulation models of the four SRAM types |
| `tb/` | the self-checking top-level testbench (12 runs) |
| `model/` | the bit-exact reference model, its test, the case generator and the search for slow length limits |
| `tests/cases/` | generated inputs and expected outputs of the bench, and the bad inputs of the own checks |
| `constraints/` | SDC of the modes `func`, `shift` and `bist` |
| `flow/` | ORFS configuration and hooks: floorplan, macros, pins, power grid, scan swap and stitching, clock tree, placement checks |
| `views/` | the scripts that write the hand-off views |
| `power/` | the power split and the workload estimate before routing |
| `checks/` | the project's own checks and their bad-input generators |
| `signoff/` | sign-off configuration, the specification's locked limits, the bump feed points and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, the layout pictures and the sign-off figures |
