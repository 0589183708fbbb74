import os
import random
import subprocess
import sys

import pytest
import zstandard

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hle_model as model  # noqa: E402
import make_cases  # noqa: E402

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
DECOMPRESSOR = zstandard.ZstdDecompressor()


def wrap_frame(section: bytes, length: int) -> bytes:
    # A single-segment frame would cap Block_Maximum_Size at the content size, which a raw
    # section with its header exceeds, so we give a 128 KiB window and a 4-byte content size.
    block = section + b"\x00"
    block_header = (1 | (2 << 1) | (len(block) << 3)).to_bytes(3, "little")
    frame_header = b"\x28\xb5\x2f\xfd" + bytes([0x80, 0x70]) + length.to_bytes(4, "little")
    return frame_header + block_header + block


def decode(section: bytes, length: int) -> bytes:
    return DECOMPRESSOR.decompress(wrap_frame(section, length))


def exponential_weights(count, scale):
    return [2.0 ** (-i / scale) for i in range(count)]


def random_section(rng):
    length = rng.choice([0, 1, 2, 5, 6, 31, 32, 63, 64, 65, 100, 255, 1000, 1023, 1024,
                         2048, 3000, 4095, 4096, 6000, 8191, 8192, rng.randrange(8193)])
    alphabet = rng.choice([1, 2, 3, 8, 20, 60, 128, 129, 200, 256, rng.randrange(1, 257)])
    top = rng.choice([alphabet, min(256, alphabet + 10), 256])
    symbols = rng.sample(range(top), alphabet)
    weights = exponential_weights(alphabet, rng.choice([0.5, 2.0, 8.0, 40.0, 1e9]))
    return bytes(rng.choices(symbols, weights, k=length))


def random_sections(count, seed):
    rng = random.Random(seed)
    return [random_section(rng) for _ in range(count)]


def directed_sections():
    sections = []
    for name, _ in make_cases.CASES:
        for event in model.split_stream(make_cases.build_case(name)):
            if event.kind == "section":
                sections.append((event.literals, event.threshold))
    return sections


@pytest.fixture(scope="module")
def all_results():
    results = []
    for literals in random_sections(600, 7):
        results.append(model.analyze_section(literals, 0))
    for literals, threshold in directed_sections():
        results.append(model.analyze_section(literals, threshold))
    return results


# Round trip through the zstandard decoder

@pytest.mark.parametrize("seed", range(6))
def test_random_sections_decode(seed):
    for literals in random_sections(100, seed):
        section = model.encode_section(literals, 0)
        assert decode(section, len(literals)) == literals


def test_random_thresholds_decode():
    rng = random.Random(99)
    for literals in random_sections(100, 42):
        threshold = rng.choice([0, 1, 10, 100, 1000, 16383])
        result = model.analyze_section(literals, threshold)
        assert decode(result.data, len(literals)) == literals
        if result.kind == "compressed":
            assert result.header_size + result.compressed_size + threshold < result.raw_size


@pytest.mark.parametrize("name", [name for name, _ in make_cases.CASES])
def test_case_sections_decode(name):
    for event in model.split_stream(make_cases.build_case(name)):
        if event.kind == "section":
            section = model.encode_section(event.literals, event.threshold)
            assert decode(section, len(event.literals)) == event.literals


# Coverage of the section forms

def test_forms_exercised(all_results):
    kinds = {r.kind for r in all_results}
    assert kinds == {"raw", "rle", "compressed"}
    compressed = [r for r in all_results if r.kind == "compressed"]
    assert any(r.description_form == "fse" for r in compressed)
    assert any(r.description_form == "direct" for r in compressed)
    assert any(r.description_form == "fse" and r.max_symbol <= 128 for r in compressed)
    assert any(r.description_form == "fse" and r.n % 2 == 0 for r in compressed)
    assert any(r.description_form == "fse" and r.n % 2 == 1 for r in compressed)
    assert {r.header_size for r in compressed} == {3, 4}
    raw_headers = {model.raw_header_size(r.length) for r in all_results if r.kind == "raw"}
    assert raw_headers == {1, 2, 3}
    reasons = {r.reason for r in all_results if r.kind == "raw"}
    assert {"empty", "short", "build bound", "overflow", "no description"} <= reasons


def test_header_follows_larger_size(all_results):
    for r in all_results:
        if r.kind == "compressed":
            expected = 3 if max(r.length, r.compressed_size) <= 1023 else 4
            assert r.header_size == expected
            assert len(r.data) == r.header_size + r.compressed_size


def test_bounds_cover_exact_sizes(all_results):
    for r in all_results:
        if r.stream_bytes:
            assert sum(r.stream_bytes) <= r.stream_bound
            if r.description is not None:
                assert len(r.description) <= r.tree_bound


# Code lengths and canonical codes

