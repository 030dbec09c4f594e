"""Writes the symbol-latency cases of short final blocks and of short sections after a cut (python3 tests/cases/latency_sections.py)."""

from pathlib import Path

import numpy as np

import cut_sections
import dropped_block
import generate

model = generate.model

OUT = generate.HERE / "symbol_latency"
RANDOM_SEEDS = tuple(range(31, 39))
QPSK, QAM16, QAM64, QAM256 = 0, 1, 2, 3

# Stage sizes of test=short_blocks: the first sections run in the reset configuration, the rest of the lane file
# after them, and the cut_sections folder last. Each stage must end within the bench's time-outs (8 us for the
# second and third) on port 2, whose egress takes a word in only 60% of clk_fh cycles there.
HEAD_SECTIONS = generate.SHORT_BLOCK_SECTIONS
TAIL_SECTIONS = 8
CUT_PAIRS = 20
# the bench's vector bounds per lane (dlenc_tb_pkg)
MAX_WORDS = 8192
MAX_FILE_SECTIONS = 512


def fixed(re_count, qm_code, ncb, k0=0, filler_start=0, filler_len=0, seed=0):
    return generate.block(np.random.default_rng([seed, re_count, ncb]), re_count, qm_code, ncb, k0=k0,
                          filler_start=filler_start, filler_len=filler_len)


def random_block(rng, re_count, lowest_ncb, highest_ncb, qm_code=None):
    if qm_code is None:
        qm_code = int(rng.integers(0, 4))
    ncb = int(rng.integers(lowest_ncb, highest_ncb + 1))
    filler_len = int(rng.integers(1, min(ncb - 31, 8192))) if rng.random() < 0.3 else 0
    return generate.block(rng, re_count, qm_code, ncb, k0=int(rng.integers(0, ncb)),
                          filler_start=int(rng.integers(0, ncb - filler_len + 1)), filler_len=filler_len,
                          cb_offset_half=int(rng.integers(0, 1 << 18)), scale=int(rng.integers(1, 256)))


# directed sections, each (complete blocks, cut block and data beats sent or None)

def two_block_examples():
    return [
        ([fixed(2153, QPSK, 269, k0=183), fixed(8, QPSK, 423, k0=256)], None),
        ([fixed(3254, QAM16, 1487, k0=833, filler_start=23, filler_len=936), fixed(4, QPSK, 839)], None),
        ([fixed(3258, QAM16, 2144, k0=1014), fixed(7, QPSK, 674, k0=395)], None),
        ([fixed(2558, QAM16, 174, k0=78), fixed(4, QPSK, 986, k0=353)], None),
    ]


def one_lane_example():
    return [
        ([fixed(2839, QAM64, 640, k0=171, filler_start=294, filler_len=54)], None),
        ([fixed(24, QPSK, 956, k0=101, filler_start=101, filler_len=44)], None),
    ]


def cut_examples():
    # ing_last on the third beat of the cut block is its header and two data beats
    return [
        ([fixed(284, QAM16, 575, k0=51)], (fixed(30, QPSK, 547), 2)),
        ([fixed(42, QPSK, 287, k0=12)], None),
        ([fixed(1768, QPSK, 2380, filler_start=235, filler_len=425)], (fixed(3, QPSK, 1024, seed=1), 0)),
        ([fixed(24, QAM256, 240, k0=68, filler_start=0, filler_len=29)], None),
    ]


# random sections

def two_block_section(rng):
    # a second block of 1 to 11 REs, now and then 24 or 64
    short_res = int(rng.choice([24, 64])) if rng.random() < 0.1 else int(rng.integers(1, 12))
    long_res = int(rng.integers(100, model.MAX_SECTION_RES - short_res + 1))
    return ([random_block(rng, long_res, 64, 2600), random_block(rng, short_res, 64, 1000)], None)


