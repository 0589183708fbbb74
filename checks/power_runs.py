#!/usr/bin/env python3
# Standard-cell power of every bench run on a gate-level netlist: the power-virus run must draw the most
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
RESULTS = "build/flow/results/asap7/fecamp_hle/eco"
SCOPE = "power_runs_tb/bench/dut"
# The netlist's set-up and trace functions are huge and run once. They are compiled without
# optimization to keep the C++ build near a quarter of an hour.
VERILATOR = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps", "--top-module", "power_runs_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--output-split-cfuncs", "5000",
             "--output-split-ctrace", "2000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]

failures = []


def fail(what, figure, limit):
    failures.append(what)
    print(f"FAIL {what} {figure} {limit}", flush=True)


class CheckError(Exception):
    pass


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


def slow_liberty():
    """Slow-corner Liberty of the LVT, SLVT and RVT cells, and the macros' own views."""
    files = []
    for threshold in ("LVT", "SLVT", "RVT"):
        for group in ("AO", "OA", "INVBUF", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(NLDM, f"asap7sc7p5t_{group}_{threshold}_SS_nldm_2*.lib*")))
            if not found:
                raise CheckError(f"no slow-corner Liberty for {group} {threshold} in {NLDM}")
            files.append(found[-1])
    for macro in json.load(open(os.path.join(ROOT, "design.json")))["macros"]:
        path = os.path.join(NLDM, f"{macro}.lib")
        if not os.path.isfile(path):
            raise CheckError(f"no Liberty for macro {macro}")
        files.append(path)
    return files


def run_logged(command, log, timeout, cwd=ROOT):
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"time-out after {timeout} s: see {log}") from None
    if result.returncode != 0:
        raise CheckError(f"exit status {result.returncode}: see {log}")
    return time.time() - start


def build(sources, obj_dir, binary, log, trace):
    # Synthesis names most cells and nets with a leading underscore, which tracing skips by default.
    command = VERILATOR + (["--trace-saif", "--trace-underscore"] if trace else [])
    command += ["--Mdir", obj_dir, "-o", binary] + sources
    seconds = run_logged(command, log, 3600)
    path = os.path.join(obj_dir, binary)
    if not os.path.isfile(path):
        raise CheckError(f"no simulator built: see {log}")
    print(f"built {binary} in {seconds:.0f} s", flush=True)
    return path


WINDOW = re.compile(r"^POWER window (\S+) (\S+) beats (\d+) (\d+) end (\S+)", re.M)


def read_window(log):
    text = open(log).read()
    if "BENCH FAIL" in text or "%Error" in text:
        raise CheckError(f"the run failed: see {log}")
    match = WINDOW.search(text)
    if not match:
        raise CheckError(f"no window line in {log}")
    first, last = float(match.group(1)), float(match.group(2))
    return first, last, int(match.group(3)), int(match.group(4)), text


NET = re.compile(r"^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")


def window_activity(full_path, early_path, out_path, duration_ps):
    """Activity between the two stop times: the early run's counts taken from the full run's."""
    nets = 0
    with open(full_path) as full, open(early_path) as early, open(out_path, "w") as out:
        for number, (line, early_line) in enumerate(zip(full, early), start=1):
            if line.startswith("(DURATION"):
                out.write(f"(DURATION {duration_ps})\n")
                continue
            match = NET.match(line)
            if not match:
                if line != early_line:
                    raise CheckError(f"{full_path}:{number}: does not line up with {early_path}")
                out.write(line)
                continue
            early_match = NET.match(early_line)
            if not early_match or early_match.group(2) != match.group(2):
                raise CheckError(f"{full_path}:{number}: net {match.group(2)} does not line up with {early_path}")
            counts = [int(match.group(index)) - int(early_match.group(index)) for index in range(3, 9)]
            if min(counts) < 0:
                raise CheckError(f"{full_path}:{number}: negative count for {match.group(2)}")
            t0, t1, tz, tx, tb, tc = counts
            out.write(f"{match.group(1)}{match.group(2)} (T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB {tb}) (TC {tc}))\n")
            nets += 1
        if full.readline() or early.readline():
            raise CheckError(f"{full_path} and {early_path} differ in length")
    if nets == 0:
        raise CheckError(f"no nets in {full_path}")
    return nets


POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)
ANNOTATION = re.compile(r"^(\w+)\s+(\d+)\s*$", re.M)


