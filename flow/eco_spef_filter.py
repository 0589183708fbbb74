"""Copy a SPEF without the nets that the engineering change rewired.

Usage: eco_spef_filter.py IN.spef OUT.spef NAMES

NAMES holds one database net name a line. The copy leaves out the *D_NET
section of each named net, so that the timer keeps its placement estimate
for it, and keeps everything else as it stands. Names are compared without
their escapes, since the SPEF escapes dots and brackets and the database
only brackets. A name that the SPEF lacks (a net the change created) is
counted, not an error; a SPEF without a name map or without nets is.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, names_file = sys.argv[1:]
    with open(names_file) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    index_of = {}
    skipped = set()
    nets = 0
    in_map = False
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                parts = line.split(None, 1)
                if len(parts) == 2 and parts[0][1:].isdigit():
                    name = plain(parts[1].strip())
                    if name in wanted:
                        index_of[parts[0]] = name
                else:
                    in_map = False
            if line.startswith("*D_NET "):
                nets += 1
                key = line.split()[1]
                if key in index_of:
                    skipping = True
                    skipped.add(index_of[key])
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    if not index_of and nets == 0:
        sys.exit(f"{source}: no name map and no nets")
    if nets == 0:
        sys.exit(f"{source}: no *D_NET section")
    print(f"SPEF filter: {nets} nets read, {len(skipped)} left out for estimates, "
          f"{len(wanted) - len(skipped)} named nets not in the SPEF (new)")


if __name__ == "__main__":
    main()
