#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases (NAME.in, then NAME.out through the model)."""

import functools
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hle_model as model  # noqa: E402
import slow_limit  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
FULL = 8192


# Packets

def data_packet(literals, rng, trailing_empty=False, keep_noise=False, late_user=False):
    beats = []
    for offset in range(0, len(literals), 4):
        chunk = literals[offset:offset + 4]
        word = int.from_bytes(chunk, "little")
        keep = (1 << len(chunk)) - 1
        # unused bytes of a short last beat carry junk that must be ignored
        for i in range(len(chunk), 4):
            word |= rng.randrange(256) << (8 * i)
        if keep_noise and len(chunk) == 4:
            keep = rng.randrange(16)
        user = 1 if late_user and offset > 0 and rng.random() < 0.25 else 0
        beats.append([user, 0, keep, word])
    if trailing_empty or not beats:
        beats.append([0, 0, 0, rng.randrange(1 << 32)])
    beats[-1][1] = 1
    if len(literals) % 4 == 0 and not trailing_empty and literals:
        beats[-1][2] = 0xF
    return [tuple(b) for b in beats]


def empty_packet(rng):
    return [(0, 1, 0, rng.randrange(1 << 32))]


def config_packet(limit, threshold, bist=False, extra_beats=0, reserved=0, rng=None):
    word = (limit & 0x3FFF) | ((threshold & 0x3FFF) << 16) | (int(bist) << 31)
    word |= reserved & ((1 << 30) | (3 << 14))
    beats = [(1, 0, 0xF, word)]
    for _ in range(extra_beats):
        beats.append((rng.randrange(2), 0, rng.randrange(16), rng.randrange(1 << 32)))
    user, _, keep, data = beats[-1]
    beats[-1] = (user, 1, keep, data)
    return beats


# Literal sources

def exponential_weights(count, scale):
    return [math.exp(-i / scale) for i in range(count)]


def sample(rng, length, symbols, weights=None, cover=False):
    symbols = list(symbols)
    if cover:
        body = symbols + rng.choices(symbols, weights, k=length - len(symbols))
        rng.shuffle(body)
        return bytes(body)
    return bytes(rng.choices(symbols, weights, k=length))


def high_entropy(rng, length, scale=80.0):
    order = list(range(256))
    rng.shuffle(order)
    return sample(rng, length, order, exponential_weights(256, scale), cover=True)


