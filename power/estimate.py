#!/usr/bin/env python3
# Workload power of a database before or after routing, with its split by unit and kind
import argparse
import glob
import hashlib
import json
import os
import re
import resource
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "checks"))
import gate_netlist  # noqa: E402
import power_runs  # noqa: E402
from power_runs import CheckError  # noqa: E402

SCOPE = "power_runs_tb/bench/dut"


def peak_gb():
    return resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1e6


def step(name, started):
    print(f"{name}: {time.time() - started:.0f} s, peak memory of any process so far {peak_gb():.1f} GB", flush=True)


def simulator(netlist, out):
    """Verilator build of the netlist under the bench, kept while its sources stay the same."""
    models_dir = os.path.join(out, "models")
    os.makedirs(models_dir, exist_ok=True)
    logical = os.path.join(out, "netlist_logical.v")
    dropped = gate_netlist.write_logical_copy(netlist, logical)
    print(f"netlist {netlist}: {dropped} physical-only cells left out", flush=True)
    masters = set(re.findall(r"^\s*(ICGx\w+_ASAP7_75t_\w+)\s", open(logical).read(), flags=re.M))
    models, _ = gate_netlist.write_cell_models(masters, models_dir, os.path.join(models_dir, "yosys.log"))
    design = json.load(open(os.path.join(ROOT, "design.json")))
    sources = models + sorted(glob.glob("rtl/models/*.v")) + [logical] + design["bench"]["files"] + \
        ["checks/power_runs_tb.sv"]

    digest = hashlib.sha256()
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    obj_dir = os.path.join(out, "gate_obj")
    stamp = os.path.join(obj_dir, "sources.sha")
    binary = os.path.join(obj_dir, "gate_sim")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        print("simulator unchanged, not rebuilt", flush=True)
        return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    binary = power_runs.build(sources, obj_dir, "gate_sim", os.path.join(out, "gate_build.log"), True)
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed, clock-tree or routed database")
    parser.add_argument("--spef", default="", help="parasitics of the database; estimated from placement if left out")
    parser.add_argument("--netlist", default="", help="netlist to simulate; written from the database if left out")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    # the workload case alone, as in sign-off's power window
    parser.add_argument("--workload", default="+test=workload +workload_only")
    parser.add_argument("--out", default="build/power/estimate")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--reuse", action="store_true", help="use the netlist and activity file already in --out")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    started = time.time()

    try:
        for path in [arguments.odb, arguments.sdc] + [path for path in (arguments.spef, arguments.netlist) if path]:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")

        # netlist
        netlist = arguments.netlist
        activity = os.path.join(out, "workload.saif")
        if arguments.reuse:
            netlist = netlist or os.path.join(out, "netlist.v")
            for path in (netlist, activity):
                if not os.path.isfile(path):
                    raise CheckError(f"nothing to reuse: missing {path}")
        elif not netlist:
            netlist = os.path.join(out, "netlist.v")
            if os.path.exists(netlist):
                os.remove(netlist)
            os.environ.update(ODB=os.path.abspath(arguments.odb), NETLIST=netlist)
            power_runs.run_logged(["openroad", "-no_init", "-threads", "1", "-exit", "power/netlist.tcl"],
                                  os.path.join(out, "netlist.log"), 1200)
            if not os.path.isfile(netlist):
                raise CheckError(f"no netlist written: see {out}/netlist.log")
        step("netlist", started)

        # simulation
        if not arguments.reuse:
            binary = simulator(netlist, out)
            step("build", started)
            period_ns = json.load(open("design.json"))["clocks"][0]["period_ns"]
            if os.path.exists(activity):
                os.remove(activity)
            log = os.path.join(out, "workload.log")
            seconds = power_runs.run_logged([binary] + shlex.split(arguments.workload) +
                                            [f"+period_ns={period_ns:g}", f"+activity_file={activity}"], log, 3600)
            text = open(log).read()
            if "BENCH PASS" not in text or "BENCH FAIL" in text or "%Error" in text:
                raise CheckError(f"the workload run did not pass: see {log}")
            if not os.path.isfile(activity) or os.path.getsize(activity) == 0:
                raise CheckError(f"no activity file {activity}")
            print(f"workload run {seconds:.0f} s", flush=True)
            step("simulation", started)

        # power
        environment = dict(os.environ, ODB=os.path.abspath(arguments.odb), SDC=arguments.sdc, ACTIVITY=activity,
                           SCOPE=SCOPE, OUT=out, THREADS=str(arguments.threads),
                           SPEF=os.path.abspath(arguments.spef) if arguments.spef else "")
        log = os.path.join(out, "power.log")
        table = os.path.join(out, "instances.tsv")
        if os.path.exists(table):
            os.remove(table)
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-threads", str(arguments.threads), "-exit",
                                     "power/estimate.tcl"], stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=3600)
        text = open(log).read()
        if result.returncode != 0 or "PASS power_estimate" not in text:
            failure = re.search(r"^FAIL power_estimate: (.*)$", text, re.M)
            raise CheckError((failure.group(1) if failure else f"OpenROAD exit status {result.returncode}") +
                             f": see {log}")
        step("power", started)

        # split
        split = os.path.join(out, "split.txt")
        with open(split, "w") as handle:
            result = subprocess.run([sys.executable, "power/split.py", "--power", table, "--netlist", netlist,
                                     "--activity", activity, "--scope", SCOPE,
                                     "--gates", os.path.join(out, "gates.tsv")],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
        if result.returncode != 0:
            raise CheckError(f"split failed: see {split}")
        print(open(split).read())
        step("split", started)
    except (CheckError, OSError, ValueError, gate_netlist.NetlistError, subprocess.TimeoutExpired) as error:
        print(f"FAIL power_estimate: {error}")
        return 1
    print("PASS power_estimate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
