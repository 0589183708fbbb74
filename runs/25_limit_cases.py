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

OUT_DIR = os.path.join(ROOT, "build", "build_steps", "cases")
FULL = 8192


def depth_histogram(counts):
    leaves = sorted((c, symbol) for symbol, c in enumerate(counts) if c > 0)
    histogram = model.depth_histogram(leaves)
    max_depth = max(depth for depth, number in enumerate(histogram) if number)
    return histogram + [0] * (21 - len(histogram)), max_depth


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


def builder_limit(histogram, max_depth):
    """The builder's S_LIMIT steps: returns (cycles, histogram)."""
    nb = list(histogram)
    level = max_depth
    cycles = 0
    apply = False
    while True:
        cycles += 1
        if apply:
            if batch == 0 and half:
                nb[level] -= 1 << span
                nb[level - 1] += 1 << span
                nb[target] -= 1
                nb[target + 1] += 1
            elif batch == 0:
                nb[level] -= 2
                nb[level - 1] += 1
                nb[target] -= 1
                nb[target + 1] += 2
            else:
                steps = (batch << span) - batch
                nb[level] -= 2 * steps
                nb[level - 1] += steps + (batch << span)
                nb[target] -= batch
            pairs = pairs & ~(1 << (span - 1)) if half else pairs - 1
            apply = batch == 0 and span >= 3 and pairs != 0
            target += 1
            span -= 1
            half = (pairs >> (span - 1)) & 1 if span >= 1 else 0
            continue
        if level <= 11:
            return cycles, nb
        if nb[level] == 0:
            level -= 1
            continue
        target = max([j for j in range(1, level - 1) if nb[j]] or [1])
        span = level - target - 1
        pairs = nb[level] >> 1
        cap = pairs if span == 1 else pairs >> span
        batch = min(cap, nb[target])
        half = 1 if span >= 2 and (nb[level] >> span) & 1 else 0
        apply = True


def limit_cycles(counts):
    histogram, max_depth = depth_histogram(counts)
    if max_depth <= 11:
        return 0
    return builder_limit(histogram, max_depth)[0]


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


def fit(values):
    values = list(values)
    while sum(values) > FULL:
        largest = max(range(len(values)), key=lambda k: values[k])
        values[largest] = max(1, values[largest] - (sum(values) - FULL))
    values[max(range(len(values)), key=lambda k: values[k])] += FULL - sum(values)
    return values + [0] * (256 - len(values))


def slow_limit_counts(rng, least_distinct):
    best, best_cycles = None, -1
    for _ in range(40):
        fib = [1, 1]
        terms = rng.randrange(3, 16)
        while len(fib) < terms:
            fib.append(fib[-1] + fib[-2])
        values = [max(1, int(x * rng.uniform(0.5, 2) * rng.choice([1, 2, 4, 8]))) for x in fib]
        values += [rng.choice([1, 1, 1, 2, 3]) for _ in range(rng.randrange(least_distinct, 257) - len(values))]
        if sum(values) > FULL:
            continue
        counts = fit(values)
        score = limit_cycles(counts)
        for _ in range(200):
            trial = list(counts)
            a, b = rng.randrange(256), rng.randrange(256)
            if trial[a] < 2 or (trial[b] == 0 and sum(1 for c in trial if c) >= 256):
                continue
            moved = rng.randrange(1, trial[a] // 2 + 1)
            trial[a] -= moved
            trial[b] += moved
            if sum(1 for c in trial if c) < least_distinct:
                continue
            trial_score = limit_cycles(trial)
            if trial_score >= score:
                counts, score = trial, trial_score
        if score > best_cycles:
            best, best_cycles = counts, score
    return best, best_cycles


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
    for least in [250, 252, 254, 240, 245, 256, 256, 250]:
        counts, cycles = slow_limit_counts(rng, least)
        print(f"limit_search: {sum(1 for c in counts if c)} distinct, limit {cycles} cycles")
        shuffled = list(counts)
        rng.shuffle(shuffled)
        slow.append(shuffled)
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
