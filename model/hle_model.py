#!/usr/bin/env python3
"""Bit-exact reference model of the Fecamp-HLE literal encoder."""

import sys
from dataclasses import dataclass, field
from typing import List, NamedTuple, Optional, Sequence

MAX_CODE_LENGTH = 11
MIN_CODED_LENGTH = 64
STREAM_CAPACITY = 2048
DEFAULT_LIMIT = 8192
DEFAULT_THRESHOLD = 0
FSE_TABLE_LOG = 6
FSE_TABLE_SIZE = 1 << FSE_TABLE_LOG
FSE_MAX_BYTES = 127
DIRECT_MAX_WEIGHTS = 128


class InBeat(NamedTuple):
    user: int
    last: int
    keep: int
    data: int


class OutBeat(NamedTuple):
    user: int
    last: int
    keep: int
    data: int


# Code lengths

def depth_histogram(leaves: Sequence[tuple]) -> List[int]:
    """Leaves per depth of the two-queue tree over (count, symbol) pairs sorted by count."""
    # two-queue construction; node ids below m are leaves
    m = len(leaves)
    weight = [c for c, _ in leaves]
    parent = [-1] * m
    leaf_next = 0
    node_next = m
    for _ in range(m - 1):
        picked = []
        for _ in range(2):
            nodes_empty = node_next >= len(weight)
            take_leaf = leaf_next < m and (nodes_empty or weight[leaf_next] <= weight[node_next])
            if take_leaf:
                picked.append(leaf_next)
                leaf_next += 1
            else:
                picked.append(node_next)
                node_next += 1
        new_id = len(weight)
        weight.append(weight[picked[0]] + weight[picked[1]])
        parent.append(-1)
        parent[picked[0]] = new_id
        parent[picked[1]] = new_id

    depth = [0] * len(weight)
    for node in range(len(weight) - 2, -1, -1):
        depth[node] = depth[parent[node]] + 1
    max_depth = max(depth[:m])
    nb = [0] * (max(max_depth, MAX_CODE_LENGTH) + 1)
    for leaf in range(m):
        nb[depth[leaf]] += 1
    return nb


def code_lengths(counts: Sequence[int]) -> List[int]:
    assert len(counts) == 256
    leaves = sorted((c, s) for s, c in enumerate(counts) if c > 0)
    lengths = [0] * 256
    if len(leaves) < 2:
        for _, s in leaves:
            lengths[s] = 1
        return lengths
    m = len(leaves)
    nb = depth_histogram(leaves)
    max_depth = len(nb) - 1
    while nb[max_depth] == 0:
        max_depth -= 1

    # length limit
    for i in range(max_depth, MAX_CODE_LENGTH, -1):
        while nb[i] > 0:
            j = i - 2
            while nb[j] == 0:
                j -= 1
            assert j >= 1
            nb[i] -= 2
            nb[i - 1] += 1
            nb[j + 1] += 2
            nb[j] -= 1

    # hand out lengths, least frequent leaf first
    index = 0
    for length in range(MAX_CODE_LENGTH, 0, -1):
        for _ in range(nb[length]):
            lengths[leaves[index][1]] = length
            index += 1
    assert index == m
    return lengths


def canonical_codes(lengths: Sequence[int]) -> List[int]:
    top = max(lengths)
    per_length = [0] * (top + 2)
    for length in lengths:
        if length:
            per_length[length] += 1
    start = [0] * (top + 2)
    for length in range(top, 1, -1):
        start[length - 1] = (start[length] + per_length[length]) >> 1
    codes = [0] * len(lengths)
    for s, length in enumerate(lengths):
        if length:
            codes[s] = start[length]
            start[length] += 1
    return codes


def code_table_words(lengths: Sequence[int], codes: Sequence[int]) -> List[int]:
    entries = [(lengths[s] << 11) | codes[s] for s in range(256)]
    return [(entries[2 * j + 1] << 16) | entries[2 * j] for j in range(128)]


# Tree description

def weights(lengths: Sequence[int]) -> List[int]:
    top = max(lengths)
    return [top + 1 - length if length else 0 for length in lengths]


def sent_weights(lengths: Sequence[int]) -> List[int]:
    max_symbol = max(s for s, length in enumerate(lengths) if length)
    return weights(lengths)[:max_symbol]


