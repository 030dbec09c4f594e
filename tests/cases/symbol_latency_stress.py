"""Writes random symbol-latency cases for the partition's case bench (python3 tests/cases/symbol_latency_stress.py KIND SEED OUT)."""

import argparse
from pathlib import Path

import numpy as np

import dropped_block
import generate

model = generate.model

# REs of a two-block section's second block
SHORT_RES = list(range(1, 12)) + [24, 64]


def random_block(rng, re_count, ncb_low=64, ncb_high=3000):
    ncb = int(rng.integers(ncb_low, ncb_high + 1))
    filler_len = int(rng.integers(1, min(ncb - 31, 8192))) if rng.random() < 0.3 else 0
    return generate.block(rng, re_count, int(rng.integers(0, 4)), ncb, k0=int(rng.integers(0, ncb)),
                          filler_start=int(rng.integers(0, min(ncb - filler_len, 16383) + 1)),
                          filler_len=filler_len, cb_offset_half=int(rng.integers(0, 1 << 12)),
                          scale=int(rng.integers(1, 256)))


def two_blocks(rng):
    """A long block, then one of 1 to 11, 24 or 64 REs, in one section."""
    short = random_block(rng, int(rng.choice(SHORT_RES)))
    long = random_block(rng, int(rng.integers(200, model.MAX_SECTION_RES - short.re_count + 1)))
    return [long, short]


def short_section(rng):
    return [random_block(rng, int(rng.integers(1, 65)), 64, 1200)]


def cut_section(rng):
    """Zero to two complete blocks, then one block cut after its header or some of its data beats."""
    ahead = dropped_block.fit([random_block(rng, int(rng.integers(1, 2000))) for _ in range(int(rng.integers(0, 3)))])
    cut_block = random_block(rng, int(rng.integers(1, 600)))
    where = dropped_block.CUTS[int(rng.integers(0, 3))]
    return ahead, (cut_block, dropped_block.cut_beats(rng, cut_block, where), where)


def chain_section(rng):
    """One or two small blocks, whose symbol often ends in a partial link word."""
    return [random_block(rng, int(rng.integers(1, 81)), 64, 128) for _ in range(int(rng.integers(1, 3)))]


def fixed(re_count, qm_code, ncb, k0=0, filler_start=0, filler_len=0, rng=None):
    return generate.block(rng, re_count, qm_code, ncb, k0=k0, filler_start=filler_start, filler_len=filler_len)


def late_sections(rng):
    """Groups of sections whose symbols once reached the link 17 to 19 cycles after their last bank read, as (blocks, cut)
    pairs: two-block sections, an earlier symbol's final word read at once ahead of a short symbol, and a terminator and
    plan load ahead of one."""
    def b(*args, **kwargs):
        return fixed(*args, rng=rng, **kwargs)

    return [
        [([b(2153, 0, 269, 183), b(8, 0, 423, 256)], None)],
        [([b(3254, 1, 1487, 833, 23, 936), b(4, 0, 839, 0)], None)],
        [([b(3258, 1, 2144, 1014), b(7, 0, 674, 395)], None)],
        [([b(2558, 1, 174, 78), b(4, 0, 986, 353)], None)],
        [([b(2839, 2, 640, 171, 294, 54)], None), ([b(24, 0, 956, 101, 101, 44)], None)],
        [([b(284, 1, 575, 51)], (b(30, 0, 547), 2, "some")), ([b(42, 0, 287, 12)], None)],
        [([b(1768, 0, 2380, 0, 235, 425)], (b(30, 0, 547), 0, "header")), ([b(24, 3, 240, 68, 0, 29)], None)],
    ]


def build(kind, seed, sections):
    rng = np.random.default_rng(seed)
    case = dropped_block.Case()
    groups = []
    if kind == "late":
        groups = late_sections(rng)
    for _ in range(sections if kind != "late" else 0):
        if kind == "pairs":
            groups.append([(two_blocks(rng), None)])
        elif kind == "chain":
            groups.append([(chain_section(rng), None)])
        else:
            groups.append([cut_section(rng), (short_section(rng), None)])
    for group in groups:
        for blocks, cut in group:
            case.section(blocks, cut=cut)
        # an idle spell, so that each group starts on an empty partition
        if kind == "late":
            case.gap(int(rng.integers(40, 80)))
        elif kind != "chain":
            case.gap(int(rng.integers(0, 3)) * 40)
    tail = [generate.block(rng, int(rng.integers(8, 65)), int(rng.integers(0, 4)), dropped_block.TAIL_NCB,
                           k0=int(rng.integers(0, dropped_block.TAIL_NCB)), scale=int(rng.integers(1, 256)))
            for _ in range(dropped_block.TAIL_BLOCKS)]
    case.section(tail, first_flags=dropped_block.SETTLE)
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("pairs", "cuts", "chain", "late"))
    parser.add_argument("seed", type=int)
    parser.add_argument("out", type=Path, help="case folder to write")
    parser.add_argument("--sections", type=int, default=40, help="random sections, or cut and short pairs")
    args = parser.parse_args()
    case = build(args.kind, args.seed, args.sections)
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    write = dropped_block.write_lines
    write(out / "run.hex", [f"{flags:02x}{beat:032x}" for flags, beat in case.run])
    write(out / "clean.hex", [f"{flags:02x}{beat:032x}" for flags, beat in case.clean])
    write(out / "link.hex", [f"{last}{word:064x}" for last, word in case.words])
    write(out / "clean_link.hex", [f"{last}{word:064x}" for last, word in case.clean_words])
    (out / "plusargs").write_text("+stall=0\n")
    command = f"python3 tests/cases/symbol_latency_stress.py {args.kind} {args.seed} {out} --sections {args.sections}"
    write(out / "meta.txt", [f"generator=tests/cases/symbol_latency_stress.py", f"command={command}",
                             f"sections={case.sections}", f"cut_blocks={sum(case.cuts.values())}",
                             f"link_words={len(case.words)}"])


if __name__ == "__main__":
    main()
