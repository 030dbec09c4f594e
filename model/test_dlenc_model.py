"""Known-answer checks of the reference model."""

import math
from pathlib import Path

import numpy as np
import pytest

import dlenc_model as m


def make_block(**overrides):
    fields = dict(re_count=7, qm_code=0, ncb=64, k0=0, filler_start=0, filler_len=0,
                  c_init=0, cb_offset_half=0, scale=128)
    bits = overrides.pop("bits", None)
    fields.update(overrides)
    if bits is None:
        bits = np.random.default_rng(1).integers(0, 2, fields["ncb"], dtype=np.uint8)
    fields["bits"] = bits
    return m.CodeBlock(**fields)


# header layout

def test_header_field_positions():
    zero = dict(re_count=0, qm_code=0, ncb=0, k0=0, filler_start=0, filler_len=0,
                c_init=0, cb_offset_half=0, scale=0)
    single_bits = {
        "re_count": 0, "qm_code": 12, "ncb": 14, "k0": 29, "filler_start": 44,
        "filler_len": 58, "c_init": 71, "cb_offset_half": 102, "scale": 120,
    }
    for name, bit in single_bits.items():
        assert m.build_header(**{**zero, name: 1}) == 1 << bit, name
    assert m.build_header(**{**zero, "scale": 0x80}) == 1 << 127
    assert m.build_header(**{**zero, "c_init": (1 << 31) - 1}) == ((1 << 31) - 1) << 71


def test_header_round_trip():
    fields = dict(re_count=3272, qm_code=3, ncb=25344, k0=12345, filler_start=8000,
                  filler_len=8191, c_init=0x5A5A5A5A & 0x7FFFFFFF, cb_offset_half=262143, scale=255)
    assert m.parse_header(m.build_header(**fields)) == fields
    with pytest.raises(ValueError):
        m.build_header(**{**fields, "re_count": 4096})


# rate matching and interleave

def walk_buffer(ncb, k0, filler_start, filler_len, length):
    """Direct walk of the circular buffer, skipping filler positions."""
    positions = []
    k = k0
    while len(positions) < length:
        if not filler_start <= k < filler_start + filler_len:
            positions.append(k)
        k = (k + 1) % ncb
    return positions


def test_filler_skip_and_wrap_by_hand():
    # Ncb 12, filler at 4..6, so N' = 9
    assert list(m.rate_match_positions(12, 2, 4, 3, 14)) == [2, 3, 7, 8, 9, 10, 11, 0, 1, 2, 3, 7, 8, 9]
    # k0 inside the filler starts at the first position after it
    assert list(m.rate_match_positions(12, 5, 4, 3, 5)) == [7, 8, 9, 10, 11]
    # filler up to Ncb and k0 inside it wraps to position 0
    assert list(m.rate_match_positions(12, 10, 9, 3, 11)) == [0, 1, 2, 3, 4, 5, 6, 7, 8, 0, 1]
    # repetition: E well beyond N'
    assert list(m.rate_match_positions(5, 3, 0, 0, 12)) == [3, 4, 0, 1, 2, 3, 4, 0, 1, 2, 3, 4]


def test_rows_take_e_of_i_times_r_plus_j():
    bits = np.array([0, 0, 1, 1, 0, 0, 0, 0, 1, 0, 1, 1], dtype=np.uint8)
    block = make_block(re_count=7, qm_code=0, ncb=12, k0=2, filler_start=4, filler_len=3, bits=bits)
    # row 0 is positions 2 3 7 8 9 10 11, row 1 is positions 0 1 2 3 7 8 9
    expected_row0 = [1, 1, 0, 1, 0, 1, 1]
    expected_row1 = [0, 0, 1, 1, 0, 1, 0]
    got = m.interleaved_bits(block)
    assert got.shape == (7, 2)
    assert list(got[:, 0]) == expected_row0
    assert list(got[:, 1]) == expected_row1


def test_rate_match_matches_direct_walk():
    rng = np.random.default_rng(7)
    for _ in range(300):
        ncb = int(rng.integers(64, 400))
        filler_len = int(rng.integers(0, ncb - 32))
        filler_start = int(rng.integers(0, ncb - filler_len + 1))
        k0 = int(rng.integers(0, ncb))
        length = int(rng.integers(1, 3 * ncb))
        expected = walk_buffer(ncb, k0, filler_start, filler_len, length)
        assert list(m.rate_match_positions(ncb, k0, filler_start, filler_len, length)) == expected


