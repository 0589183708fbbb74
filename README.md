# Fecamp-HLE

Fecamp-HLE is the four-stream Huffman literal encoder of one Zstandard compression channel.
It takes literal sections of up to 8 KiB on a 32-bit AXI4-Stream, counts them in four
histogram lanes, builds a Huffman code limited to 11 bits for each section, and sends a
Zstandard literals section (header, tree description, jump table and four bitstreams) on a
64-bit AXI4-Stream, or a raw or RLE section where coding does not pay. It is one flat ASAP7
block at 1.0 GHz with 13 SRAMs, taken from SystemVerilog to GDS through
OpenROAD-flow-scripts with the project's own Tcl hooks.

![Routed layout of run 17](runs/17_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the port-level behaviour is
[doc/interface.rst](doc/interface.rst), and the review findings with their coverage are in
[doc/design_review.rst](doc/design_review.rst). Runs and their records are in
[runs/](runs/runs.rst).

## RTL freeze

The RTL is frozen at commit `347269f`. The core outline, 253.206 x 194.940 um, follows from
53% utilization of that RTL's synthesized cells plus the macros at an aspect of at most 1.3
(derived in [doc/plan.rst](doc/plan.rst), section Floorplan) and is set in
`flow/floorplan.tcl`. After the freeze an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message.

## Targets and results

Release 1.0 is run 17 ([runs/17_release.rst](runs/17_release.rst)): `make signoff` from a
clean checkout of `dc5912a` with an empty build folder (the own checks run inside it), then
`make views RUN=17`, `make check-views` and `signoff run signoff/fecamp_hle.toml --release`.
Every figure in the table comes from that run unless the row names another source. Sign-off gives `SIGNOFF PASS`
(28 checks pass). One own target, the SRAM clock pins against the registers that drive them,
is missed after three attempts and stands in [signoff/pending](signoff/pending), so release
1.0 is not fully signed off. Figures that rest on the typical-only SRAM views are estimates.

| target | specification | measured (run 17) |
|---|---|---|
| clock | 1.0 GHz, setup slack 0 or more | +3.1 ps, worst of every mode and corner (sign-off) |
| hold | 0 ps or more at every corner | +3.9 ps, worst of every mode and corner (sign-off) |
| slew | at most 320 ps on data, 60 ps on clock pins | no pin over its limit (sign-off's `electrical` items pass); worst clock pin 51.9 ps at TT |
| `section_cycles` (full coded sections back to back) | at most 2,600 | 2,505 (sign-off's bench figure) |
| full sections that overflow a stream, back to back | at most 2,600 | about 2,482 (simulation of the review case F-2, `dd8fcc1`) |
| cells | about 50,000 (limit 100,000) | 75,494 at synthesis, 81,738 routed (taps, decap and fill left out) |
| outline | aspect at most 1.3, 53% utilization | 253.206 x 194.940 um core, 1.30, 54.1% routed |
| insertion delay | at most 350 ps | 332.4 ps in `func` and `bist`, 330.7 ps in `shift` at SS; 237.5 ps at FF (own check, extracted) |
| skew, SRAM clock pins included | at most 80 ps | 75.3 ps at SS, 60.3 ps at FF |
| SRAM clock pins against the registers that drive them | within 20 ps | **54.7 ps** at SS, **41.4 ps** at FF (three attempts, see the run record) |
| port registers against their mean arrival | within 30 ps | 22.6 ps at SS, 25.2 ps at TT, 27.1 ps at FF in `func` and `bist`, 255 registers (sign-off's port skew) |
| SLVT share | at most 35% of cells | 6.3% |
| scan | 16 chains within one flop | 15 chains of 820 and one of 821, shifted through on the final netlist |
| hold delay cells | about 6,000 | 7,422, of them 127 at SRAM inputs |
| IR drop | at most 2.4% at simulated power | 1.37% on VDD, 1.36% on VSS at 73.2 mW (estimate) |
| power | | 73.2 mW in the power-virus run at SS (estimate); run 07: 101.3 mW before clock gating |
| routing, DRC, LVS | clean | the router's 0 violations; sign-off's `routing`, `drc` and `lvs` pass (the deck's raw output lists markers of rules that stock blocks break as well, which sign-off does not count) |
| gate-level simulation, equivalence | passing | pass; the gate-level simulation plays every bench run on the final netlist from four starts, among them the BIST runs `final/test=bist`, `final/test=bist,...stuck...` (a stuck bit in every macro type) and `final/test=bist_stalls,seed=4`, so memory BIST of all 13 SRAMs passed there |
| netlist against RTL (`rtl`) | proved | proved: sign-off's `rtl` check passes on the final netlist |
| clock gating | register banks and SRAM clocks gated, one ICG level | 11,493 of 13,125 registers and 17 of 17 SRAM clock pins behind exactly one ICG (own clock check) |
| bench, coverage, mutants (in CI) | every run passes, 90% lines and branches | 12 runs pass; coverage and mutants pass (sign-off) |
| power virus | draws the most standard-cell power of the bench runs | 12.76 mW against at most 11.28 mW for the other 11 runs (own check on the final netlist with run 17's parasitics, SS, estimate) |

Misses are in bold.

## Status

The flow runs from RTL to GDS with its own hooks: scan chains stitched after global
placement and again along the built tree, a trunk and a tree in which every clock gate is a
sink, timing repair with the built tree, setup and hold repair at global routing in all three
modes, routing on M2 to M7 and power on a dense M8 and M9 mesh under a bump array, then an
engineering change on the routed database before the GDS, in two rounds. `make test` passes
in CI.

Release 1.0 (run 17) passes sign-off. Its hand-off views were made from the signed-off
database and pass the views check, and a second `make views` rebuilt nothing
([runs/17_views_manifest.txt](runs/17_views_manifest.txt)). The release run
(`signoff run --release`) gives `SIGNOFF PASS` with 29 checks passing, the recorded figures
among them. Sign-off does not judge the project's own SRAM clock-offset row, and that
target is missed, so release 1.0 is not fully signed off against the plan. Against run 07,
the first full run, the block now closes setup and hold in every mode, data and clock slew, routing, DRC and LVS, the netlist's match with
the RTL, the drop, the insertion delay and the skew. Open:

- SRAM clock offset: every gated SRAM clock pin lies up to 54.7 ps from the registers that
  drive its macro (limit 20 ps). Two attempts at the tree stage missed it, the closer at
  22.6 ps at SS with placement parasitics. A third, which moved each macro's drivers onto
  gate copies, was tried, but its script was lost, so its figures are withdrawn. A macro's
  drivers lie 60 to 100 um apart, so only a placement that groups them, or a register stage
  beside each macro, can meet it.
- Engineering-change routing: the router stops with DRT-1231 on `net11642`, a net the change
  did not touch, in the first round of every run; the retry in a new session
  (`flow/eco_route.tcl`) routed to 0 violations in runs 14, 16 and 17.
- The tree stage still leaves 35 clock nets over 52 ps at TT and the trunk rule's 64 nm
  width; the engineering change mends both, their causes in the tree stage (clusters of up
  to 60 registers, the rule's width) are not fixed there.
- The trunk takes 134.4 ps against its 100 ps budget, since both clock pins enter at the
  southwest corner, 193 um from the flops' centre; the insertion limit is met all the same.
- Hold delay cells: 7,422 against about 6,000 (run 07: 9,593).
- The design is about 75,500 synthesized cells against the plan's first estimate of 50,000
  (the limit is 100,000); the table builder takes about half (run 08).
- The input paths that steer the `s_axis_` and `m_axis_` handshakes have two to six logic
  levels where the plan asks for one or two. `s_axis_tready` and `m_axis_tvalid` leave their
  flops through one inverter. The plan (section Sizes and margins) gives the reason and
  run 07's slack at SS, at least 94.7 ps on these paths.
- Six mutants survive, within the bars, and one is set aside by sign-off without proof (an
  empty raw section's formatter segment). Each survivor is argued below to change nothing at
  the ports that the bench can reach. This is reasoning, and none of it was proved.
  - The merger's `block_swap[5]` compare also swaps keys that differ only in bit 0. Such keys
    hold the same count and the two literals of one even pair, so they sit next to each other
    in one run and can meet only at unit 7 (the resident's last key against the new block's
    first), never at unit 5.
  - The assign walk's `list_valid0` held at 1 is hidden because the walk always follows the
    limit stage, which sets `list_position` to 0, and steps by two. The second leaf therefore
    always lies in the first window word, and `list_ok1` repeats `list_valid0`.
  - With `pair_request` held high in the encoder phase, the description reloads the same
    weight pair in every stage of a step. The pair index changes only when a step ends, and
    the code lengths are not written while the description runs.
  - A lost reset of one `split_finish` copy leaves the flop loading `finish_next`. Reset
    clears `word_valid` at its first edge, so `finish_next` is 0 from the second edge on and
    the copy is 0 when reset ends, as long as reset lasts two cycles or more.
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
[runs/signoff.csv](runs/signoff.csv)), and then the project's own checks.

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
| `model/` | the bit-exact reference model, its test and the case generator |
| `tests/cases/` | generated inputs and expected outputs of the bench, and the bad inputs of the own checks |
| `constraints/` | SDC of the modes `func`, `shift` and `bist` |
| `flow/` | ORFS configuration and hooks: floorplan, macros, pins, power grid, scan swap and stitching, clock tree, placement checks |
| `views/` | the scripts that write the hand-off views |
| `checks/` | the project's own checks and their bad-input generators |
| `signoff/` | sign-off configuration, the specification's locked limits, the bump feed points and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, the layout pictures and the sign-off figures |