def direct_description(sent: Sequence[int]) -> Optional[bytes]:
    n = len(sent)
    if n > DIRECT_MAX_WEIGHTS:
        return None
    padded = list(sent) + [0] * (n & 1)
    payload = bytes((padded[2 * i] << 4) | padded[2 * i + 1] for i in range(len(padded) // 2))
    return bytes([127 + n]) + payload


class BitWriter:
    def __init__(self):
        self.out = bytearray()
        self.accumulator = 0
        self.count = 0

    def add(self, value: int, bits: int):
        self.accumulator |= (value & ((1 << bits) - 1)) << self.count
        self.count += bits
        while self.count >= 8:
            self.out.append(self.accumulator & 0xFF)
            self.accumulator >>= 8
            self.count -= 8

    def finish(self) -> bytes:
        if self.count:
            self.out.append(self.accumulator & 0xFF)
        return bytes(self.out)


def fse_normalize(sent: Sequence[int]) -> List[int]:
    n = len(sent)
    counts = [0] * 12
    for w in sent:
        counts[w] += 1
    norm = [0 if c == 0 else max(1, c * FSE_TABLE_SIZE // n) for c in counts]
    largest = max(range(12), key=lambda v: (counts[v], -v))
    norm[largest] += FSE_TABLE_SIZE - sum(norm)
    assert norm[largest] >= 1
    return norm


def fse_write_ncount(norm: Sequence[int]) -> bytes:
    writer = BitWriter()
    writer.add(FSE_TABLE_LOG - 5, 4)
    remaining = FSE_TABLE_SIZE + 1
    threshold = FSE_TABLE_SIZE
    nb_bits = FSE_TABLE_LOG + 1
    alphabet = max(v for v in range(len(norm)) if norm[v] > 0) + 1
    symbol = 0
    previous_zero = False
    while symbol < alphabet and remaining > 1:
        if previous_zero:
            start = symbol
            while symbol < alphabet and norm[symbol] == 0:
                symbol += 1
            while symbol >= start + 24:
                start += 24
                writer.add(0xFFFF, 16)
            while symbol >= start + 3:
                start += 3
                writer.add(3, 2)
            writer.add(symbol - start, 2)
        count = norm[symbol]
        symbol += 1
        largest = 2 * threshold - 1 - remaining
        remaining -= count
        count += 1
        if count >= threshold:
            count += largest
        writer.add(count, nb_bits - 1 if count < largest else nb_bits)
        previous_zero = count == 1
        assert remaining >= 1
        while remaining < threshold:
            nb_bits -= 1
            threshold >>= 1
    assert remaining == 1
    return writer.finish()


def fse_build_table(norm: Sequence[int]):
    step = (FSE_TABLE_SIZE >> 1) + (FSE_TABLE_SIZE >> 3) + 3
    spread = [0] * FSE_TABLE_SIZE
    position = 0
    for v, count in enumerate(norm):
        for _ in range(count):
            spread[position] = v
            position = (position + step) & (FSE_TABLE_SIZE - 1)
    assert position == 0

    cumulative = [0] * (len(norm) + 1)
    for v in range(len(norm)):
        cumulative[v + 1] = cumulative[v] + norm[v]
    state_table = [0] * FSE_TABLE_SIZE
    for u in range(FSE_TABLE_SIZE):
        v = spread[u]
        state_table[cumulative[v]] = FSE_TABLE_SIZE + u
        cumulative[v] += 1

    transform = [None] * len(norm)
    total = 0
    for v, count in enumerate(norm):
        if count == 0:
            continue
        if count == 1:
            delta_bits = (FSE_TABLE_LOG << 16) - FSE_TABLE_SIZE
            delta_state = total - 1
        else:
            bits_out = FSE_TABLE_LOG - ((count - 1).bit_length() - 1)
            min_state_plus = count << bits_out
            delta_bits = (bits_out << 16) - min_state_plus
            delta_state = total - count
        transform[v] = (delta_bits, delta_state)
        total += count
    return state_table, transform


def fse_encode(sent: Sequence[int], state_table, transform) -> bytes:
    writer = BitWriter()

    def init_state(symbol):
        delta_bits, delta_state = transform[symbol]
        bits_out = (delta_bits + (1 << 15)) >> 16
        value = (bits_out << 16) - delta_bits
        return state_table[(value >> bits_out) + delta_state]

    def encode(value, symbol):
        delta_bits, delta_state = transform[symbol]
        bits_out = (value + delta_bits) >> 16
        writer.add(value, bits_out)
        return state_table[(value >> bits_out) + delta_state]

    n = len(sent)
    index = n
    if n & 1:
        state1 = init_state(sent[index - 1])
        state2 = init_state(sent[index - 2])
        state1 = encode(state1, sent[index - 3])
        index -= 3
    else:
        state2 = init_state(sent[index - 1])
        state1 = init_state(sent[index - 2])
        index -= 2
    while index > 0:
        state2 = encode(state2, sent[index - 1])
        state1 = encode(state1, sent[index - 2])
        index -= 2
    writer.add(state2, FSE_TABLE_LOG)
    writer.add(state1, FSE_TABLE_LOG)
    writer.add(1, 1)
    return writer.finish()


def fse_description(sent: Sequence[int]) -> Optional[bytes]:
    if len(sent) < 2 or len(set(sent)) < 2:
        return None
    norm = fse_normalize(sent)
    state_table, transform = fse_build_table(norm)
    body = fse_write_ncount(norm) + fse_encode(sent, state_table, transform)
    if len(body) > FSE_MAX_BYTES:
        return None
    return bytes([len(body)]) + body


def tree_description(lengths: Sequence[int]) -> Optional[bytes]:
    sent = sent_weights(lengths)
    direct = direct_description(sent)
    fse = fse_description(sent)
    if direct is not None and fse is not None:
        return fse if len(fse) < len(direct) else direct
    return direct if direct is not None else fse


# Streams and headers

def quarter_bounds(length: int):
    quarter = (length + 3) >> 2
    return [(min(k * quarter, length), min((k + 1) * quarter, length)) for k in range(4)]


def encode_stream(literals: bytes, lengths: Sequence[int], codes: Sequence[int]) -> bytes:
    writer = BitWriter()
    for symbol in reversed(literals):
        writer.add(codes[symbol], lengths[symbol])
    writer.add(1, 1)
    return writer.finish()


def raw_header_size(length: int) -> int:
    if length <= 31:
        return 1
    if length <= 4095:
        return 2
    return 3


def raw_rle_header(length: int, kind: int) -> bytes:
    if length <= 31:
        return bytes([(length << 3) | kind])
    if length <= 4095:
        return ((length << 4) | (1 << 2) | kind).to_bytes(2, "little")
    return ((length << 4) | (3 << 2) | kind).to_bytes(3, "little")


def compressed_header(length: int, compressed: int) -> bytes:
    if max(length, compressed) <= 1023:
        return ((compressed << 14) | (length << 4) | (1 << 2) | 2).to_bytes(3, "little")
    return ((compressed << 18) | (length << 4) | (2 << 2) | 2).to_bytes(4, "little")


# Section encoding

@dataclass
class SectionResult:
    kind: str
    reason: str
    length: int
    threshold: int
    distinct: int = 0
    max_symbol: int = -1
    n: int = 0
    lengths: List[int] = field(default_factory=list)
    codes: List[int] = field(default_factory=list)
    coded_bits: int = 0
    stream_bound: int = 0
    tree_bound: int = 0
    compressed_bound: int = 0
    header_bound: int = 0
    build_coded: bool = False
    stream_bytes: List[int] = field(default_factory=list)
    overflow: bool = False
    description: Optional[bytes] = None
    description_form: str = ""
    compressed_size: int = 0
    header_size: int = 0
    raw_size: int = 0
    data: bytes = b""


def analyze_section(literals: bytes, threshold: int) -> SectionResult:
    literals = bytes(literals)
    length = len(literals)
    result = SectionResult(kind="raw", reason="", length=length, threshold=threshold)
    result.raw_size = raw_header_size(length) + length
    counts = [0] * 256
    for symbol in literals:
        counts[symbol] += 1
    present = [s for s in range(256) if counts[s]]
    result.distinct = len(present)
    result.max_symbol = present[-1] if present else -1

    if length == 0:
        result.reason = "empty"
        result.data = raw_rle_header(0, 0)
        return result
    if len(present) == 1:
        result.kind = "rle"
        result.reason = "single literal"
        result.data = raw_rle_header(length, 1) + bytes([literals[0]])
        return result
    raw_data = raw_rle_header(length, 0) + literals
    if length < MIN_CODED_LENGTH:
        result.reason = "short"
        result.data = raw_data
        return result

    # build-time check
    lengths = code_lengths(counts)
    result.lengths = lengths
    result.codes = canonical_codes(lengths)
    result.n = result.max_symbol
    result.coded_bits = sum(counts[s] * lengths[s] for s in range(256))
    result.stream_bound = (result.coded_bits + 32 + 7) // 8
    if result.max_symbol <= DIRECT_MAX_WEIGHTS:
        result.tree_bound = 1 + (result.n + 1) // 2
    else:
        result.tree_bound = 128
    result.compressed_bound = result.tree_bound + 6 + result.stream_bound
    result.header_bound = 3 if max(length, result.compressed_bound) <= 1023 else 4
    result.build_coded = result.header_bound + result.compressed_bound + threshold < result.raw_size
    if not result.build_coded:
        result.reason = "build bound"
        result.data = raw_data
        return result

    # exact sizes
    streams = [encode_stream(literals[a:b], lengths, result.codes) for a, b in quarter_bounds(length)]
    result.stream_bytes = [len(s) for s in streams]
    result.overflow = any(size > STREAM_CAPACITY for size in result.stream_bytes)
    description = tree_description(lengths)
    result.description = description
    if description is not None:
        result.description_form = "fse" if description[0] < 128 else "direct"
        result.compressed_size = len(description) + 6 + sum(result.stream_bytes)
        result.header_size = 3 if max(length, result.compressed_size) <= 1023 else 4
    if result.overflow:
        result.reason = "overflow"
    elif description is None:
        result.reason = "no description"
    elif result.header_size + result.compressed_size + threshold >= result.raw_size:
        result.reason = "final size"
    else:
        result.kind = "compressed"
        jump = b"".join(size.to_bytes(2, "little") for size in result.stream_bytes[:3])
        result.data = (compressed_header(length, result.compressed_size) + description + jump
                       + b"".join(streams))
        return result
    result.data = raw_data
    return result


def encode_section(literals: bytes, threshold: int) -> bytes:
    return analyze_section(literals, threshold).data


# Input and output streams

def effective_limit(field_value: int) -> int:
    return min(max(field_value, 64), 8192) & ~3


@dataclass
class StreamEvent:
    kind: str
    literals: bytes = b""
    limit: int = 0
    threshold: int = 0


def split_stream(beats: Sequence[Sequence[int]]) -> List[StreamEvent]:
    events = []
    limit = DEFAULT_LIMIT
    threshold = DEFAULT_THRESHOLD
    first = True
    configuration = False
    section = bytearray()
    for user, last, keep, data in beats:
        if first:
            configuration = bool(user)
            first = False
            if configuration:
                limit = effective_limit(data & 0x3FFF)
                threshold = (data >> 16) & 0x3FFF
                if (data >> 31) & 1:
                    events.append(StreamEvent("bist"))
        if not configuration:
            count = bin(keep & 0xF).count("1") if last else 4
            if last:
                assert keep & 0xF in (0, 1, 3, 7, 15), "tkeep not contiguous"
            if last and count == 0 and not section:
                events.append(StreamEvent("section", b"", limit, threshold))
            for i in range(count):
                section.append((data >> (8 * i)) & 0xFF)
                if len(section) == limit:
                    events.append(StreamEvent("section", bytes(section), limit, threshold))
                    section = bytearray()
            if last and section:
                events.append(StreamEvent("section", bytes(section), limit, threshold))
                section = bytearray()
        if last:
            first = True
    assert first and not section, "stream ends inside a packet"
    return events


def packet_beats(data: bytes) -> List[OutBeat]:
    beats = []
    for offset in range(0, len(data), 8):
        chunk = data[offset:offset + 8]
        last = offset + 8 >= len(data)
        beats.append(OutBeat(0, int(last), (1 << len(chunk)) - 1, int.from_bytes(chunk, "little")))
    return beats


def bist_status_beat(fails: int = 0) -> OutBeat:
    data = fails & 0x1FFF
    if data:
        data |= 1 << 13
    return OutBeat(1, 1, 0xFF, data)


def run_stream(beats: Sequence[Sequence[int]]) -> List[OutBeat]:
    out = []
    for event in split_stream(beats):
        if event.kind == "bist":
            out.append(bist_status_beat())
        else:
            out.extend(packet_beats(encode_section(event.literals, event.threshold)))
    return out


# Case files

HEADER_LINE = "// generated by model/make_cases.py; do not edit"


def pack_in(beat: Sequence[int]) -> int:
    user, last, keep, data = beat
    return (user << 37) | (last << 36) | ((keep & 0xF) << 32) | (data & 0xFFFFFFFF)


def pack_out(beat: Sequence[int]) -> int:
    user, last, keep, data = beat
    return (user << 73) | (last << 72) | ((keep & 0xFF) << 64) | (data & ((1 << 64) - 1))


def read_hex_file(path: str) -> List[int]:
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    assert words and words[0] == len(words) - 1, f"{path}: count mismatch"
    return words[1:]


def write_hex_file(path: str, words: Sequence[int], digits: int):
    with open(path, "w") as handle:
        handle.write(HEADER_LINE + "\n")
        handle.write(f"{len(words):x}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def read_in_file(path: str) -> List[InBeat]:
    words = read_hex_file(path)
    return [InBeat((w >> 37) & 1, (w >> 36) & 1, (w >> 32) & 0xF, w & 0xFFFFFFFF) for w in words]


def write_in_file(path: str, beats: Sequence[Sequence[int]]):
    write_hex_file(path, [pack_in(b) for b in beats], 10)


def write_out_file(path: str, beats: Sequence[Sequence[int]]):
    write_hex_file(path, [pack_out(b) for b in beats], 19)


def main(argv):
    if len(argv) == 4 and argv[1] == "expect":
        write_out_file(argv[3], run_stream(read_in_file(argv[2])))
        return 0
    print("usage: hle_model.py expect CASE.in CASE.out", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