# Gold sequence

def lfsr_bits(state, feedback_taps, count):
    """Bit-serial Fibonacci register, bit k of state holds x(n+k)."""
    out = []
    for _ in range(count):
        out.append(state & 1)
        feedback = 0
        for tap in feedback_taps:
            feedback ^= (state >> tap) & 1
        state = (state >> 1) | (feedback << 30)
    return out


def reference_gold(c_init, start, length):
    skip = 1600 + start
    x1 = lfsr_bits(1, (0, 3), skip + length)
    x2 = lfsr_bits(c_init, (0, 1, 2, 3), skip + length)
    return [a ^ b for a, b in zip(x1[skip:], x2[skip:])]


# x(0..69) worked by hand from the recurrences, ones listed
X1_ONES = {0, 31, 59, 62}
X2_ONES_CINIT_1 = {0, 31, 59, 60, 61, 62}


def test_m_sequences_by_hand():
    first = np.zeros(31, dtype=np.uint8)
    first[0] = 1
    x1 = m.m_sequence(first, (0, 3), 70)
    x2 = m.m_sequence(first, (0, 1, 2, 3), 70)
    assert {n for n in range(70) if x1[n]} == X1_ONES
    assert {n for n in range(70) if x2[n]} == X2_ONES_CINIT_1
    assert {n for n, bit in enumerate(lfsr_bits(1, (0, 3), 70)) if bit} == X1_ONES
    assert {n for n, bit in enumerate(lfsr_bits(1, (0, 1, 2, 3), 70)) if bit} == X2_ONES_CINIT_1


def test_gold_c_init_zero_first_bits():
    assert list(m.gold(0, 0, 256)) == reference_gold(0, 0, 256)


def test_gold_small_c_init_with_offset():
    for c_init, start in ((1, 0), (0x2B, 1000), (0x7FFFFFFF, 37)):
        assert list(m.gold(c_init, start, 300)) == reference_gold(c_init, start, 300)


def test_scrambling_uses_code_block_offset():
    block = make_block(re_count=20, qm_code=1, c_init=0x1234, cb_offset_half=50)
    c = reference_gold(0x1234, 100, 80)
    expected = m.interleaved_bits(block) ^ np.array(c, dtype=np.uint8).reshape(20, 4)
    assert np.array_equal(m.scrambled_bits(block), expected)


# mapping

def levels_of(bit_string, qm):
    bits = np.array([[int(ch) for ch in bit_string]], dtype=np.uint8)
    level_i, level_q = m.levels(bits, qm)
    return int(level_i[0]), int(level_q[0])


def test_qpsk_levels():
    assert levels_of("00", 2) == (1, 1)
    assert levels_of("01", 2) == (1, -1)
    assert levels_of("10", 2) == (-1, 1)
    assert levels_of("11", 2) == (-1, -1)


def test_16qam_levels():
    # b0 b1 b2 b3 to (I, Q), from TS 38.211 5.1.3
    table = {"0000": (1, 1), "0010": (3, 1), "0001": (1, 3), "1000": (-1, 1),
             "1010": (-3, 1), "0101": (1, -3), "1111": (-3, -3)}
    for bits, level in table.items():
        assert levels_of(bits, 4) == level, bits


def test_64qam_levels():
    # I from b0 b2 b4
    table = {"000": 3, "001": 1, "010": 5, "011": 7, "100": -3, "101": -1, "110": -5, "111": -7}
    for b024, level in table.items():
        bits = b024[0] + "0" + b024[1] + "0" + b024[2] + "0"
        assert levels_of(bits, 6)[0] == level, bits
    assert levels_of("010101", 6) == (3, -7)


def test_256qam_levels():
    # I from b0 b2 b4 b6
    table = {"0000": 5, "0001": 7, "0010": 3, "0011": 1, "0100": 11, "0101": 9, "0110": 13,
             "0111": 15, "1000": -5, "1011": -1, "1111": -15}
    for even, level in table.items():
        bits = "".join(bit + "0" for bit in even)
        assert levels_of(bits, 8)[0] == level, bits
    assert levels_of("00111111", 8) == (15, 15)


