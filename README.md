# Fecamp-HLE

![Routed layout of release 1.2 (run 28)](runs/28_final.png)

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

Release 1.2 is run 28 ([runs/28_release.rst](runs/28_release.rst)) and builds from
`59b5b85`: `make signoff JOBS=11` from a clean checkout of `c119d71` with an empty build
folder up to the engineering change's leakage recovery, then, in the same build folder, the
change's third round and its threshold step for slew that `59b5b85` adds, and `make signoff
JOBS=11` at `59b5b85` for the GDS, sign-off, the views and the own checks; then `signoff run
signoff/fecamp_hle.toml --release`. It carries the mended table builder (`03da781`,
`504c860`), which holds the sustained rate, and the tree stage that shortens the nets above
the leaves. Sign-off gives `SIGNOFF PASS` (28 checks; 29 in the release run). One own
target is missed and stands in [signoff/pending](signoff/pending): the SRAM clock pins
against the registers that drive them. Release 1.2 is therefore not fully signed off
against the plan.

Release 1.1 is run 21 ([runs/21_release.rst](runs/21_release.rst)) and builds from
`bf56dfe`; its table builder misses the sustained rate (full sections with a deep tree every
2,627.1 cycles). Release 1.0 is run 17 ([runs/17_release.rst](runs/17_release.rst)) and
builds from `dc5912a`. Every figure in the table comes from the named run unless the row
names another source. Figures that rest on the typical-only SRAM views are estimates.

| target | specification | release 1.2 (run 28) | release 1.1 (run 21) |
| --- | --- | --- | --- |
| clock | 1.0 GHz, setup slack 0 or more | +6.9 ps, worst of every mode and corner (sign-off) | +2.6 ps, worst of every mode and corner (sign-off) |
| hold | 0 ps or more at every corner | +10.3 ps, worst of every mode and corner (sign-off) | +9.8 ps, worst of every mode and corner (sign-off) |
| slew | at most 320 ps on data, 60 ps on clock pins | no pin over (sign-off's `electrical`), worst data pin 289.0 ps at SS; worst clock pin 51.2 ps at TT | no pin over (sign-off's `electrical`); worst clock pin 51.3 ps at TT |
| `section_cycles` (full coded sections back to back) | at most 2,600 | 2,586.8, the slow-limit kind (sign-off's bench figure; workload 2,576.2) | **2,627.1** on the deep-tree kind, workload 2,580.0 (this bench on release 1.1's RTL; sign-off read 2,505, the old figure) |
| full sections that overflow a stream, back to back | at most 2,600 | 2,582.0 (the bench's overflowing kind) | 2,595.0 (this bench on release 1.1's RTL) |
| cells | about 50,000 (limit 100,000) | 74,631 at synthesis, 81,771 routed | 74,596 at synthesis, 81,714 routed (taps, decap and fill left out) |
| outline | aspect at most 1.3, 53% utilization | the same core, 54.2% routed | the same core, 54.2% routed |
| insertion delay | at most 350 ps | 327.5 ps in `func` and `bist`, 326.0 ps in `shift` at SS; 225.2 ps at FF (own check, extracted) | 330.7 ps in `func` and `bist`, 329.1 ps in `shift` at SS; 230.1 ps at FF (own check, extracted) |
| skew, SRAM clock pins included | at most 80 ps | 65.8 ps at SS, 44.7 ps at FF (own check, extracted) | 66.9 ps at SS, 53.0 ps at FF |
| SRAM clock pins against the registers that drive them | within 20 ps | **63.2 ps** at SS, **41.8 ps** at FF | **59.0 ps** at SS, **41.2 ps** at FF |
| port registers against their mean arrival | within 30 ps | 17.6, 15.9 and 15.0 ps at SS, TT and FF in `func` and `bist`, 255 registers (sign-off's port skew) | 28.7, 24.4 and 23.1 ps at SS, TT and FF in `func` and `bist`, 254 registers (sign-off's port skew, whose own bar is 50 ps; run 19: **41.8 ps** at SS) |
| SLVT share | at most 35% of cells | 3.6% (LVT 34.3%, RVT 62.1%) | 2.7% (LVT 35.5%, RVT 61.8%) |
| scan | 16 chains within one flop | 16 chains of 827 and 828, shifted through on the final netlist (own check) | 14 chains of 820 and two of 821, shifted through on the final netlist |
| hold delay cells | about 6,000 | 7,257, of them 261 at SRAM inputs | 7,526, of them 200 at SRAM inputs |
| IR drop | at most 2.4% at simulated power | 1.14% on VDD, 1.08% on VSS at 71.09 mW (sign-off and own drop maps, estimate) | 1.36% on VDD, 1.12% on VSS at 70.3 mW (estimate) |
| power in the workload run at SS | at most 71.2 mW, standard cells at most 11.3 mW, macros at most 59.97 mW at release 1.0's power window (release goals) | 71.09 mW, standard cells 11.09 mW, macros at release 1.0's window 59.966 mW (estimate) | 70.3 mW, standard cells 10.4 mW (estimate) |
| routing, DRC, LVS | clean | the router's 0 violations; sign-off's `routing`, `drc` and `lvs` pass | the router's 0 violations; sign-off's `routing`, `drc` and `lvs` pass (the deck's raw output lists markers of rules that stock blocks break as well, which sign-off does not count) |
| gate-level simulation, equivalence | passing | pass (sign-off's `gatesim` and `equiv`) | pass; every bench run on the final netlist from four starts, the BIST runs among them |
| netlist against RTL (`rtl`) | proved | proved (sign-off's `rtl`) | proved (sign-off's `rtl` on the final netlist) |
| clock gating | register banks and SRAM clocks gated, one ICG level | 12,500 of 13,249 registers and 17 of 17 SRAM pins (floorplan check in CI), one ICG level (own clock check) | 12,379 of 13,126 registers and 17 of 17 SRAM pins (floorplan check on the placed design), one ICG level (own clock check) |
| bench, coverage, mutants (in CI) | every run passes, 90% lines and branches | 12 runs pass; lines 99.1%, branches 98.3%, mutants 90.0% (sign-off) | 12 runs pass; lines 99.0%, branches 98.2%, mutants 90.0% (sign-off) |
| power virus | draws the most standard-cell power of the bench runs | 10.83 mW against at most 9.51 mW for the other 11 runs (own check, run 28's parasitics, estimate) | 10.05 mW against at most 8.74 mW for the other 11 runs (own check on the final netlist with run 21's parasitics, SS, estimate) |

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
sink, the nets above the leaves split by copies of their drivers, a branch balance in up to
three passes, each port register's clock driver set to the threshold and delay nearest the
mean arrival, timing repair with the built tree, setup and hold repair at global routing in
all three modes, routing on M2 to M7 and power on a dense M8 and M9 mesh under a bump array,
then an engineering change on the routed database before the GDS: two rounds of repair, a
leakage recovery that raises cells off the critical paths to a higher threshold, a third
round for data nets that still break the slew limit, and a threshold step for the drivers of
any net left over it. `make test` passes in CI.

Release 1.2 (run 28) passes sign-off with the release goals (`SIGNOFF PASS`), and every
figure in this README's table comes from it unless the row says otherwise. Its layout is a
clean checkout of `c119d71` with an empty build folder, taken through the engineering
change's leakage recovery by `make signoff JOBS=11`. The change's third round and its
threshold step for slew, which `d55b5b2`, `8b777a0` and `59b5b85` add, then ran in the same
build folder with the commands that `make` gives at `59b5b85`, and `make signoff JOBS=11` at
`59b5b85` wrote the GDS, ran sign-off, made the views and ran the own checks. `59b5b85`
changes no input of the stages before the third round, so a clean checkout of it at 11
threads is expected to repeat run 28; that run was not made. The hand-off views pass the
views check ([runs/28_views_manifest.txt](runs/28_views_manifest.txt)), and the release run
(`signoff run --release`) gives `SIGNOFF PASS` with 29 checks passing, the recorded figures
among them. Sign-off does not judge the project's own rows, and the SRAM offset is missed,
so release 1.2 is not fully signed off against the plan.
Closed in this release:

- The sustained rate: full sections with a deep tree come every 2,582.6 cycles and the
  slowest kind found every 2,586.8 (release 1.1: 2,627.1 against 2,600), with the mended
  table builder ([runs/25_build_rate.rst](runs/25_build_rate.rst)).
- Clock skew within 80 ps: 65.8 ps at SS and 44.7 ps at FF, against 85.9 and 75.6 ps in
  run 27. The tree stage splits each net above the leaves whose far loads read over 80 ps of
  slew at SS by a copy of its driver, and balances the branches in up to three passes (design
  review L-1, [runs/28_release.rst](runs/28_release.rst)).
- The macros' power goal is held at release 1.0's power window, since the mended builder
  makes the same SRAM accesses in a shorter window (design review L-2); run 28 reads 59.966
  mW against 59.97.
- Data slew after the engineering change: nets of more than 100 loads are split in rounds 1
  and 2, nets of more than 50 loads still over the limit in round 3, and the driver of any
  net still over it takes a lower threshold.

Open:

- Release 1.2 did not come from one `make signoff` of a clean checkout: the third round and
  the threshold step for slew were added while run 28 ran, and ran in its build folder (see
  above). A clean run of `59b5b85` is expected to repeat it but was not made.
- SRAM clock offset: every gated SRAM clock pin lies up to 63.2 ps at SS and 41.8 ps at FF
  (run 28) from the registers that drive its macro, against 20 ps
  ([signoff/pending](signoff/pending)). Branch sizing at SS reached 22.6 ps on placement
  parasitics only; moving each macro gate after the tree,
  directly (run 24: 65.0 ps at SS) or through feed buffers (runs 25 and 26: 55.2 ps), did not
  hold once extracted. The drivers of one macro spread over 24 to 47 ps of arrival by
  themselves, so only drivers closer in arrival (a placement that groups them, or a register
  stage beside each macro) can meet the 20 ps.
- The trunk takes 130.0 to 131.6 ps at SS against its 100 ps budget, since both clock pins
  enter at the southwest corner, 193 um from the flops' centre; the insertion limit is met
  all the same.
- Hold delay cells: 7,257 in run 28, of them 261 at SRAM inputs, against about 6,000.
- The design is about 74,600 synthesized cells against the plan's first estimate of 50,000
  (the limit is 100,000); the table builder takes about half (run 08).
- The sustained rate rests on the bench's five kinds of full section and on a search for
  slow length limits. No worst case of the build is proved; the slowest kind found comes
  every 2,586.8 cycles.
- Engineering-change routing: the router can stop with DRT-1231 on a pin whose access points
  all lie outside the box of the router worker that takes it in (T-1). The retry in a new
  session (`flow/eco_route.tcl`) routes it; in run 28, round 1's first attempt stopped and
  the retry routed to 0 violations, and rounds 2 and 3 routed in their first attempt.
- The input paths that steer the `s_axis_` and `m_axis_` handshakes have two to six logic
  levels where the plan asks for one or two. `s_axis_tready` and `m_axis_tvalid` leave their
  flops through one inverter. The plan (section Sizes and margins) gives the reason and
  run 07's slack at SS, at least 94.7 ps on these paths.
- Five mutants survive in run 28 (the same five as in runs 21 and 25), within the bars, and
  one is set aside by sign-off without proof (an empty raw section's formatter segment). Each
  survivor is argued below to change nothing at the ports that the bench can reach. This is
  reasoning, and none of it was proved.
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
[runs/signoff.csv](runs/signoff.csv), now run 28's), and then the project's own checks.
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

### Trial scripts of earlier runs

The scripts in `runs/` are diagnostics and trials of the runs they are named by. Neither
the build nor CI runs them, and the present layout needs none of them. Each runs against
the checkout and the databases of its run:

| script | what it does | commit |
|---|---|---|
| `runs/17_eco_access_scan.py` | lists routed pins whose access points lie across a first-pass router worker's edge (DRT-1231) | `dc5912a` (run 17) |
| `runs/19_port_branch_trial.tcl` | threshold swaps of the port registers' clock buffers on run 19's final database | `65db7fb` (run 19) |
| `runs/20_rename_trial.tcl` | renames run 20's three port delay buffers apart from their nets in its final database and netlist | `3adde7f` (run 20) |
| `runs/21_session_order.tcl` | hold and setup of one mode and corner in the own checks' timing session | `bf56dfe` (run 21) |
| `runs/22_clock_nets_tt.tcl` | every clock net's sinks, box and worst slew at TT | `8ddfa5d` (run 22) |
| `runs/24_clock_nets_near.tcl`, `runs/24_gate_enable_path.tcl`, `runs/24_sram_offsets.py` | the clock nets near a macro gate, a gate enable's setup path, the SRAM offsets side by side | `cfccf63` (run 24) |
| `runs/25_build_steps.sh`, `runs/25_build_steps.sv`, `runs/25_limit_cases.py` | the table builder's cycles per step and the slow length-limit cases | `504c860` (run 25) |
| `runs/26_tree_trials.sh` | tree stage trials on run 25's placement, each with one change to `c892f72` | `c892f72` (run 26) |

The macro gate step of runs 24 to 26 is in `flow/cts_post.tcl` at `c892f72`.