def cut_pair(rng):
    ahead = random_block(rng, int(rng.integers(64, 1801)), 64, 2600)
    cut_block = dropped_block.random_block(rng, ("small", "medium")[int(rng.integers(0, 2))])
    where = dropped_block.CUTS[int(rng.integers(0, 3))]
    short = random_block(rng, int(rng.integers(1, 65)), 64, 400)
    return [([ahead], (cut_block, dropped_block.cut_beats(rng, cut_block, where))), ([short], None)]


def pace_after_cut(rng):
    # the bench asks every port for one section of 33 beats or more after a cut, taken at the lane's pace
    cut_block = dropped_block.random_block(rng, "small")
    return [([], (cut_block, dropped_block.cut_beats(rng, cut_block, "header"))),
            (cut_sections.pace_section(rng), None)]


# cases

def directed_case():
    rng = np.random.default_rng(30)
    two_block = two_block_examples()
    one_lane = one_lane_example()
    cut = cut_examples()
    # Lanes 0 and 1, whose egress ports are always ready, carry the examples, lane 1 in another order. Lanes 2
    # and 3 carry random sections of the same kind.
    head = [
        two_block + one_lane,
        one_lane + two_block[::-1],
        [two_block_section(rng) for _ in range(6)],
        [two_block_section(rng) for _ in range(6)],
    ]
    head = [sections + [two_block_section(rng) for _ in range(HEAD_SECTIONS - len(sections))] for sections in head]
    cuts = [
        cut + pace_after_cut(rng),
        cut[2:] + cut[:2] + pace_after_cut(rng),
        cut_pair(rng) + cut_pair(rng) + pace_after_cut(rng),
        cut_pair(rng) + cut_pair(rng) + pace_after_cut(rng),
    ]
    return head, cuts


def random_case(seed):
    head, cuts = [], []
    for lane in range(generate.LANES):
        rng = np.random.default_rng([seed, lane])
        head.append([two_block_section(rng) for _ in range(HEAD_SECTIONS + TAIL_SECTIONS)])
        cuts.append([section for _ in range(CUT_PAIRS) for section in cut_pair(rng)] + pace_after_cut(rng))
    return head, cuts


def write_lanes(folder, lanes, meta):
    folder.mkdir(parents=True, exist_ok=True)
    columns = {"sections": [], "cut_sections": [], "beats": [], "egress_words": []}
    for lane, sections in enumerate(lanes):
        beats, lines = [], []
        for blocks, cut in sections:
            section = model.section_beats(blocks, cut=cut)
            kept, dropped = model.section_blocks(section)
            assert dropped == (cut is not None) and len(kept) == len(blocks)
            beats.extend(section)
            lines.extend(f"{last}{word:0128x}" for last, word in model.egress_words(kept, dropped))
        assert len(sections) <= MAX_FILE_SECTIONS and len(lines) < MAX_WORDS
        generate.write_lines(folder / f"lane{lane}.hex", [f"{last}{beat:032x}" for last, beat in beats])
        generate.write_lines(folder / f"egress{lane}.hex", lines)
        columns["sections"].append(len(sections))
        columns["cut_sections"].append(sum(cut is not None for _, cut in sections))
        columns["beats"].append(len(beats))
        columns["egress_words"].append(len(lines))
        meta[f"section_res_lane{lane}"] = ",".join(str(sum(cb.re_count for cb in blocks)) for blocks, _ in sections)
    for key, values in columns.items():
        meta[key] = ",".join(str(value) for value in values)
    generate.write_lines(folder / "meta.txt", [f"{key}={value}" for key, value in meta.items()])


def write(name, head, cuts):
    folder = OUT / name
    common = {"generator": "tests/cases/latency_sections.py", "command": "python3 tests/cases/latency_sections.py",
              "lanes": str(generate.LANES)}
    write_lanes(folder, head, {**common, "case": "short_blocks"})
    write_lanes(folder / "cut_sections", cuts, {**common, "case": "cut_sections"})


def main():
    write("directed", *directed_case())
    for seed in RANDOM_SEEDS:
        write(f"random{seed}", *random_case(seed))


if __name__ == "__main__":
    main()