def standard_cell_power(log):
    text = open(log).read()
    if re.search(r"^Error", text, re.M):
        raise CheckError(f"OpenSTA error: see {log}")
    rows = {match.group(1): [float(match.group(index)) for index in range(2, 6)] for match in POWER_ROW.finditer(text)}
    for group in ("Total", "Macro", "Pad"):
        if group not in rows:
            raise CheckError(f"no {group} row in the power report: see {log}")
    internal, switching, leakage = (rows["Total"][index] - rows["Macro"][index] - rows["Pad"][index]
                                    for index in range(3))
    origins = {}
    for match in ANNOTATION.finditer(text):
        origins[match.group(1)] = origins.get(match.group(1), 0) + int(match.group(2))
    if not origins.get("saif"):
        raise CheckError(f"no pin took its activity from the activity file: see {log}")
    return 1000.0 * (internal + switching + leakage), 1000.0 * leakage, origins["saif"], sum(origins.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=f"{RESULTS}/6_final.v")
    parser.add_argument("--spef", default="", help="parasitics of the same netlist")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--workload", default="+test=workload", help="plusargs of the power-virus run")
    parser.add_argument("--out", default="build/checks/power_runs/final")
    parser.add_argument("--reuse", action="store_true", help="use the window activity files already in --out")
    arguments = parser.parse_args()
    started = time.time()
    os.chdir(ROOT)
    os.makedirs(arguments.out, exist_ok=True)
    out = os.path.abspath(arguments.out)

    design = json.load(open("design.json"))
    runs = design["bench"]["plusargs"]
    if arguments.workload not in runs:
        fail("workload_run", arguments.workload, "one_of_the_bench_runs")
        print("FAIL power_runs")
        return 1

    try:
        liberty = slow_liberty()
        for path in [arguments.netlist, arguments.sdc] + ([arguments.spef] if arguments.spef else []):
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        windows = {}
        if not arguments.reuse:
            windows = simulate(arguments, runs, design, out)
        else:
            windows = json.load(open(os.path.join(out, "windows.json")))
    except (CheckError, OSError, ValueError, gate_netlist.NetlistError) as error:
        fail("simulation", str(error).replace(" ", "_"), "runs")
        print("FAIL power_runs")
        return 1

    # power of each run's window
    def power(index):
        activity = os.path.join(out, f"run{index}.window.saif")
        log = os.path.join(out, f"run{index}.power.log")
        environment = dict(os.environ, NETLIST=os.path.join(out, "netlist_logical.v"), LIBERTY=" ".join(liberty),
                           SDC=arguments.sdc, ACTIVITY=activity, SCOPE=SCOPE, SPEF=arguments.spef)
        if not os.path.isfile(activity):
            raise CheckError(f"missing activity file {activity}")
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "checks/power_runs.tcl"],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=1200)
        if result.returncode != 0:
            raise CheckError(f"OpenSTA exit status {result.returncode}: see {log}")
        return standard_cell_power(log)

    results = {}
    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {index: pool.submit(power, index) for index in range(len(runs))}
        for index, future in futures.items():
            try:
                results[index] = future.result()
            except (CheckError, OSError, subprocess.TimeoutExpired) as error:
                fail(f"power_{run_name(runs[index])}", str(error).replace(" ", "_"), "measured")

    print(f"{'run':<44} {'window_ns':>10} {'std_cell_mW':>12} {'leakage_mW':>11} {'annotated':>10}")
    for index, plusargs in enumerate(runs):
        window = windows.get(str(index))
        if index not in results or not window:
            print(f"{run_name(plusargs):<44} {'-':>10} {'not measured':>12}")
            continue
        milliwatts, leakage, annotated, pins = results[index]
        print(f"{run_name(plusargs):<44} {window['ns']:>10.0f} {milliwatts:>12.3f} {leakage:>11.3f} "
              f"{100.0 * annotated / max(pins, 1):>9.1f}%")

    # Every run has the same netlist and activity file layout, so the same pins take their activity from it.
    if len({result[2] for result in results.values()}) > 1:
        fail("annotated_pins", "/".join(str(result[2]) for result in results.values()), "equal_in_every_run")

    virus = runs.index(arguments.workload)
    if virus in results and len(results) == len(runs):
        for index in results:
            if index != virus and results[index][0] >= results[virus][0]:
                fail(f"power_virus_{run_name(runs[index])}", f"{results[index][0]:.3f}mW",
                     f"below_{run_name(runs[virus])}_{results[virus][0]:.3f}mW")

    print(f"elapsed {time.time() - started:.0f} s")
    print("FAIL power_runs" if failures else "PASS power_runs")
    return 1 if failures else 0


