#!/usr/bin/env python3
# Standard-cell power by unit and by kind, from an instance power table and its netlist
import argparse
import collections
import glob
import gzip
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "checks"))
import gate_netlist  # noqa: E402

NLDM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")

# Units by the first part of an instance name. Cells with a flat name get theirs
# from the registers that their outputs reach.
UNITS = [
    ("builder", r"u_builder$"),
    ("histogram lanes", r"gen_hist\[\d+\]$"),
    ("encode lanes", r"gen_encode\[\d+\]$"),
    ("literal fetch", r"u_fetch$"),
    ("input", r"u_input$"),
    ("formatter", r"u_formatter$"),
    ("section control", r"u_control$"),
    ("BIST", r"u_bist$"),
    ("SRAM collars", r"(u_hist\d+|u_code_table\d+|u_lit_buf\d+|u_str_buf\d+|u_workspace)$"),
    ("clock tree", r"u_clock_mux$"),
    ("top", r".*"),
]
UNIT_NAMES = [name for name, _ in UNITS]
KINDS = ["clock tree", "ICGs", "flops", "logic", "data buffers", "hold cells", "fill and taps"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class SplitError(Exception):
    pass


# Liberty
def read_liberty():
    """Output pins, sequential cells and macros of every SS Liberty file."""
    files = sorted(glob.glob(os.path.join(NLDM, "asap7sc7p5t_*_SS_nldm_2*.lib*")))
    files += sorted(glob.glob(os.path.join(NLDM, "fake*.lib")))
    if not files:
        raise SplitError(f"no Liberty under {NLDM}")
    outputs = collections.defaultdict(set)
    sequential = set()
    macros = set()
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    if os.path.basename(path).startswith("fake"):
                        macros.add(cell)
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
                if cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                    sequential.add(cell)
    return outputs, sequential, macros


# Netlist
def split_nets(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        parts = text[1:-1].split(",")
    else:
        parts = [text]
    nets = []
    for part in parts:
        key = gate_netlist.net_key(part) if part.strip() else ""
        if key and not re.match(r"^\d+'[bhd]", key):
            nets.append(key.lstrip("\\"))
    return nets


def read_netlist(path):
    """Instances as {name: (master, {pin: [nets]})} and the output ports."""
    instances = {}
    output_ports = set()
    for statement in gate_netlist.statements(path):
        body = statement.strip()
        if not body:
            continue
        word = body.split()[0]
        if word == "output":
            match = re.match(r"output\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", body)
            if match and match.group(1):
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    output_ports.add(f"{match.group(3)}[{bit}]")
            elif match:
                output_ports.add(match.group(3))
            continue
        if word in gate_netlist.KEYWORDS or word.startswith("endmodule") or word.startswith("module"):
            continue
        match = gate_netlist.INSTANCE.match(body)
        if not match:
            raise SplitError("unparsed statement: " + body[:120])
        pins = {pin.group(1): split_nets(pin.group(2)) for pin in gate_netlist.PIN.finditer(match.group(3))}
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        raise SplitError(f"no instances in {path}")
    return instances, output_ports


# Activity
def read_duty(path, scope):
    """High fraction and toggle count of every net of the scope in a SAIF file."""
    duty = {}
    path_stack = []
    wanted = scope.split("/")
    net_line = re.compile(r"^\s*\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\).*\(TC (\d+)\)")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        depth = 0
        for line in handle:
            match = re.match(r"^\s*\(INSTANCE\s+(\S+)", line)
            if match:
                path_stack.append((match.group(1), depth))
            if path_stack[-len(wanted):] and [name for name, _ in path_stack] == wanted:
                match = net_line.match(line)
                if match:
                    low, high = int(match.group(2)), int(match.group(3))
                    name = match.group(1).replace("\\", "")
                    duty[name] = (high / max(low + high, 1), int(match.group(4)))
            depth += line.count("(") - line.count(")")
            while path_stack and depth <= path_stack[-1][1]:
                path_stack.pop()
    if not duty:
        raise SplitError(f"no nets under {scope} in {path}")
    return duty


def name_unit(name):
    head = re.split(r"\.", name, maxsplit=1)[0]
    for unit, pattern in UNITS:
        if re.match(pattern, head):
            return unit
    return "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instance power table (instance, cell, internal_w, "
                        "switching_w, leakage_w, total_w)")
    parser.add_argument("--netlist", required=True, help="netlist of the same database")
    parser.add_argument("--report", default="", help="sign-off report.json, for its power groups")
    parser.add_argument("--activity", default="", help="SAIF of the run, for the clock gates' enable duty")
    parser.add_argument("--scope", default="power_runs_tb/bench/dut")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "fecamp_hle.limits.toml"),
                        help="the specification's power figure of each macro, added to its Liberty power")
    parser.add_argument("--gates", default="", help="table of every clock gate to write")
    arguments = parser.parse_args()

    try:
        for path in [arguments.power, arguments.netlist] + [p for p in (arguments.report, arguments.activity) if p]:
            if not os.path.isfile(path):
                raise SplitError(f"missing input {path}")
        outputs, sequential, macros = read_liberty()
        instances, output_ports = read_netlist(arguments.netlist)
        power = read_power(arguments.power)
        duty = read_duty(arguments.activity, arguments.scope) if arguments.activity else {}
        with open(arguments.limits, "rb") as handle:
            specified = tomllib.load(handle)["power"]["macro_mw"]
    except (SplitError, OSError, ValueError, KeyError, gate_netlist.NetlistError) as error:
        print(f"FAIL power_split: {error}")
        return 1

    # Netlists written without physical cells leave out fill, decap and taps.
    for name, row in power.items():
        if name not in instances and PHYSICAL.match(row[0]):
            instances[name] = (row[0], {})
    missing = [name for name in power if name not in instances]
    unpowered = [name for name in instances if name not in power and not PHYSICAL.match(instances[name][0])]
    if unpowered:
        print(f"FAIL power_split: {len(unpowered)} cells of the netlist are not in the power table "
              f"(first {unpowered[0]})")
        return 1
    unmodelled = sorted({master for master, _ in instances.values()
                         if master not in outputs and not PHYSICAL.match(master)})
    if missing or unmodelled:
        print(f"FAIL power_split: {len(missing)} instances of the power table are not in the netlist "
              f"(first {missing[:1]}), {len(unmodelled)} cells without Liberty ({unmodelled[:3]})")
        return 1

    # Connectivity
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[master]:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))

    # Clock network, traced from the clock ports through every cell but a register
    clock_cells = set()
    gates = {}
    gate_parent = {}
    pending = [("clk", None), ("scan_clk", None)]
    seen = set()
    while pending:
        net, gate = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            master, pins = instances[name]
            if master.startswith("ICG"):
                if pin != "CLK":
                    continue
                gates.setdefault(name, [])
                gate_parent[name] = gate
                pending += [(out_net, name) for out_net in pins.get("GCLK", [])]
            elif master in sequential or master in macros:
                if gate:
                    gates[gate].append(name)
            else:
                clock_cells.add(name)
                pending += [(out_net, gate) for out_pin in outputs[master] for out_net in pins.get(out_pin, [])]
    if not clock_cells:
        print("FAIL power_split: no clock tree found from clk and scan_clk")
        return 1

    def kind_of(name):
        master = instances[name][0]
        if master in macros:
            return "macros"
        if PHYSICAL.match(master):
            return "fill and taps"
        if master.startswith("ICG"):
            return "ICGs"
        if name in clock_cells:
            return "clock tree"
        if master in sequential:
            return "flops"
        if master.startswith("HB") or name.startswith("hold"):
            return "hold cells"
        if master.startswith("BUF"):
            return "data buffers"
        return "logic"

    kinds = {name: kind_of(name) for name in instances}

    # Units
    # A named cell keeps its unit. A clock gate takes the units of the registers
    # behind it. A flat cell is shared out over the units of the registers,
    # macros and named cells that its outputs reach through flat logic.
    known = {}
    how = {}
    for name in instances:
        if kinds[name] == "clock tree":
            known[name] = {"clock tree": 1.0}
            how[name] = "clock trace"
        elif not re.match(r"^_\d+_$", name) and name_unit(name) != "top":
            known[name] = {name_unit(name): 1.0}
            how[name] = "instance name"
    for gate, sinks in gates.items():
        if gate in known:
            continue
        shares = collections.Counter(name_unit(sink) for sink in sinks)
        total = sum(shares.values())
        known[gate] = {unit: count / total for unit, count in shares.items()} if total else {"top": 1.0}
        how[gate] = "registers behind the gate"
    port_unit = {"top": 1.0}

    memo = {}

    def reach(name):
        """Unit shares of what a flat cell's outputs reach."""
        if name in known:
            return known[name]
        if name in memo:
            return memo[name]
        memo[name] = {}
        master, pins = instances[name]
        total = collections.Counter()
        count = 0
        for out_pin in outputs[master]:
            for net in pins.get(out_pin, []):
                if net in output_ports:
                    total.update(port_unit)
                    count += 1
                for load, _ in loads[net]:
                    shares = reach(load)
                    if shares:
                        total.update(shares)
                        count += 1
        result = {unit: value / count for unit, value in total.items()} if count else {}
        memo[name] = result
        return result

    sys.setrecursionlimit(1000000)
    units = {}
    for name in instances:
        if name in known:
            units[name] = known[name]
            continue
        shares = reach(name)
        if shares:
            units[name] = shares
            how[name] = "registers reached"
            continue
        master, pins = instances[name]
        net_units = {name_unit(net) for out_pin in outputs[master] for net in pins.get(out_pin, [])} - {"top"}
        if len(net_units) == 1:
            units[name] = {net_units.pop(): 1.0}
            how[name] = "output net name"
        else:
            units[name] = {"top": 1.0}
            how[name] = "unattributed (top)"

    # Tables
    by_unit = collections.defaultdict(lambda: collections.Counter())
    leakage_unit = collections.Counter()
    by_kind = collections.defaultdict(lambda: collections.Counter())
    by_how = collections.Counter()
    by_vt = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, internal, switching, leakage, total) in power.items():
        kind = kinds[name]
        by_kind[kind].update({"internal": internal, "switching": switching, "leakage": leakage, "total": total,
                              "count": 1})
        for unit, share in units[name].items():
            by_unit[unit][kind] += share * total
            if kind != "macros":
                leakage_unit[unit] += share * leakage
        if kind == "macros":
            if cell not in specified:
                print(f"FAIL power_split: no specified power for macro {cell} in {arguments.limits}")
                return 1
            by_kind["specified"]["total"] += 1e-3 * specified[cell]
            for unit, share in units[name].items():
                by_unit[unit]["macros"] += share * 1e-3 * specified[cell]
        else:
            by_how[how.get(name, "physical")] += total
            vt = {"SL": "SLVT", "L": "LVT", "R": "RVT"}.get(cell.rsplit("_", 1)[-1], "other")
            by_vt[vt].update({"leakage": leakage, "total": total, "count": 1})

    cells_total = sum(by_kind[kind]["total"] for kind in KINDS)
    print(f"Instance power {arguments.power}, netlist {arguments.netlist}")
    macros_total = by_kind["macros"]["total"] + by_kind["specified"]["total"]
    print(f"standard cells {1e3 * cells_total:.3f} mW, macros {1e3 * macros_total:.3f} mW "
          f"({1e3 * by_kind['macros']['total']:.3f} from Liberty, {1e3 * by_kind['specified']['total']:.3f} "
          f"from the specified figures)\n")

    def kind_row(label, kinds_summed):
        return [label, f"{int(sum(by_kind[kind]['count'] for kind in kinds_summed))}"] + \
            [f"{1e3 * sum(by_kind[kind][column] for kind in kinds_summed):.3f}"
             for column in ("internal", "switching", "leakage", "total")]

    print_table(["kind", "cells", "internal", "switching", "leakage", "total"],
                [kind_row(kind, [kind]) for kind in KINDS] + [kind_row("standard cells", KINDS),
                                                              kind_row("macros, Liberty", ["macros"]),
                 ["macros, specified", "", "", "", "", f"{1e3 * by_kind['specified']['total']:.3f}"]],
                "Power by kind (mW)")

    columns = ["clock tree", "ICGs", "flops", "logic", "data buffers", "hold cells"]
    rows = []
    for unit in UNIT_NAMES:
        figures = by_unit[unit]
        cells = sum(figures[kind] for kind in KINDS)
        rows.append([unit] + [f"{1e3 * figures[kind]:.3f}" for kind in columns] +
                    [f"{1e3 * cells:.3f}", f"{1e3 * leakage_unit[unit]:.3f}", f"{1e3 * figures['macros']:.3f}"])
    rows.append(["total"] + [f"{1e3 * sum(by_unit[unit][kind] for unit in UNIT_NAMES):.3f}" for kind in columns] +
                [f"{1e3 * cells_total:.3f}", f"{1e3 * sum(leakage_unit.values()):.3f}",
                 f"{1e3 * macros_total:.3f}"])
    print_table(["unit"] + columns + ["cells", "cell leakage", "macros"], rows,
                "Power by unit and kind (mW; the cells column includes fill and taps, the leakage column is that of the "
                "cells, the macros column adds the specified figures to Liberty)")

    print_table(["unit attributed by", "mW"],
                [[method, f"{1e3 * value:.3f}"] for method, value in by_how.most_common()],
                "How standard-cell power was attributed")

    print_table(["Vt", "cells", "leakage", "total"],
                [[vt, f"{int(by_vt[vt]['count'])}", f"{1e3 * by_vt[vt]['leakage']:.3f}",
                  f"{1e3 * by_vt[vt]['total']:.3f}"] for vt in ("SLVT", "LVT", "RVT", "other") if by_vt[vt]["count"]],
                "Standard cells by threshold voltage (mW)")

    # Clock gates
    gate_rows = []
    for gate, sinks in gates.items():
        enable = instances[gate][1].get("ENA", [""])[0]
        high = duty[enable][0] if enable in duty else None
        gated = instances[gate][1].get("GCLK", [""])[0]
        passed = duty[gated][1] / duty["clk"][1] if gated in duty and duty.get("clk", (0, 0))[1] else None
        gate_rows.append([gate, instances[gate][0], len(sinks), 1e3 * power.get(gate, ("", 0, 0, 0, 0))[4],
                          "-" if high is None else f"{high:.3f}", "-" if passed is None else f"{passed:.3f}",
                          " ".join(f"{unit}:{share:.2f}" for unit, share in sorted(units[gate].items()))])
    gate_rows.sort(key=lambda row: -row[3])
    with_duty = [row for row in gate_rows if row[4] != "-" and row[5] != "-"]
    print(f"\n{len(gates)} clock gates, {sum(row[2] for row in gate_rows)} registers and macros behind them, "
          f"{len(with_duty)} with the enable's duty and the share of clock edges passed from the activity file")
    print_table(["clock gate", "cell", "registers", "mW", "enable duty", "edges passed", "unit"],
                [[row[0], row[1], str(row[2]), f"{row[3]:.4f}", row[4], row[5], row[6]] for row in gate_rows[:15]],
                "Clock gates, highest power first (first 15)")
    if arguments.gates:
        with open(arguments.gates, "w") as handle:
            handle.write("gate\tcell\tregisters\tpower_mw\tenable_duty\tedges_passed\tunit\n")
            for row in gate_rows:
                handle.write("\t".join([row[0], row[1], str(row[2]), f"{row[3]:.5f}", row[4], row[5], row[6]]) + "\n")

    # Clock edges by unit
    # Each clock-tree cell is shared out over the units of the registers and
    # macros below it, and each register counts the edges that its gate passes.
    below_memo = {}

    def below(net):
        if net in below_memo:
            return below_memo[net]
        below_memo[net] = collections.Counter()
        total = collections.Counter()
        for name, pin in loads[net]:
            master, pins = instances[name]
            if master.startswith("ICG"):
                if pin == "CLK":
                    for out_net in pins.get("GCLK", []):
                        total.update(below(out_net))
            elif master in sequential or master in macros:
                total[name_unit(name)] += 1
            elif name in clock_cells:
                for out_pin in outputs[master]:
                    for out_net in pins.get(out_pin, []):
                        total.update(below(out_net))
        below_memo[net] = total
        return total

    tree_unit = collections.Counter()
    for name in clock_cells:
        master, pins = instances[name]
        sinks = collections.Counter()
        for out_pin in outputs[master]:
            for out_net in pins.get(out_pin, []):
                sinks.update(below(out_net))
        count = sum(sinks.values())
        for unit, number in (sinks.items() if count else [("top", 1)]):
            tree_unit[unit] += power[name][4] * number / max(count, 1)

    registers = collections.Counter()
    gated = collections.Counter()
    edges = collections.Counter()
    gate_power = collections.Counter()
    for name in instances:
        if kinds[name] in ("flops", "macros"):
            registers[name_unit(name)] += 1
    for row in gate_rows:
        for unit, share in units[row[0]].items():
            gate_power[unit] += share * row[3]
    behind_gate = {sink for sinks in gates.values() for sink in sinks}
    flop_power = collections.defaultdict(collections.Counter)
    for name in instances:
        if kinds[name] == "flops":
            flop_power[name_unit(name)]["gated" if name in behind_gate else "free"] += power[name][4]
    for gate, sinks in gates.items():
        gated_net = instances[gate][1].get("GCLK", [""])[0]
        passed = duty[gated_net][1] / duty["clk"][1] if gated_net in duty and duty.get("clk", (0, 0))[1] else None
        for sink in sinks:
            gated[name_unit(sink)] += 1
            if passed is not None:
                edges[name_unit(sink)] += passed
    print_table(["unit", "registers", "gated", "edges passed", "tree mW", "ICG mW", "gated flops mW",
                 "free flops mW"],
                [[unit, str(registers[unit]), str(gated[unit]),
                  f"{edges[unit] / gated[unit]:.3f}" if gated[unit] and duty else "-",
                  f"{1e3 * tree_unit[unit]:.3f}", f"{gate_power[unit]:.3f}",
                  f"{1e3 * flop_power[unit]['gated']:.3f}", f"{1e3 * flop_power[unit]['free']:.3f}"]
                 for unit in UNIT_NAMES if registers[unit] or tree_unit[unit]],
                "Clock network by the unit it clocks (registers include macros; edges passed is the mean share "
                "of clock edges that reach a gated register)")

    # Sign-off's groups
    if arguments.report:
        figures = json.load(open(arguments.report))["figures"]
        ours = {"clock_power_mw": by_kind["clock tree"]["total"] + by_kind["ICGs"]["total"],
                "sequential_power_mw": by_kind["flops"]["total"],
                "combinational_power_mw": sum(by_kind[kind]["total"] for kind in
                                              ("logic", "data buffers", "hold cells", "fill and taps")),
                "macro_power_mw": macros_total,
                "power_mw": cells_total + macros_total}
        rows = []
        worst = 0.0
        for key, value in ours.items():
            if key not in figures:
                print(f"FAIL power_split: {key} not in {arguments.report}")
                return 1
            rows.append([key, f"{figures[key]:.4f}", f"{1e3 * value:.4f}"])
            worst = max(worst, abs(figures[key] - 1e3 * value))
        print_table(["group", "report", "this table"], rows, "Against the report's power groups (mW)")
        if worst > 0.01:
            print(f"FAIL power_split: groups differ from the report by up to {worst:.3f} mW")
            return 1
    print("PASS power_split")
    return 0


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SplitError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SplitError(f"{path}:{number}: unparsed line")
            power[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
    if not power:
        raise SplitError(f"{path}: no instances")
    return power


def print_table(header, rows, title):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"\n{title}\n")
    print(rule)
    print("  ".join(str(text).ljust(width) if index == 0 else str(text).rjust(width)
                    for index, (text, width) in enumerate(zip(header, widths))))
    print(rule)
    for row in rows:
        print("  ".join(str(text).ljust(width) if index == 0 else str(text).rjust(width)
                        for index, (text, width) in enumerate(zip(row, widths))))
    print(rule)


if __name__ == "__main__":
    sys.exit(main())
