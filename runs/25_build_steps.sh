#!/bin/bash
# Cycles of each build step, per full section, at SORT_WIDTH 4 and 8 (trial script, not run by
# the flow or CI). Usage, from the project's root: bash runs/25_build_steps.sh CASE...
# A case is read from tests/cases, or from build/build_steps/cases when it is there (see
# runs/25_limit_cases.py). Prints the range of each step over the coded builds, and the mean
# period from the third section on when the case holds enough sections.
set -euo pipefail
root=$(pwd)
work=$root/build/build_steps
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for width in 4 8; do
  tree=$work/src$width
  rm -rf "$tree" && mkdir -p "$tree/rtl" "$work/sim$width/tests/cases"
  cp rtl/*.sv "$tree/rtl/"
  sed -i "s/parameter int SORT_WIDTH = 4/parameter int SORT_WIDTH = $width/" "$tree/rtl/fecamp_hle.sv"
  grep -q "SORT_WIDTH = $width" "$tree/rtl/fecamp_hle.sv" || { echo "SORT_WIDTH not set"; exit 1; }
  (cd "$work/sim$width" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
     --timescale 1ns/1ps -o sim $(for f in $files; do echo "$tree/$f"; done) \
     "$root"/rtl/models/*.v "$root/tb/tb_fecamp_hle.sv" "$root/runs/25_build_steps.sv" > build.log 2>&1) \
     || { tail -20 "$work/sim$width/build.log"; exit 1; }
  for name in "$@"; do
    for suffix in in out; do
      source_file=tests/cases/$name.$suffix
      [ -f "$work/cases/$name.$suffix" ] && source_file=$work/cases/$name.$suffix
      cp "$source_file" "$work/sim$width/tests/cases/"
    done
    (cd "$work/sim$width" && ./obj_dir/sim +case="$name" > "$name.log" 2>&1)
    grep -q "BENCH PASS" "$work/sim$width/$name.log" || { echo "$name at width $width: no BENCH PASS"; exit 1; }
    python3 - "$work/sim$width/$name.log" "$name" "$width" <<'PY'
import re, sys
rows = [dict((k, int(v)) for k, v in re.findall(r"(\w+) (\d+)", line))
        for line in open(sys.argv[1]) if line.startswith("BUILD ")]
if not rows:
    sys.exit(f"{sys.argv[2]}: no coded build")
steps = ["collect", "merge", "tree", "flush", "depth", "limit", "assign", "canon", "choice"]
# The table write waits while the encode lanes still use the tables, so B counts its 131
# cycles of writing, not that wait.
totals = [sum(r[s] for s in steps) + 131 for r in rows]
ranges = " ".join(f"{s} {min(r[s] for r in rows)}-{max(r[s] for r in rows)}" for s in steps)
print(f"{sys.argv[2]} W={sys.argv[3]} builds {len(rows)}: {ranges} table(with waits) "
      f"{min(r['table'] for r in rows)}-{max(r['table'] for r in rows)} B {min(totals)}-{max(totals)}")
PY
    grep "^PERIOD" "$work/sim$width/$name.log" || true
  done
done