def fibonacci_counts(symbols):
    counts = [0] * 256
    a, b = 1, 1
    for s in range(symbols):
        counts[s] = a
        a, b = b, a + b
    return counts


def kraft_sum(lengths):
    return sum(2.0 ** -length for length in lengths if length)


def test_length_limit_fibonacci():
    counts = fibonacci_counts(20)
    lengths = model.code_lengths(counts)
    assert max(lengths) == 11
    assert kraft_sum(lengths) == 1.0
    present = [s for s in range(256) if counts[s]]
    order = sorted(present, key=lambda s: (counts[s], s))
    assert [lengths[s] for s in order] == sorted((lengths[s] for s in order), reverse=True)
    literals = b"".join(bytes([s]) * counts[s] for s in present)[:8192]
    rng = random.Random(3)
    shuffled = bytearray(literals)
    rng.shuffle(shuffled)
    result = model.analyze_section(bytes(shuffled), 0)
    assert max(result.lengths) == 11
    assert decode(result.data, len(shuffled)) == bytes(shuffled)


def test_length_limit_depth_histogram():
    # Fibonacci counts over 20 symbols give depths 19, 19, 18, ..., 1; the limit step,
    # worked by hand, leaves one leaf at each of lengths 1 to 7 and 9, and twelve at 11
    lengths = model.code_lengths(fibonacci_counts(20))
    histogram = [sum(1 for n in lengths if n == depth) for depth in range(12)]
    assert histogram == [236, 1, 1, 1, 1, 1, 1, 1, 0, 1, 0, 12]


def test_length_limited_random_decode():
    rng = random.Random(21)
    limited = 0
    for _ in range(60):
        symbols = rng.sample(range(256), rng.randrange(14, 40))
        counts = fibonacci_counts(len(symbols))[:len(symbols)]
        literals = bytes(rng.choices(symbols, counts, k=rng.randrange(64, 8193)))
        result = model.analyze_section(literals, 0)
        if result.lengths and max(result.lengths) == 11:
            limited += 1
            assert kraft_sum(result.lengths) == 1.0
        assert decode(result.data, len(literals)) == literals
    assert limited >= 10


def test_unlimited_code_is_huffman():
    counts = [0] * 256
    for s, c in zip(b"ABCDEF", (45, 13, 12, 16, 9, 5)):
        counts[s] = c
    lengths = model.code_lengths(counts)
    assert [lengths[s] for s in b"ABCDEF"] == [1, 3, 3, 3, 4, 4]


def test_canonical_codes_format_example():
    # Huffman Tree Description example: literals A..F with Number_of_Bits 1, 2, 3, 0, 4, 4
    lengths = [0] * 256
    for s, n in zip(range(6), (1, 2, 3, 0, 4, 4)):
        lengths[s] = n
    codes = model.canonical_codes(lengths)
    assert model.weights(lengths)[:6] == [4, 3, 2, 0, 1, 1]
    assert model.sent_weights(lengths) == [4, 3, 2, 0, 1]
    written = [format(codes[s], f"0{lengths[s]}b") for s in (0, 1, 2, 4, 5)]
    assert written == ["1", "01", "001", "0000", "0001"]


def test_stream_packing():
    lengths = [0] * 256
    for s, n in zip(b"ABCDEF", (1, 2, 3, 0, 4, 4)):
        lengths[s] = n
    codes = model.canonical_codes(lengths)
    # last literal first, codes appended from bit 0 upward, then the end marker
    assert model.encode_stream(b"ABEF", lengths, codes) == bytes([0x01, 0x0D])


def test_code_table_words():
    lengths = [0] * 256
    lengths[0], lengths[1], lengths[255] = 1, 2, 2
    codes = model.canonical_codes(lengths)
    words = model.code_table_words(lengths, codes)
    assert words[0] == (((2 << 11) | codes[1]) << 16) | ((1 << 11) | codes[0])
    assert words[127] == ((2 << 11) | codes[255]) << 16


# Tree description forms

def test_direct_description_layout():
    assert model.direct_description([4, 3, 2, 0, 1]) == bytes([132, 0x43, 0x20, 0x10])
    assert model.direct_description([1] * 129) is None


def test_fse_needs_two_values():
    assert model.fse_description([1] * 200) is None
    assert model.fse_description([3]) is None


def test_no_description_section():
    counts = [32] * 192 + [2048] + [0] * 63
    literals = bytes(s for s in range(193) for _ in range(counts[s]))
    rng = random.Random(5)
    shuffled = bytearray(literals)
    rng.shuffle(shuffled)
    result = model.analyze_section(bytes(shuffled), 0)
    assert result.build_coded
    assert model.tree_description(result.lengths) is None
    assert result.kind == "raw" and result.reason == "no description"


