"""Full sections whose length limit takes the table builder the most cycles."""

import hle_model as model

FULL = 8192

# least distinct literals of each searched section
SEARCH_DISTINCT = [250, 252, 254, 240, 245, 256, 256, 250]


def depth_histogram(counts):
    leaves = sorted((c, symbol) for symbol, c in enumerate(counts) if c > 0)
    histogram = model.depth_histogram(leaves)
    max_depth = max(depth for depth, number in enumerate(histogram) if number)
    return histogram + [0] * (21 - len(histogram)), max_depth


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


def fit(values):
    values = list(values)
    while sum(values) > FULL:
        largest = max(range(len(values)), key=lambda k: values[k])
        values[largest] = max(1, values[largest] - (sum(values) - FULL))
    values[max(range(len(values)), key=lambda k: values[k])] += FULL - sum(values)
    return values + [0] * (256 - len(values))


def slow_limit_counts(rng, least_distinct):
    # Fibonacci-like starts over many rare literals, then climb by moving counts between literals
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


def slow_limit_sections(rng):
    """Eight searched count vectors, symbols shuffled, each with its limit cycles."""
    found = []
    for least in SEARCH_DISTINCT:
        counts, cycles = slow_limit_counts(rng, least)
        shuffled = list(counts)
        rng.shuffle(shuffled)
        found.append((shuffled, cycles))
    return found