def test_amplitudes_follow_unit_power():
    for qm, power in ((2, 2), (4, 10), (6, 42), (8, 170)):
        assert m.AMPLITUDE[qm] == round(16384 / math.sqrt(power))


def test_scale_round_half_up():
    assert int(m.scale_level(15, 8, 128)) == 15 * 1257
    assert int(m.scale_level(1, 8, 1)) == 10
    assert int(m.scale_level(-1, 8, 1)) == -10
    # 11585 * 64 / 128 = 5792.5 exactly
    assert int(m.scale_level(1, 2, 64)) == 5793
    assert int(m.scale_level(-1, 2, 64)) == -5792


def test_saturation_at_scale_255():
    assert int(m.scale_level(15, 8, 255)) == 32767
    assert int(m.scale_level(-15, 8, 255)) == -32768
    assert int(m.scale_level(13, 8, 255)) == 32554
    assert int(m.scale_level(7, 6, 255)) == 32767


def test_re_word_layout():
    bits = np.zeros(64, dtype=np.uint8)
    # c_init 0 and no offset: pick data so the scrambled RE is bits 0000 (I = Q = 1 * 5181)
    block = make_block(re_count=1, qm_code=1, ncb=64, bits=bits)
    c = reference_gold(0, 0, 4)
    block.bits[[0, 1, 2, 3]] = c
    assert int(m.map_block(block)[0]) == (5181 << 16) | 5181
    block.bits[0] ^= 1
    assert int(m.map_block(block)[0]) == (5181 << 16) | (-5181 & 0xFFFF)


# packing and section beats

def test_packing_partial_last_word():
    res = np.arange(1, 18, dtype=np.uint32)
    egress = m.pack_words(res, 16)
    assert len(egress) == 2
    assert egress[0] & 0xFFFFFFFF == 1
    assert egress[0] >> (32 * 15) == 16
    assert egress[1] == 17
    link = m.pack_words(res, 8)
    assert len(link) == 3
    assert (link[1] >> 32) & 0xFFFFFFFF == 10
    assert link[2] == 17


def test_section_words_cross_block_boundaries():
    blocks = [make_block(re_count=5, qm_code=0), make_block(re_count=6, qm_code=3, c_init=9)]
    res = np.concatenate([m.map_block(b) for b in blocks])
    words = m.link_words(blocks)
    assert [last for last, _ in words] == [0, 1]
    assert (words[0][1] >> (32 * 5)) & 0xFFFFFFFF == int(res[5])
    assert words[1][1] >> (32 * 3) == 0
    assert [last for last, _ in m.egress_words(blocks)] == [1]


def test_section_beats():
    bits = np.zeros(200, dtype=np.uint8)
    bits[[0, 129, 199]] = 1
    first = make_block(re_count=10, ncb=200, bits=bits)
    second = make_block(re_count=3, ncb=128, qm_code=2)
    beats = m.section_beats([first, second])
    assert len(beats) == 1 + 2 + 1 + 1
    assert [last for last, _ in beats] == [0, 0, 0, 0, 1]
    assert m.parse_header(beats[0][1])["ncb"] == 200
    assert beats[1][1] == 1
    assert beats[2][1] == (1 << 1) | (1 << 71)
    assert m.parse_header(beats[3][1])["qm_code"] == 2


def test_fields_outside_ranges_are_refused():
    with pytest.raises(ValueError):
        m.section_beats([make_block(ncb=64, filler_start=10, filler_len=40)])
    with pytest.raises(ValueError):
        m.section_res([make_block(re_count=3276), make_block(re_count=1)])


# committed case files

CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"
CASE_NAMES = ("workload", "mixed", "slowrate", "aligned")


def read_hex(path, digits):
    lines = path.read_text().splitlines()
    assert lines and all(len(line) == digits + 1 and line[0] in "01" for line in lines), path
    return [(int(line[0]), int(line[1:], 16)) for line in lines]


