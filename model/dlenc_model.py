"""Reference model of the quince-dlenc data path, from header beat to egress word."""

from dataclasses import dataclass

import numpy as np

BEAT_BITS = 128
MAX_SECTION_RES = 3276
LINK_RES = 8
EGRESS_RES = 16

QM_OF_CODE = {0: 2, 1: 4, 2: 6, 3: 8}
AMPLITUDE = {2: 11585, 4: 5181, 6: 2528, 8: 1257}
GOLD_NC = 1600

# name, lowest bit, width
HEADER_FIELDS = (
    ("re_count", 0, 12),
    ("qm_code", 12, 2),
    ("ncb", 14, 15),
    ("k0", 29, 15),
    ("filler_start", 44, 14),
    ("filler_len", 58, 13),
    ("c_init", 71, 31),
    ("cb_offset_half", 102, 18),
    ("scale", 120, 8),
)


# header beat

def build_header(**fields):
    beat = 0
    for name, low, width in HEADER_FIELDS:
        value = fields[name]
        if not 0 <= value < 1 << width:
            raise ValueError(f"{name}={value} does not fit {width} bits")
        beat |= value << low
    return beat


def parse_header(beat):
    return {name: (beat >> low) & ((1 << width) - 1) for name, low, width in HEADER_FIELDS}


def check_fields(fields):
    ncb = fields["ncb"]
    filler = fields["filler_len"]
    rules = (
        1 <= fields["re_count"] <= MAX_SECTION_RES,
        64 <= ncb <= 25344,
        fields["k0"] < ncb,
        filler <= 8191,
        fields["filler_start"] + filler <= ncb,
        ncb - filler >= 32,
    )
    if not all(rules):
        raise ValueError(f"header fields outside the specification's ranges: {fields}")


@dataclass
class CodeBlock:
    re_count: int
    qm_code: int
    ncb: int
    k0: int
    filler_start: int
    filler_len: int
    c_init: int
    cb_offset_half: int
    scale: int
    bits: np.ndarray

    @property
    def qm(self):
        return QM_OF_CODE[self.qm_code]

    @property
    def e(self):
        return self.re_count * self.qm

    def fields(self):
        return {name: getattr(self, name) for name, _, _ in HEADER_FIELDS}


# rate matching and interleave

def rate_match_positions(ncb, k0, filler_start, filler_len, length):
    """Circular-buffer position of each e_m, m = 0..length-1."""
    useful = ncb - filler_len
    if k0 < filler_start:
        q0 = k0
    elif k0 < filler_start + filler_len:
        q0 = filler_start % useful
    else:
        q0 = k0 - filler_len
    rank = (q0 + np.arange(length)) % useful
    return np.where(rank < filler_start, rank, rank + filler_len)


def interleaved_bits(block):
    """Bits of the block as an R x Qm array, element [j, i] = e_{i*R + j}."""
    positions = rate_match_positions(block.ncb, block.k0, block.filler_start, block.filler_len, block.e)
    e = block.bits[positions]
    return e.reshape(block.qm, block.re_count).T


# scrambling

def m_sequence(first, taps, length):
    """x(0..length-1) of x(n+31) = xor of x(n+t) over taps."""
    x = np.zeros(length + 31, dtype=np.uint8)
    x[:31] = first
    # Every tap is at most 3, so 28 new bits at a time only read bits already known.
    for start in range(0, length, 28):
        stop = min(start + 28, length)
        new = np.zeros(stop - start, dtype=np.uint8)
        for tap in taps:
            new ^= x[start + tap:stop + tap]
        x[start + 31:stop + 31] = new
    return x[:length]


def gold(c_init, start, length):
    """c(start .. start+length-1) for the given c_init."""
    total = GOLD_NC + start + length
    x1_first = np.zeros(31, dtype=np.uint8)
    x1_first[0] = 1
    x2_first = np.array([(c_init >> n) & 1 for n in range(31)], dtype=np.uint8)
    x1 = m_sequence(x1_first, (0, 3), total)
    x2 = m_sequence(x2_first, (0, 1, 2, 3), total)
    return (x1 ^ x2)[GOLD_NC + start:]


def scrambled_bits(block):
    c = gold(block.c_init, 2 * block.cb_offset_half, block.e)
    return interleaved_bits(block) ^ c.reshape(block.re_count, block.qm)


# mapping

def levels(bits, qm):
    """Odd I and Q levels of each row of bits (RE bit i in column i)."""
    d = 1 - 2 * bits.astype(np.int64)
    if qm == 2:
        return d[:, 0], d[:, 1]
    if qm == 4:
        return d[:, 0] * (2 - d[:, 2]), d[:, 1] * (2 - d[:, 3])
    if qm == 6:
        return (d[:, 0] * (4 - d[:, 2] * (2 - d[:, 4])),
                d[:, 1] * (4 - d[:, 3] * (2 - d[:, 5])))
    return (d[:, 0] * (8 - d[:, 2] * (4 - d[:, 4] * (2 - d[:, 6]))),
            d[:, 1] * (8 - d[:, 3] * (4 - d[:, 5] * (2 - d[:, 7]))))


