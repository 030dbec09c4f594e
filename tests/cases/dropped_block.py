"""Writes the dropped-block cases of one partition from the reference model (python3 tests/cases/dropped_block.py)."""

import argparse
from pathlib import Path

import numpy as np

import generate

model = generate.model

HERE = Path(__file__).resolve().parent
OUT = HERE / "dropped_block"
FIRST_SEED = 100
CASES = 24
# Further cases, after the first 24, in which every other cut comes after complete blocks whose REs fill whole link
# words, so the section ends with a zero word.
ALIGNED_CASES = 8

# stream flags, the first two hex digits of a line
LAST = 0x01
GAP = 0x02
SETTLE = 0x04
DROPPED = 0x08

# Blocks of the tail load far slower than they drain, so the dist link sets the pace at one beat per clk_div4 cycle.
TAIL_NCB = 2048
TAIL_BLOCKS = 3

# size classes (lowest and highest Ncb, most REs of a block)
SIZES = {
    "small": (64, 256, 160),
    "medium": (200, 2000, 600),
    "large": (1500, 6000, 1638),
    "full": (20000, 25344, 3276),
}

# Where a cut block ends: after its header, after some of its data beats, or one data beat short.
CUTS = ("header", "some", "short")


def random_block(rng, size):
    lowest, highest, most = SIZES[size]
    ncb = int(rng.integers(lowest, highest + 1))
    filler_len = int(rng.integers(1, min(ncb - 31, 8192))) if rng.random() < 0.3 else 0
    return generate.block(rng, int(rng.integers(1, most + 1)), int(rng.integers(0, 4)), ncb,
                          k0=int(rng.integers(0, ncb)),
                          filler_start=int(rng.integers(0, min(ncb - filler_len, 16383) + 1)), filler_len=filler_len,
                          cb_offset_half=int(rng.integers(0, 1 << 18)), scale=int(rng.integers(1, 256)))


def fit(blocks):
    # the REs of one section stay within the specification's limit
    kept, total = [], 0
    for cb in blocks:
        if total + cb.re_count <= model.MAX_SECTION_RES:
            kept.append(cb)
            total += cb.re_count
    return kept


def align(blocks, multiple):
    """Trim or pad the last block's REs so that the blocks' REs are a whole number of `multiple`."""
    total = sum(cb.re_count for cb in blocks)
    last = blocks[-1]
    if last.re_count > total % multiple:
        last.re_count -= total % multiple
    else:
        last.re_count += (-total) % multiple
    return blocks