def test_fse_normalization_sums():
    rng = random.Random(11)
    for _ in range(200):
        n = rng.randrange(2, 256)
        sent = [rng.choice([0, 0, 1, 2, 3, 5, 8, 11]) for _ in range(n)]
        if len(set(sent)) < 2:
            continue
        norm = model.fse_normalize(sent)
        assert sum(norm) == 64
        assert all((norm[v] > 0) == (v in sent) for v in range(12))


# Section decisions

def test_short_and_rle_sections():
    assert model.encode_section(b"", 0) == b"\x00"
    assert model.encode_section(b"\x07", 0) == bytes([(1 << 3) | 1, 7])
    long_header = ((8192 << 4) | (3 << 2) | 1).to_bytes(3, "little")
    assert model.encode_section(b"\x07" * 8192, 0) == long_header + b"\x07"
    assert model.analyze_section(b"AAAAB", 0).reason == "short"
    assert model.analyze_section(bytes([1, 2] * 31 + [1]), 0).reason == "short"


def test_break_even_pair():
    rng = random.Random(1)
    keep = make_cases.tuned_section(rng, 8194)
    drop = make_cases.tuned_section(rng, 8195)
    kept = model.analyze_section(keep, 0)
    dropped = model.analyze_section(drop, 0)
    assert kept.header_bound + kept.compressed_bound == 8194 and kept.kind == "compressed"
    assert dropped.header_bound + dropped.compressed_bound == 8195
    assert dropped.kind == "raw" and dropped.reason == "build bound"


def test_overflow_section():
    rng = random.Random(2)
    result = model.analyze_section(make_cases.overflow_section(rng, 0), 0)
    assert result.build_coded and result.overflow
    assert result.stream_bytes[0] > 2048
    assert result.kind == "raw"


# Input stream rules

def literal_counts(beats):
    return [(e.kind, len(e.literals)) for e in model.split_stream(beats)]


def test_limit_clamp():
    assert model.effective_limit(0) == 64
    assert model.effective_limit(9000) == 8192
    assert model.effective_limit(101) == 100
    assert model.effective_limit(64) == 64
    assert model.effective_limit(16383) == 8192


def test_cutting_and_empty_sections():
    rng = random.Random(0)
    beats = make_cases.config_packet(256, 0)
    beats += make_cases.data_packet(bytes(512), rng)
    beats += make_cases.data_packet(bytes(256), rng, trailing_empty=True)
    beats += make_cases.empty_packet(rng)
    beats += make_cases.data_packet(bytes(257), rng)
    assert literal_counts(beats) == [("section", 256), ("section", 256), ("section", 256),
                                     ("section", 0), ("section", 0), ("section", 256),
                                     ("section", 1)]


def test_configuration_applies_to_later_sections():
    rng = random.Random(0)
    beats = make_cases.data_packet(bytes(100), rng)
    beats += make_cases.config_packet(100, 77, bist=True, extra_beats=2, rng=rng)
    beats += make_cases.data_packet(bytes(250), rng, keep_noise=True, late_user=True)
    events = model.split_stream(beats)
    assert [(e.kind, len(e.literals), e.threshold) for e in events] == [
        ("section", 100, 0), ("bist", 0, 0), ("section", 100, 77), ("section", 100, 77),
        ("section", 50, 77)]
    out = model.run_stream(beats)
    status = [b for b in out if b.user]
    assert status == [model.OutBeat(1, 1, 0xFF, 0)]


def test_output_beats():
    beats = model.packet_beats(bytes(range(20)))
    assert [b.keep for b in beats] == [0xFF, 0xFF, 0x0F]
    assert [b.last for b in beats] == [0, 0, 1]
    assert beats[0].data == int.from_bytes(bytes(range(8)), "little")


# Case files

@pytest.mark.parametrize("name", [name for name, _ in make_cases.CASES])
def test_case_files_current(name):
    in_path = os.path.join(make_cases.CASES_DIR, name + ".in")
    out_path = os.path.join(make_cases.CASES_DIR, name + ".out")
    beats = make_cases.build_case(name)
    assert model.read_in_file(in_path) == [model.InBeat(*b) for b in beats]
    expected = [model.pack_out(b) for b in model.run_stream(beats)]
    assert model.read_hex_file(out_path) == expected
    with open(in_path) as handle:
        assert handle.readline().strip() == model.HEADER_LINE


def test_cases_size():
    total = sum(os.path.getsize(os.path.join(make_cases.CASES_DIR, f))
                for f in os.listdir(make_cases.CASES_DIR))
    assert total < 3_500_000


def test_expect_command(tmp_path):
    out_path = tmp_path / "bist.out"
    subprocess.run([sys.executable, os.path.join(MODEL_DIR, "hle_model.py"), "expect",
                    os.path.join(make_cases.CASES_DIR, "bist.in"), str(out_path)], check=True)
    with open(out_path) as produced, open(os.path.join(make_cases.CASES_DIR, "bist.out")) as stored:
        assert produced.read() == stored.read()