def compressible(rng, length, alphabet=40, scale=8.0, top=None):
    if top is None:
        top = min(256, alphabet + alphabet // 4 + 2)
    symbols = rng.sample(range(top), alphabet)
    return sample(rng, length, symbols, exponential_weights(alphabet, scale))


def from_counts(rng, counts):
    body = [s for s in range(256) for _ in range(counts[s])]
    rng.shuffle(body)
    return bytes(body)


def overflow_section(rng, quarter):
    rare = [s for s in range(128, 256) for _ in range(16)]
    common = [s for s in range(16) for _ in range(384)]
    rng.shuffle(rare)
    rng.shuffle(common)
    start = quarter * 2048
    return bytes(common[:start] + rare + common[start:])


def bound_total(literals, threshold=0):
    result = model.analyze_section(literals, threshold)
    return result.header_bound + result.compressed_bound + threshold


def tuned_section(rng, target_total):
    # move single occurrences between symbols until the build-time bound hits the target
    counts = [0] * 256
    for symbol in high_entropy(rng, FULL, scale=300.0):
        counts[symbol] += 1
    for _ in range(200000):
        lengths = model.code_lengths(counts)
        literals_bits = sum(c * n for c, n in zip(counts, lengths))
        header = 4
        total = header + 128 + 6 + (literals_bits + 39) // 8
        if total == target_total:
            return from_counts(rng, counts)
        donors = [s for s in range(256) if counts[s] > 1]
        if total > target_total:
            source = max(donors, key=lambda s: (lengths[s], rng.random()))
            sink = min(range(256), key=lambda s: (lengths[s], rng.random()))
        else:
            source = min(donors, key=lambda s: (lengths[s], rng.random()))
            sink = max(range(256), key=lambda s: (lengths[s], rng.random()))
        if total - target_total in (-1, 1) or abs(total - target_total) < 3:
            source = rng.choice(donors)
            sink = rng.randrange(256)
        counts[source] -= 1
        counts[sink] += 1
    raise RuntimeError("bound target not reached")


def sized_section(rng, length, low, high):
    # draw sections until the compressed size lands in [low, high]
    for _ in range(2000):
        scale = rng.uniform(20.0, 400.0)
        literals = compressible(rng, length, alphabet=rng.randrange(100, 257), scale=scale)
        result = model.analyze_section(literals, 0)
        if result.kind == "compressed" and low <= result.compressed_size <= high:
            return literals
    raise RuntimeError("no section of that size found")


def tree_depth(counts):
    # depth of the two-queue tree before the length limit, built as the model builds it
    leaves = sorted((c, s) for s, c in enumerate(counts) if c > 0)
    weight = [c for c, _ in leaves]
    parent = [-1] * len(leaves)
    leaf_next = 0
    node_next = len(leaves)
    for _ in range(len(leaves) - 1):
        picked = []
        for _ in range(2):
            if leaf_next < len(leaves) and (node_next >= len(weight) or weight[leaf_next] <= weight[node_next]):
                picked.append(leaf_next)
                leaf_next += 1
            else:
                picked.append(node_next)
                node_next += 1
        parent[picked[0]] = parent[picked[1]] = len(weight)
        weight.append(weight[picked[0]] + weight[picked[1]])
        parent.append(-1)
    depth = [0] * len(weight)
    for node in range(len(weight) - 2, -1, -1):
        depth[node] = depth[parent[node]] + 1
    return max(depth[:len(leaves)])


def deep_tree_section(rng):
    # 247 literals once each under seven skewed counts: 254 distinct, 14 deep before the limit
    symbols = rng.sample(range(256), 254)
    counts = [0] * 256
    for symbol in symbols[:247]:
        counts[symbol] = 1
    for symbol, count in zip(symbols[247:], (177, 297, 499, 839, 1409, 2356, 2368)):
        counts[symbol] = count
    assert sum(counts) == FULL and tree_depth(counts) == 14
    return from_counts(rng, counts)


def near_raw_section(rng):
    # All 256 literals at three count levels (about 19, 32 and 58) with a little noise, so the
    # code holds 7, 8 and 9 bits and the section codes to about 8,086 bytes, under the raw 8,195.
    while True:
        long_codes = rng.randrange(66, 76)
        counts = [19] * (2 * long_codes) + [32] * (256 - 3 * long_codes)
        counts += [58] * long_codes
        counts[-1] += FULL - sum(counts)
        for _ in range(400):
            source = rng.randrange(256)
            if counts[source] > 1:
                counts[source] -= 1
                counts[rng.randrange(256)] += 1
        rng.shuffle(counts)
        literals = from_counts(rng, counts)
        result = model.analyze_section(literals, 0)
        if result.kind == "compressed" and 8076 <= len(result.data) <= 8096:
            assert tree_depth(counts) <= model.MAX_CODE_LENGTH
            return literals


def deep_overflow_section(rng, quarter):
    # 120 literals once each and 80 at 12 go into one quarter, whose stream then overflows.
    # Four skewed counts make the tree 13 or 14 deep, so the length limit moves many leaves.
    symbols = rng.sample(range(256), 256)
    values = [1] * 120 + [12] * 80 + [177, 297, 499, 839]
    common_total = FULL - sum(values)
    common = [common_total // 52] * 52
    common[0] += common_total - sum(common)
    values += common
    counts = [0] * 256
    for symbol, count in zip(symbols, values):
        counts[symbol] = count
    assert tree_depth(counts) >= 13

    dense = [s for s, c in zip(symbols[:200], values) for _ in range(c)]
    others = [s for s, c in zip(symbols[200:], values[200:]) for _ in range(c)]
    rng.shuffle(others)
    fill = 2048 - len(dense)
    dense += others[:fill]
    others = others[fill:]
    rng.shuffle(dense)
    literals = bytes(others[:quarter * 2048] + dense + others[quarter * 2048:])
    result = model.analyze_section(literals, 0)
    assert result.reason == "overflow" and result.stream_bytes[quarter] > model.STREAM_CAPACITY
    return literals


def sections_of(rng, sections):
    beats = []
    for literals in sections:
        beats += data_packet(literals, rng)
    return beats


# Cases

def case_workload(rng):
    # back-to-back full sections over all 256 literals at about 7.5 bits each, all coded
    return sections_of(rng, [high_entropy(rng, FULL) for _ in range(8)])


def case_dr1_overflow(rng):
    # full sections that overflow one stream, mixed with build-time raw and coded neighbours
    return sections_of(rng, [
        compressible(rng, FULL, alphabet=120, scale=30.0),
        overflow_section(rng, 0),
        high_entropy(rng, FULL, scale=1e9),
        overflow_section(rng, 3),
        compressible(rng, FULL, alphabet=200, scale=40.0),
        overflow_section(rng, 1),
        high_entropy(rng, FULL, scale=1e9),
        overflow_section(rng, 2),
        compressible(rng, FULL, alphabet=60, scale=15.0),
    ])


def case_dr2_sizes(rng):
    # 5, 6, 63, 64 literals, the break-even pair at 8,192, sizes around 1,023
    raw_full = model.raw_header_size(FULL) + FULL
    two = [0x41, 0x42]
    return sections_of(rng, [
        b"AAAAB",
        bytes(rng.choices(two, k=6)),
        bytes(rng.choices(two, k=63)),
        bytes(rng.choices(two, [7, 1], k=64)),
        bytes(rng.randrange(256) for _ in range(64)),
        tuned_section(rng, raw_full - 1),
        tuned_section(rng, raw_full),
        compressible(rng, 1023, alphabet=30, scale=6.0),
        compressible(rng, 1024, alphabet=30, scale=6.0),
        sized_section(rng, 1100, 1000, 1023),
        sized_section(rng, 1200, 1024, 1060),
        compressible(rng, 3000, alphabet=40, scale=3.0),
        bytes(rng.randrange(256) for _ in range(31)),
        bytes(rng.randrange(256) for _ in range(32)),
        bytes(rng.randrange(256) for _ in range(4095)),
        bytes(rng.randrange(256) for _ in range(4096)),
    ])


def case_dr3_no_description(rng):
    # literals 0..191 at 32 each and 192 at 2,048: no weight description exists
    counts = [32] * 192 + [2048] + [0] * 63
    ordered = bytes(s for s in range(193) for _ in range(counts[s]))
    return sections_of(rng, [from_counts(rng, counts), ordered])


def case_dr4_lengths(rng):
    # 3,000, 4,096 and 6,000 literals back to back
    return sections_of(rng, [compressible(rng, n, alphabet=90, scale=20.0) for n in (3000, 4096, 6000)])


def case_dr5_full_then_short(rng):
    # a full section, then short ones while its code tables are still in use
    lengths = (1024, 100, 64, 2000, 300, 65, 700)
    return sections_of(rng, [compressible(rng, FULL, alphabet=150, scale=40.0)]
                       + [compressible(rng, n, alphabet=12, scale=4.0) for n in lengths])


def case_config(rng):
    # limit clamping and rounding, raw-forcing threshold, configuration right behind data
    beats = []
    beats += config_packet(101, 0)
    beats += data_packet(compressible(rng, 250, alphabet=8), rng)
    beats += config_packet(9000, 0)
    beats += data_packet(compressible(rng, 9000, alphabet=50, scale=10.0), rng)
    beats += config_packet(0, 0)
    beats += data_packet(compressible(rng, 200, alphabet=4), rng)
    beats += config_packet(64, 0, reserved=0xFFFFFFFF)
    beats += data_packet(compressible(rng, 130, alphabet=5), rng)
    beats += config_packet(16383, 16383)
    beats += data_packet(compressible(rng, 3000, alphabet=20), rng)

    # threshold on both sides of the build-time bound
    section = compressible(rng, 1000, alphabet=30, scale=6.0)
    edge = model.raw_header_size(1000) + 1000 - bound_total(section)
    beats += config_packet(8192, edge - 1)
    beats += data_packet(section, rng)
    beats += config_packet(8192, edge)
    beats += data_packet(section, rng)

    # configuration right behind a data packet
    beats += config_packet(8192, 0)
    beats += data_packet(compressible(rng, 2000, alphabet=20), rng)
    beats += config_packet(8192, 16383, extra_beats=2, rng=rng)
    beats += data_packet(compressible(rng, 2000, alphabet=20), rng)
    beats += config_packet(1003, 0, extra_beats=3, rng=rng)

    # data packets cut at the limit, tkeep and tuser noise inside packets
    beats += data_packet(compressible(rng, 2500, alphabet=25), rng, keep_noise=True, late_user=True)
    beats += data_packet(compressible(rng, 1000, alphabet=25), rng)
    beats += data_packet(compressible(rng, 3001, alphabet=25), rng, keep_noise=True)
    return beats


def case_empty(rng):
    # empty packets, a packet of exactly twice the limit, tlast with tkeep 0 after a cut
    beats = []
    beats += empty_packet(rng)
    beats += empty_packet(rng)
    beats += config_packet(256, 0)
    beats += empty_packet(rng)
    beats += data_packet(compressible(rng, 512, alphabet=10), rng)
    beats += data_packet(compressible(rng, 256, alphabet=10), rng, trailing_empty=True)
    beats += data_packet(compressible(rng, 260, alphabet=10), rng)
    beats += data_packet(compressible(rng, 257, alphabet=10), rng)
    beats += data_packet(compressible(rng, 8, alphabet=3), rng, trailing_empty=True)
    beats += empty_packet(rng)
    beats += data_packet(compressible(rng, 3, alphabet=3), rng)
    beats += data_packet(compressible(rng, 512, alphabet=10), rng, trailing_empty=True)
    beats += empty_packet(rng)
    return beats


def case_fse_above_128(rng):
    # literals above 128 force the FSE form, n odd and even; sparse alphabets where FSE wins
    sections = []
    for top, length in ((201, 4000), (202, 4000), (256, 8192), (130, 2000), (131, 1500)):
        symbols = rng.sample(range(top - 1), 59) + [top - 1]
        sections.append(sample(rng, length, symbols, exponential_weights(60, 12.0)))
    for top, length in ((128, 1200), (129, 1200), (100, 800)):
        symbols = rng.sample(range(top - 1), 9) + [top - 1]
        sections.append(sample(rng, length, symbols, exponential_weights(10, 3.0)))
    return sections_of(rng, sections)


def case_rle(rng):
    # one distinct literal, R = 1, 64, 8,192, and a packet cut into two RLE sections
    beats = sections_of(rng, [b"\x5a", b"\x00" * 64, b"\xff" * FULL, b"\x81" * 5000])
    beats += config_packet(1000, 0)
    beats += data_packet(b"\x33" * 1500, rng)
    return beats


def case_bist(rng):
    # BIST configuration packets between data packets, each answered by a zero status packet
    beats = []
    beats += data_packet(compressible(rng, 3000, alphabet=30), rng)
    beats += config_packet(8192, 0, bist=True)
    beats += data_packet(compressible(rng, 2000, alphabet=30), rng)
    beats += config_packet(1000, 0, bist=True, extra_beats=2, rng=rng)
    beats += data_packet(compressible(rng, 1500, alphabet=30), rng)
    beats += config_packet(8192, 0, bist=True)
    beats += config_packet(8192, 0, bist=True)
    beats += data_packet(compressible(rng, 700, alphabet=30), rng)
    return beats


def case_fse_weight_gaps(rng):
    # one literal at 1 bit and the rest at two adjacent longer lengths, so the weights' NCount
    # holds a run of zero counts; the largest literal above 128 forces the FSE form
    sections = []
    for top, alphabet in ((220, 150), (200, 40)):
        counts = [0] * 256
        for symbol in rng.sample(range(top), alphabet - 1) + [top]:
            counts[symbol] = rng.randint(8, 16)
        dominant = rng.choice([s for s in range(top) if counts[s] == 0])
        counts[dominant] = FULL - sum(counts)
        literals = from_counts(rng, counts)
        result = model.analyze_section(literals, 0)
        used = sorted(set(n for n in result.lengths if n))
        assert result.description_form == "fse" and len(used) == 3 and used[1] - used[0] > 2
        sections.append(literals)
    return sections_of(rng, sections)


def case_rate_deep_tree(rng):
    # full sections whose trees need the length limit, back to back
    return sections_of(rng, [deep_tree_section(rng) for _ in range(12)])


def case_rate_near_raw(rng):
    # full sections of 256 literals that code just under the raw size, back to back
    return sections_of(rng, [near_raw_section(rng) for _ in range(12)])


def case_rate_overflow(rng):
    # full sections that overflow a stream and go out raw, back to back
    return sections_of(rng, [deep_overflow_section(rng, index % 4) for index in range(12)])


@functools.lru_cache(maxsize=1)
def slow_limit_beats():
    # The search and the literal order draw from the seed of runs/25_limit_cases.py, so the
    # sections are exactly those whose build steps and period run 25 measured. The search takes
    # seconds, so it runs once per process.
    rng = random.Random(25)
    slow = [counts for counts, _ in slow_limit.slow_limit_sections(rng)]
    return tuple(sections_of(rng, [from_counts(rng, counts) for counts in slow + slow[:4]]))


def case_rate_slow_limit(_rng):
    # the eight searched sections, then the first four again, back to back
    return list(slow_limit_beats())


CASES = [
    ("workload", case_workload),
    ("dr1_overflow", case_dr1_overflow),
    ("dr2_sizes", case_dr2_sizes),
    ("dr3_no_description", case_dr3_no_description),
    ("dr4_lengths", case_dr4_lengths),
    ("dr5_full_then_short", case_dr5_full_then_short),
    ("config", case_config),
    ("empty", case_empty),
    ("fse_above_128", case_fse_above_128),
    ("rle", case_rle),
    ("bist", case_bist),
    ("fse_weight_gaps", case_fse_weight_gaps),
    ("rate_deep_tree", case_rate_deep_tree),
    ("rate_near_raw", case_rate_near_raw),
    ("rate_overflow", case_rate_overflow),
    ("rate_slow_limit", case_rate_slow_limit),
]


def build_case(name):
    for index, (case_name, builder) in enumerate(CASES):
        if case_name == name:
            return builder(random.Random(1000 + index))
    raise KeyError(name)


def describe(beats):
    lines = []
    for event in model.split_stream(beats):
        if event.kind == "bist":
            lines.append("  bist status")
            continue
        r = model.analyze_section(event.literals, event.threshold)
        lines.append(f"  R={r.length:5d} thr={r.threshold:5d} {r.kind:10s} {r.reason:14s} "
                     f"{r.description_form:6s} n={r.n:3d} bound={r.header_bound + r.compressed_bound:5d} "
                     f"size={len(r.data)} streams={r.stream_bytes}")
    return lines


def main(argv):
    verbose = "-v" in argv
    os.makedirs(CASES_DIR, exist_ok=True)
    total = 0
    for name, _ in CASES:
        beats = build_case(name)
        in_path = os.path.join(CASES_DIR, name + ".in")
        out_path = os.path.join(CASES_DIR, name + ".out")
        model.write_in_file(in_path, beats)
        model.write_out_file(out_path, model.run_stream(model.read_in_file(in_path)))
        size = os.path.getsize(in_path) + os.path.getsize(out_path)
        total += size
        print(f"{name}: {len(beats)} beats in, {size} bytes")
        if verbose:
            print("\n".join(describe(beats)))
    print(f"total {total} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
