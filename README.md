# Fecamp-HLE

Fecamp-HLE is the four-stream Huffman literal encoder of one Zstandard compression channel.
It takes literal sections of up to 8 KiB on a 32-bit AXI4-Stream, counts them in four
histogram lanes, builds a Huffman code limited to 11 bits for each section, and sends a
Zstandard literals section (header, tree description, jump table and four bitstreams) on a
64-bit AXI4-Stream, or a raw or RLE section where coding does not pay. It is one flat ASAP7
block at 1.0 GHz with 13 SRAMs, taken from SystemVerilog through OpenROAD-flow-scripts with
the project's own Tcl hooks.

![Placed layout](runs/placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the port-level behaviour is
[doc/interface.rst](doc/interface.rst), and the review findings with their coverage are in
[doc/design_review.rst](doc/design_review.rst). Runs and their records are in
[runs/](runs/runs.rst).

## Targets and results

Measured figures come from the runs named, on the RTL of the commit given. Timing is at the
slow corner (SS) in `func`, with 5% OCV, 30 ps setup uncertainty and ideal clocks; no run has
reached the clock tree or routing, so the later targets are not measured yet. Figures that
rest on the typical-only SRAM views are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 1.0 GHz | placed WNS -8.0 ps, TNS -127 ps (36 endpoints) after the placement-stage repair; -95.1 ps before it | [05](runs/05_final_placement.rst), `656c193` |
| hold at SS, placed | 0 ps or more | +36.8 ps (ideal clocks; FF not measured) | [05](runs/05_final_placement.rst), `656c193` |
| `section_cycles` (full coded sections back to back) | at most 2,600 | 2,505 | bench `+test=workload`, [04](runs/04_sort_width.rst), `656c193` |
| full sections that overflow a stream, back to back | at most 2,600 | about 2,482 | simulation of the review case F-2, `dd8fcc1` |
| cells | about 50,000 (limit 100,000) | 81,218 at synthesis | [04](runs/04_sort_width.rst), `074e2f5` |
| `SORT_WIDTH` | 4 to 8 | 4 | [04](runs/04_sort_width.rst) |
| outline | aspect at most 1.3, 53% utilization | 254.1 x 195.5 um core, 1.30, 53% | [05](runs/05_final_placement.rst), `656c193` |
| port budgets | 400 ps in, 500 ps out, from the mean clock arrival | constrained; early sign-off passes its `sdc` check | [05](runs/05_final_placement.rst) |
| bench, coverage, mutants | every run passes, 90% lines and branches | 12 runs pass in 6.0 s; 99.0% lines, 98.0% branches; mutants 27 of 30 and 16 of 20 caught | `make bench` from a clean checkout, `347269f` |
| insertion delay, skew, IR drop, SLVT share, DRC, LVS | 350 ps, 80 ps, 2.4%, 35%, clean | not measured | |


## Status

The specification, the interface, the review table, the reference model with its
`zstandard` decoder test, the full RTL, the testbench with its 12 runs, the constraints of
the three modes and the flow through placement are in place. `make test` passes from a
clean checkout: `signoff run --only lock,design,bench,coverage,mutants` gives SIGNOFF PARTIAL
with every check run passing, and `signoff run --early` on the globally placed database gives
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing in every mode.

The block is not signed off: no full `signoff run` has been made, since the flow stops after
placement. Open items:

- The design is about 81,000 cells against the plan's 50,000 (the limit is 100,000), and
  10,000 um2 of cells against the plan's 5,400 to 6,000. The table builder takes about 36,000
  of them. The core is therefore 195.5 um tall instead of 184 um, so that the aspect stays
  at 1.3.
- Placed timing needs the flow's placement-stage timing repair. Before it the builder's merge
  path misses by 95 ps (run 05); 8 ps remain after it.
- Scan flops are in place but the 16 chains are not stitched yet; the clock tree, routing,
  GDS, hand-off views, power and IR drop, DRC and LVS are not run.
- Every `s_axis_` and `m_axis_` port should meet a register within one or two cell levels.
  The ready and valid paths have three to six; their slack against the port budgets is not
  yet measured on a placed design in every mode.
- Seven mutants survive, within the bars but without a test that catches them. Two change
  nothing at the ports by reasoning (an empty raw section's formatter segment, and the final
  size comparison, which the build-time bound makes unreachable); neither was proved. An
  inverted background in one collar passes BIST and is then cleared by the histogram clear.
  Four lie in the builder: a bit of the merger's key compare that matters only for counts of
  2,048 or more in one position, the NCount writer's threshold after a zero run, the assign
  walk's `list_valid0` and the description's `encode_stage`. The bench has no case aimed at
  them yet.
- `SORT_WIDTH` values 5 to 7 build the same hardware as 4.


## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/fecamp_hle.toml` signs the block off. It also
uses OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, Verilator 5 and Python 3 with the packages in `model/requirements.txt`
(`zstandard` decodes every section in the model's test).

## Use

| command | what it does |
|---|---|
| `make test` | the test command of continuous integration: the model's test, the bench on RTL with coverage and mutants, the flow through global placement, the early sign-off run on the placed database and the floorplan check |
| `make model-test` | the reference model's test, decoding every section with `zstandard` |
| `make cases` | writes the bench's inputs and expected outputs in `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth`, `make floorplan`, `make place-gp`, `make place` | flow stages in `build/flow` |
| `make early` | `signoff run --early` on the globally placed database |
| `make check-floorplan` | utilization, aspect, keep-outs, pin sides, macro orientation, scan flops and routing layers of the placed design |

`build/` may be a link to a cache folder. The flow's results are removed whenever the
content of the RTL, the constraints or the flow scripts changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | one module per file; `rtl/models/` holds the simulation models of the four SRAM types |
| `tb/` | the self-checking top-level testbench (12 runs) |
| `model/` | the bit-exact reference model, its test and the case generator |
| `tests/cases/` | generated inputs and expected outputs of the bench, and the floorplan check's bad input |
| `constraints/` | SDC of the modes `func`, `shift` and `bist` |
| `flow/` | ORFS configuration and hooks: floorplan, macros, pins, power grid, scan swap, placement checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | the table of runs, a record of each run that decided something, the layout picture |
