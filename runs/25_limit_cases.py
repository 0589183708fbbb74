#!/usr/bin/env python3
"""Slow full sections for the build step counts of run 25 (trial script, not run by the flow or CI).

Writes build/build_steps/cases/limit_search.{in,out} (sections whose length limit takes the most
cycles, found by hill climbing on a model of the builder's limit steps) and mixed.{in,out}
(60 full sections of several count shapes), with expected output from the reference model.
With --check N it first compares the model of the limit steps with the plan's sequential
limit on N random histograms deeper than 11.
"""

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import hle_model as model  # noqa: E402
import make_cases as cases  # noqa: E402
from slow_limit import FULL, builder_limit, depth_histogram, fit, slow_limit_sections  # noqa: E402

OUT_DIR = os.path.join(ROOT, "build", "build_steps", "cases")


def plan_limit(histogram, max_depth):
    nb = list(histogram)
    for i in range(max_depth, 11, -1):
        while nb[i] > 0:
            j = i - 2
            while nb[j] == 0:
                j -= 1
            nb[i] -= 2
            nb[i - 1] += 1
            nb[j + 1] += 2
            nb[j] -= 1
    return nb


def shaped_counts(rng):
    # Fibonacci-like, a few large counts over many rare ones, exponential, Pareto, near-flat
    kind = rng.randrange(5)
    m = rng.randrange(100, 257)
    if kind == 0:
        fib = [1, 1]
        terms = rng.randrange(8, 20)
        while len(fib) < terms:
            fib.append(fib[-1] + fib[-2])
        values = [max(1, int(x * rng.uniform(0.7, 1.3))) for x in fib] + [1] * rng.randrange(0, 256 - len(fib))
    elif kind == 1:
        large = [rng.randrange(100, 3000) for _ in range(rng.randrange(1, 12))]
        values = large + [rng.randrange(1, 3) for _ in range(rng.randrange(50, 256 - len(large)))]
    elif kind == 2:
        scale = rng.uniform(5, 80)
        values = [max(1, int(FULL * math.exp(-i / scale) / scale)) for i in range(m)]
    elif kind == 3:
        values = [int(rng.paretovariate(rng.uniform(0.3, 1.5))) for _ in range(m)]
    else:
        values = [32 + rng.randrange(-3, 4) for _ in range(256)]
    return fit(values[:256])


def write_case(name, sections, rng):
    beats = cases.sections_of(rng, [cases.from_counts(rng, counts) for counts in sections])
    os.makedirs(OUT_DIR, exist_ok=True)
    in_path = os.path.join(OUT_DIR, name + ".in")
    model.write_in_file(in_path, beats)
    model.write_out_file(os.path.join(OUT_DIR, name + ".out"), model.run_stream(model.read_in_file(in_path)))


def check(trials, rng):
    checked = mismatches = worst = 0
    for _ in range(trials):
        counts = shaped_counts(rng)
        histogram, max_depth = depth_histogram(counts)
        if max_depth <= 11:
            continue
        checked += 1
        cycles, result = builder_limit(histogram, max_depth)
        worst = max(worst, cycles)
        if result[:12] != plan_limit(histogram, max_depth)[:12] or any(result[12:]):
            mismatches += 1
    print(f"limit model against the plan: {checked} histograms deeper than 11, {mismatches} differ, "
          f"longest limit {worst} cycles")
    return mismatches == 0 and checked > 0


def main(argv):
    if "--check" in argv:
        if not check(int(argv[argv.index("--check") + 1]), random.Random(2501)):
            return 1
    rng = random.Random(25)
    slow = []
    for counts, cycles in slow_limit_sections(rng):
        print(f"limit_search: {sum(1 for c in counts if c)} distinct, limit {cycles} cycles")
        slow.append(counts)
    write_case("limit_search", slow + slow[:4], rng)
    mixed = []
    for _ in range(60):
        counts = shaped_counts(rng)
        rng.shuffle(counts)
        mixed.append(counts)
    write_case("mixed", mixed, rng)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