def cut_beats(rng, block, where):
    data = -(-block.ncb // model.BEAT_BITS)
    if where == "header" or data == 1:
        return 0
    if where == "short" or data == 2:
        return data - 1
    return int(rng.integers(1, data - 1))


class Case:
    """Both streams of one case and what the generator put into them."""

    def __init__(self):
        self.run = []
        self.clean = []
        self.words = []
        self.clean_words = []
        self.complete_blocks = 0
        self.cuts = {"header": 0, "some": 0, "short": 0}
        self.sets = [0, 0]
        self.lone = 0
        self.after_blocks = 0
        self.back_to_back = 0
        self.on_boundary = 0
        self.previous_cut = False
        self.sections = 0

    def gap(self, slots):
        for _ in range(slots):
            self.run.append((GAP, 0))
            self.clean.append((GAP, 0))

    def section(self, blocks, cut=None, first_flags=0):
        beats = model.section_beats(blocks, cut=None if cut is None else cut[:2])
        kept, dropped = model.section_blocks(beats)
        assert dropped == (cut is not None) and len(kept) == len(blocks)
        self.words.extend(model.link_words(kept, dropped))
        self.complete_blocks += len(kept)
        self.sections += 1
        run_flags = [first_flags] + [0] * (len(beats) - 1)
        if cut is not None:
            # the set that the writer fills next holds the cut block
            self.sets[self.complete_blocks % 2] += 1
            self.cuts[cut[2]] += 1
            self.lone += not blocks
            self.after_blocks += bool(blocks)
            self.back_to_back += self.previous_cut
            self.on_boundary += bool(blocks) and sum(cb.re_count for cb in blocks) % model.LINK_RES == 0
            sent = cut[1]
            for n in range(len(beats) - 1 - sent, len(beats)):
                run_flags[n] |= DROPPED
        self.previous_cut = cut is not None
        self.run.extend((flags | (LAST if last else 0), beat) for flags, (last, beat) in zip(run_flags, beats))
        if kept:
            self.clean_words.extend(model.link_words(kept))
            clean = model.section_beats(kept)
            self.clean.extend(((first_flags if n == 0 else 0) | (LAST if last else 0), beat)
                              for n, (last, beat) in enumerate(clean))


def build(index, seed):
    """Case `index` from its own seed. The index picks what the case must contain, the seed the rest."""
    rng = np.random.default_rng(seed)
    size = ("small", "medium", "small", "large")[index % 4]
    if index == 7:
        size = "full"
    first_cut = index % 3 == 0
    last_cut = index % 3 != 2
    # Complete blocks ahead of the cut one in the same section come in the last six cases only, so the
    # other cases test the drop alone.
    after_blocks = index >= CASES - 6
    burst = 2 + index % 3 if index % 5 == 1 else 1
    stall = (0, 30, 50, 70, 10, 40)[index % 6]
    sections = int(rng.integers(8, 14))
    case = Case()

    plan = ["whole"] * sections
    places = list(range(1, sections - 1))
    rng.shuffle(places)
    for place in places[:max(2, sections // 4)]:
        plan[place] = "cut"
    if first_cut:
        plan[0] = "cut"
    if last_cut:
        plan[-1] = "cut"
    if burst > 1:
        start = int(rng.integers(1, sections - burst))
        plan[start:start + burst] = ["cut"] * burst

    for n, kind in enumerate(plan):
        blocks = fit([random_block(rng, size) for _ in range(int(rng.integers(1, 4)))])
        if kind == "cut":
            where = CUTS[(index + n) % 3]
            cut_block = random_block(rng, size)
            ahead = fit(blocks[:int(rng.integers(1, 3))]) if after_blocks and n % 2 == 0 else []
            if index >= CASES and ahead:
                # whole egress words, or whole link words
                ahead = align(ahead, (2 * model.LINK_RES, model.LINK_RES)[n // 2 % 2])
            case.section(ahead, cut=(cut_block, cut_beats(rng, cut_block, where), where))
        else:
            case.section(blocks)
        case.gap(int(rng.integers(0, 4)) * int(rng.integers(0, 13)))

    # tail: taken once the partition is idle, at the link's pace
    tail = [generate.block(rng, int(rng.integers(8, 65)), int(rng.integers(0, 4)), TAIL_NCB,
                           k0=int(rng.integers(0, TAIL_NCB)), scale=int(rng.integers(1, 256)))
            for _ in range(TAIL_BLOCKS)]
    case.section(tail, first_flags=SETTLE)
    return case, {"size": size, "stall": stall, "first_cut": int(first_cut), "last_cut": int(last_cut),
                  "after_blocks": int(after_blocks), "burst": burst}


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write(index, seed, out):
    case, knobs = build(index, seed)
    out.mkdir(parents=True, exist_ok=True)
    write_lines(out / "run.hex", [f"{flags:02x}{beat:032x}" for flags, beat in case.run])
    write_lines(out / "clean.hex", [f"{flags:02x}{beat:032x}" for flags, beat in case.clean])
    write_lines(out / "link.hex", [f"{last}{word:064x}" for last, word in case.words])
    write_lines(out / "clean_link.hex", [f"{last}{word:064x}" for last, word in case.clean_words])
    (out / "plusargs").write_text(f"+stall={knobs['stall']}\n")
    meta = {
        "generator": "tests/cases/dropped_block.py",
        "command": "python3 tests/cases/dropped_block.py",
        "seed": seed,
        **knobs,
        "sections": case.sections,
        "cut_blocks": sum(case.cuts.values()),
        "cut_after_header": case.cuts["header"],
        "cut_after_some_beats": case.cuts["some"],
        "cut_one_beat_short": case.cuts["short"],
        "cut_in_set0": case.sets[0],
        "cut_in_set1": case.sets[1],
        "cut_alone_in_section": case.lone,
        "cut_after_complete_blocks": case.after_blocks,
        "cut_right_after_cut": case.back_to_back,
        "cut_on_word_boundary": case.on_boundary,
        "run_beats": sum(1 for flags, _ in case.run if not flags & GAP),
        "clean_beats": sum(1 for flags, _ in case.clean if not flags & GAP),
        "link_words": len(case.words),
        "zero_words": len(case.words) - len(case.clean_words),
    }
    write_lines(out / "meta.txt", [f"{key}={value}" for key, value in meta.items()])
    return meta


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=OUT, help="folder of the case folders")
    args = parser.parse_args()
    totals = {}
    for index in range(CASES + ALIGNED_CASES):
        meta = write(index, FIRST_SEED + index, args.out / f"case_{index:02d}")
        for key in ("cut_blocks", "cut_after_header", "cut_after_some_beats", "cut_one_beat_short", "cut_in_set0",
                    "cut_in_set1", "cut_alone_in_section", "cut_after_complete_blocks", "cut_right_after_cut",
                    "cut_on_word_boundary", "zero_words"):
            totals[key] = totals.get(key, 0) + meta[key]
    # stop if the set lost a kind of cut that it exists to cover
    assert all(totals.values()), totals
    print(" ".join(f"{key}={value}" for key, value in totals.items()))


if __name__ == "__main__":
    main()
