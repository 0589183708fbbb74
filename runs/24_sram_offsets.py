"""Trial script of run 24, not run by the flow: the SRAM clock pin table of
checks/clock_tree.tcl's reports side by side, with the worst, the mean of each
pin's worst offset and the pins over the specification's 20 ps.

    python3 runs/24_sram_offsets.py NAME=build/checks/clock_tree/func.slow.rpt ...
"""
import sys

LIMIT = 20.0


def read(path):
    lines = open(path).read().splitlines()
    starts = [i for i, line in enumerate(lines) if line.startswith("SRAM clock pin")]
    if len(starts) != 1:
        raise SystemExit(f"{path}: no SRAM clock pin table")
    rows = {}
    for line in lines[starts[0] + 1:]:
        fields = line.split()
        if len(fields) != 7:
            break
        rows[fields[0]] = tuple(float(value) for value in fields[4:7])
    if not rows:
        raise SystemExit(f"{path}: empty SRAM clock pin table")
    return rows


def main(arguments):
    if not arguments:
        raise SystemExit(__doc__)
    names, tables = [], []
    for argument in arguments:
        name, _, path = argument.partition("=")
        if not path:
            raise SystemExit(f"{argument}: expected NAME=report")
        names.append(name)
        tables.append(read(path))
    pins = list(tables[0])
    for name, table in zip(names, tables):
        if list(table) != pins:
            raise SystemExit(f"{name}: other SRAM clock pins than {names[0]}")
    print("%-28s" % "SRAM clock pin" + "".join("%24s" % name for name in names))
    for pin in pins:
        print("%-28s" % pin + "".join("%9.1f %6.1f/%6.1f" % table[pin] for table in tables))
    for name, table in zip(names, tables):
        worst = [max(abs(low), abs(high)) for _, low, high in table.values()]
        print("%s: worst %.1f ps, mean %.1f ps, %d of %d over %.0f ps"
              % (name, max(worst), sum(worst) / len(worst), sum(1 for value in worst if value > LIMIT),
                 len(worst), LIMIT))


if __name__ == "__main__":
    main(sys.argv[1:])