def scale_level(level, qm, scale):
    value = (np.asarray(level, dtype=np.int64) * AMPLITUDE[qm] * scale + 64) >> 7
    return np.clip(value, -32768, 32767)


def map_block(block):
    """The block's REs as 32-bit words, I in [15:0] and Q in [31:16]."""
    level_i, level_q = levels(scrambled_bits(block), block.qm)
    i = scale_level(level_i, block.qm, block.scale) & 0xFFFF
    q = scale_level(level_q, block.qm, block.scale) & 0xFFFF
    return (i | (q << 16)).astype(np.uint32)


def section_res(blocks):
    if not blocks:
        return np.zeros(0, dtype=np.uint32)
    res = np.concatenate([map_block(block) for block in blocks])
    if len(res) > MAX_SECTION_RES:
        raise ValueError(f"section holds {len(res)} REs")
    return res


# packing

def pack_words(res, per_word):
    """Pack one symbol's REs into words of per_word REs, RE n in [32n+31:32n]."""
    words = []
    for start in range(0, len(res), per_word):
        chunk = np.zeros(per_word, dtype="<u4")
        part = res[start:start + per_word]
        chunk[:len(part)] = part
        words.append(int.from_bytes(chunk.tobytes(), "little"))
    return words


def with_last(words):
    return [(int(n == len(words) - 1), word) for n, word in enumerate(words)]


def link_words(blocks, dropped=0):
    """Link words of one section's symbol.

    A section that dropped its last block still ends one symbol. When the REs of
    its complete blocks fill whole words (or there are none), that symbol ends
    with one more word of eight zero REs.
    """
    res = section_res(blocks)
    words = pack_words(res, LINK_RES)
    if dropped and len(res) % LINK_RES == 0:
        words.append(0)
    return with_last(words)


def egress_words(blocks, dropped=0):
    """Egress words of one section's symbol, each two of its link words."""
    link = [word for _, word in link_words(blocks, dropped)]
    step = EGRESS_RES // LINK_RES
    pairs = [sum(word << (LINK_RES * 32 * n) for n, word in enumerate(link[start:start + step]))
             for start in range(0, len(link), step)]
    return with_last(pairs)


# ingress beats

def data_beats(block):
    count = -(-block.ncb // BEAT_BITS)
    padded = np.zeros(count * BEAT_BITS, dtype=np.uint8)
    padded[:block.ncb] = block.bits
    raw = np.packbits(padded, bitorder="little").tobytes()
    return [int.from_bytes(raw[16 * d:16 * d + 16], "little") for d in range(count)]


def section_beats(blocks, cut=None):
    """Ingress beats of one section as (last, beat) pairs.

    cut = (block, sent) ends the section inside one more block, after its
    header and its first `sent` data beats.
    """
    beats = []
    for block in blocks:
        check_fields(block.fields())
        beats.append(build_header(**block.fields()))
        beats.extend(data_beats(block))
    if cut is not None:
        block, sent = cut
        check_fields(block.fields())
        if not 0 <= sent < len(data_beats(block)):
            raise ValueError(f"a cut block sends 0 to {len(data_beats(block)) - 1} data beats, not {sent}")
        beats.append(build_header(**block.fields()))
        beats.extend(data_beats(block)[:sent])
    return with_last(beats)


# dropping rule

def section_blocks(beats):
    """Complete code blocks of one section, from its (last, beat) pairs.

    A block that the last flag cuts short is dropped, and so is nothing else.
    Returns the blocks and the number dropped (0 or 1).
    """
    blocks = []
    n = 0
    while n < len(beats):
        fields = parse_header(beats[n][1])
        count = -(-fields["ncb"] // BEAT_BITS)
        data = beats[n + 1:n + 1 + count]
        if beats[n][0] or len(data) < count:
            return blocks, 1
        buffer = 0
        for d, (_, beat) in enumerate(data):
            buffer |= beat << (BEAT_BITS * d)
        raw = np.frombuffer(buffer.to_bytes(16 * count, "little"), dtype=np.uint8)
        bits = np.unpackbits(raw, bitorder="little")[:fields["ncb"]]
        blocks.append(CodeBlock(**fields, bits=bits))
        n += 1 + count
    return blocks, 0


def split_sections(beats):
    """A lane's (last, beat) pairs cut into sections at each last flag."""
    sections, start = [], 0
    for n, (last, _) in enumerate(beats):
        if last:
            sections.append(beats[start:n + 1])
            start = n + 1
    if start != len(beats):
        raise ValueError("the lane ends inside a section")
    return sections
