include = ["signoff/fecamp_hle.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# About 90,000 placed cells and 13 macros: every tool gets three times its usual time.
patience = 3

[files]
synth = "build/flow/results/asap7/fecamp_hle/base/1_2_yosys.v"
odb = "build/flow/results/asap7/fecamp_hle/eco/6_final.odb"
gds = "build/flow/results/asap7/fecamp_hle/eco/6_final.gds"

# Simulation models written here: the kit ships only a stub of the workspace macro and a
# regfile model with other ports than its LEF. Each model can hold one bit stuck by a
# plusarg, so that a bench run can make BIST fail on every macro type.
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Port drivers and loads, and the budgets that the locked entries leave open
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan
# The chains are stitched in the flow after global placement, so the scan
# ports of the RTL are rewired there and compared only in functional mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n only clears the two-stage reset synchronizer, whose second stage releases the block on the clock"

# Release 1.1: standard-cell power (clock network, sequential and combinational,
# 13.3 mW in release 1.0) down by at least 15% in the workload run at SS, with
# the macros' energy for the same work not higher than release 1.0's
[[goal]]
figure = "power_mw"
max = 71.2

[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 11.3

# The macros' power at release 1.0's power window. Their Liberty power is the
# energy of their clock and access edges over the window, so the same SRAM
# accesses in a shorter window read as more power. The workload's sections
# come faster than in release 1.0 (2,576.2 cycles against 2,580.0), as the
# sustained rate asks. Here the macros' power is taken back to release 1.0's
# window of 24,216 ns (the workload run's length in its bench, run 17 at
# dc5912a, to its end) over this run's window, bench_workload_end_ns. The
# specification's fixed SRAM figures (33.8 mW in all, [power] macro_mw in the
# limits) are not activity and are left out of the scaling. The bound is
# release 1.0's 59.97 mW.
[[goal]]
figure = "macro_power_release_window_mw"
value = "33.8 + (macro_power_mw - 33.8) * bench_workload_end_ns / 24216"
max = 59.97

# The workload run goes on with the rate cases after its workload case, which alone is
# the power virus: power is taken up to that case's end.
[power]
to_ns = "workload_end_ns"