def simulate(arguments, runs, design, out):
    """Window of each run from the RTL, then the netlist's activity over that window."""
    models_dir = os.path.join(out, "models")
    os.makedirs(models_dir, exist_ok=True)
    logical = os.path.join(out, "netlist_logical.v")
    dropped = gate_netlist.write_logical_copy(arguments.netlist, logical)
    print(f"netlist {arguments.netlist}: {dropped} physical-only cells left out", flush=True)
    masters = set(re.findall(r"^\s*(ICGx\w+_ASAP7_75t_\w+)\s", open(logical).read(), flags=re.M))
    masters |= {"ICGx1_ASAP7_75t_L"}
    models, _ = gate_netlist.write_cell_models(masters, models_dir, os.path.join(models_dir, "yosys.log"))
    sram_models = sorted(glob.glob("rtl/models/*.v"))
    bench = design["bench"]["files"] + ["checks/power_runs_tb.sv"]

    jobs = [("rtl", models + sram_models + design["files"] + bench, False),
            ("gate", models + sram_models + [logical] + bench, True)]
    binaries = {kind: build(sources, os.path.join(out, f"{kind}_obj"), f"{kind}_sim",
                            os.path.join(out, f"{kind}_build.log"), trace)
                for kind, sources, trace in jobs}

    period_ns = design["clocks"][0]["period_ns"]
    windows = {}

    def one_run(index):
        # The power virus is the workload case alone, as in sign-off's power window.
        plusargs = shlex.split(runs[index]) + (["+workload_only"] if runs[index] == arguments.workload else [])
        plusargs += [f"+period_ns={period_ns:g}"]
        log = os.path.join(out, f"run{index}.rtl.log")
        run_logged([binaries["rtl"]] + plusargs, log, 300)
        first, last, beats_in, beats_out, _ = read_window(log)
        if first < 0 or last <= first:
            raise CheckError(f"no active window in {log}")

        # Both netlist runs stop a quarter period after a clock edge, so the difference
        # of their counts covers whole cycles.
        stops = {"early": first + period_ns / 4, "full": last + period_ns / 4}
        seconds = 0.0
        for kind, stop in stops.items():
            log = os.path.join(out, f"run{index}.{kind}.log")
            activity = os.path.join(out, f"run{index}.{kind}.saif")
            seconds += run_logged([binaries["gate"]] + plusargs + [f"+stop_ns={stop:.3f}",
                                                                   f"+activity_file={activity}"], log, 3600)
            if "POWER stopped" not in open(log).read():
                raise CheckError(f"run did not reach its stop time: see {log}")
        _, _, gate_in, gate_out, _ = read_window(os.path.join(out, f"run{index}.full.log"))
        if (gate_in, gate_out) != (beats_in, beats_out):
            raise CheckError(f"netlist run {index} moved {gate_in}/{gate_out} beats, RTL {beats_in}/{beats_out}")
        window_ps = int(round((stops["full"] - stops["early"]) * 1000))
        nets = window_activity(os.path.join(out, f"run{index}.full.saif"), os.path.join(out, f"run{index}.early.saif"),
                               os.path.join(out, f"run{index}.window.saif"), window_ps)
        for kind in stops:
            os.remove(os.path.join(out, f"run{index}.{kind}.saif"))
        print(f"{run_name(runs[index])}: window {first:.1f} to {last:.1f} ns, {beats_in} input and {beats_out} "
              f"output beats, netlist runs {seconds:.0f} s, {nets} nets", flush=True)
        return {"from_ns": first, "to_ns": last, "ns": last - first, "simulation_s": seconds}

    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {index: pool.submit(one_run, index) for index in range(len(runs))}
        for index, future in futures.items():
            try:
                windows[str(index)] = future.result()
            except (CheckError, OSError) as error:
                fail(f"activity_{run_name(runs[index])}", str(error).replace(" ", "_"), "simulated")
    with open(os.path.join(out, "windows.json"), "w") as handle:
        json.dump(windows, handle, indent=1)
    return windows


if __name__ == "__main__":
    sys.exit(main())