def sections_from_beats(beats):
    """Rebuild code blocks from ingress beats by header beat counting."""
    sections, blocks, n = [], [], 0
    while n < len(beats):
        fields = m.parse_header(beats[n][1])
        count = -(-fields["ncb"] // 128)
        data = beats[n + 1:n + 1 + count]
        assert all(last == 0 for last, _ in [beats[n]] + data[:-1])
        buffer = 0
        for d, (_, beat) in enumerate(data):
            buffer |= beat << (128 * d)
        assert buffer >> fields["ncb"] == 0
        bits = [(buffer >> b) & 1 for b in range(fields["ncb"])]
        blocks.append(m.CodeBlock(**fields, bits=np.array(bits, dtype=np.uint8)))
        n += 1 + count
        if data[-1][0]:
            sections.append(blocks)
            blocks = []
    assert not blocks
    return sections


@pytest.mark.parametrize("case", CASE_NAMES)
def test_case_files_agree_with_model(case):
    folder = CASES_DIR / case
    meta = dict(line.split("=", 1) for line in (folder / "meta.txt").read_text().splitlines())
    assert meta["generator"] == "tests/cases/generate.py"
    for lane in range(4):
        beats = read_hex(folder / f"lane{lane}.hex", 32)
        sections = sections_from_beats(beats)
        expected = [word for section in sections for word in m.egress_words(section)]
        assert read_hex(folder / f"egress{lane}.hex", 128) == expected
        res = sum(cb.re_count for section in sections for cb in section)
        assert meta["sections"].split(",")[lane] == str(len(sections))
        assert meta["res"].split(",")[lane] == str(res)
        assert meta["beats"].split(",")[lane] == str(len(beats))


# dropping rule

def blocks_equal(got, expected):
    return len(got) == len(expected) and all(
        g.fields() == e.fields() and np.array_equal(g.bits, e.bits) for g, e in zip(got, expected))


def test_cut_block_is_dropped_at_every_beat():
    rng = np.random.default_rng(3)
    first = make_block(re_count=40, qm_code=2, ncb=300, bits=rng.integers(0, 2, 300, dtype=np.uint8))
    cut = make_block(re_count=9, qm_code=1, ncb=520, c_init=77, bits=rng.integers(0, 2, 520, dtype=np.uint8))
    # 520 bits are five data beats: header only, one to three beats, one beat short
    for sent in range(5):
        beats = m.section_beats([first], cut=(cut, sent))
        assert len(beats) == 1 + 3 + 1 + sent
        assert [last for last, _ in beats] == [0] * (len(beats) - 1) + [1]
        blocks, dropped = m.section_blocks(beats)
        assert dropped == 1
        assert blocks_equal(blocks, [first])
        assert m.egress_words(blocks) == m.egress_words([first])
    with pytest.raises(ValueError):
        m.section_beats([first], cut=(cut, 5))


def test_section_of_one_cut_block_gives_one_zero_word():
    cut = make_block(re_count=3, ncb=256)
    for sent in (0, 1):
        blocks, dropped = m.section_blocks(m.section_beats([], cut=(cut, sent)))
        assert (blocks, dropped) == ([], 1)
        assert m.link_words(blocks, dropped) == [(1, 0)]
        assert m.egress_words(blocks, dropped) == [(1, 0)]
    assert m.link_words([]) == []


def test_cut_section_ends_on_its_last_partial_word():
    blocks = [make_block(re_count=5), make_block(re_count=6, qm_code=3, c_init=9)]
    res = np.concatenate([m.map_block(b) for b in blocks])
    words = m.link_words(blocks, 1)
    assert words == m.link_words(blocks)
    assert [last for last, _ in words] == [0, 1]
    assert words[1][1] == int(res[8]) | int(res[9]) << 32 | int(res[10]) << 64
    assert m.egress_words(blocks, 1) == m.egress_words(blocks)


def test_cut_section_on_a_word_boundary_adds_a_zero_word():
    # 8 REs fill one link word and half an egress word, 16 fill two link words and one egress word
    for total, link_count, egress_count in ((8, 2, 1), (16, 3, 2), (24, 4, 2)):
        blocks = [make_block(re_count=total - 3), make_block(re_count=3, qm_code=1, c_init=5)]
        res = np.concatenate([m.map_block(b) for b in blocks])
        words = m.link_words(blocks, 1)
        assert [last for last, _ in words] == [0] * (link_count - 1) + [1]
        assert words[:-1] == [(0, word) for word in m.pack_words(res, 8)]
        assert words[-1] == (1, 0)
        egress = m.egress_words(blocks, 1)
        assert [last for last, _ in egress] == [0] * (egress_count - 1) + [1]
        assert [word for _, word in egress] == m.pack_words(np.concatenate([res, np.zeros(8, np.uint32)]), 16)
        # the same blocks without a cut end on their own last word
        assert [last for last, _ in m.link_words(blocks)] == [0] * (link_count - 2) + [1]


def test_egress_words_pair_link_words():
    rng = np.random.default_rng(11)
    for _ in range(40):
        blocks = [make_block(re_count=int(rng.integers(1, 40)), qm_code=int(rng.integers(0, 4)),
                             c_init=int(rng.integers(0, 1 << 31))) for _ in range(int(rng.integers(1, 4)))]
        res = m.section_res(blocks)
        assert m.egress_words(blocks) == m.with_last(m.pack_words(res, 16))
        # at egress the zero link word only shows when the REs fill whole egress words
        plain = m.egress_words(blocks)
        if len(res) % 16:
            assert m.egress_words(blocks, 1) == plain
        else:
            assert m.egress_words(blocks, 1) == plain[:-1] + [(0, plain[-1][1]), (1, 0)]


def test_complete_sections_keep_every_block():
    blocks = [make_block(re_count=5, ncb=64), make_block(re_count=6, qm_code=3, ncb=129, c_init=9)]
    got, dropped = m.section_blocks(m.section_beats(blocks))
    assert dropped == 0
    assert blocks_equal(got, blocks)


def test_lane_splits_at_last_flags():
    cut = make_block(re_count=3, ncb=256)
    whole = make_block(re_count=4, ncb=64)
    beats = m.section_beats([], cut=(cut, 1)) + m.section_beats([whole]) + m.section_beats([whole], cut=(cut, 0))
    sections = m.split_sections(beats)
    assert [len(section) for section in sections] == [2, 2, 3]
    assert [m.section_blocks(section)[1] for section in sections] == [1, 0, 1]
    with pytest.raises(ValueError):
        m.split_sections(beats[:-1])


# committed cases with cut blocks

def read_stream(path):
    """(flags, beat) pairs of a dropped-block stream file, gap slots left out."""
    items = [(int(line[:2], 16), int(line[2:], 16)) for line in path.read_text().splitlines()]
    return [(flags & 1, beat) for flags, beat in items if not flags & 2]


@pytest.mark.parametrize("folder", sorted((CASES_DIR / "dropped_block").glob("case_*")), ids=lambda f: f.name)
def test_dropped_block_case_agrees_with_model(folder):
    meta = dict(line.split("=", 1) for line in (folder / "meta.txt").read_text().splitlines())
    assert meta["generator"] == "tests/cases/dropped_block.py"
    words, clean, clean_words, dropped = [], [], [], 0
    for section in m.split_sections(read_stream(folder / "run.hex")):
        kept, cut = m.section_blocks(section)
        dropped += cut
        words.extend(m.link_words(kept, cut))
        if kept:
            clean.extend(m.section_beats(kept))
            clean_words.extend(m.link_words(kept))
    assert read_stream(folder / "clean.hex") == clean
    assert read_hex(folder / "link.hex", 64) == words
    assert read_hex(folder / "clean_link.hex", 64) == clean_words
    assert int(meta["cut_blocks"]) == dropped > 0
    assert int(meta["zero_words"]) == len(words) - len(clean_words)


def test_cut_sections_case_agrees_with_model():
    folder = CASES_DIR / "cut_sections"
    meta = dict(line.split("=", 1) for line in (folder / "meta.txt").read_text().splitlines())
    assert meta["generator"] == "tests/cases/cut_sections.py"
    for lane in range(4):
        lines = []
        sections = m.split_sections(read_hex(folder / f"lane{lane}.hex", 32))
        cuts = alone = 0
        for section in sections:
            kept, cut = m.section_blocks(section)
            cuts += cut
            alone += cut and not kept
            lines.extend(f"{last}{word:0128x}" for last, word in m.egress_words(kept, cut))
        assert (folder / f"egress{lane}.hex").read_text().splitlines() == lines
        assert sum(last for last in (int(line[0]) for line in lines)) == len(sections)
        assert meta["sections"].split(",")[lane] == str(len(sections))
        assert meta["cut_sections"].split(",")[lane] == str(cuts)
        assert meta["zero_word_symbols"].split(",")[lane] == str(alone) != "0"
