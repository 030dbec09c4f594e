"""Writes a random short-block case for test=short_blocks from the reference model (python3 tests/cases/random_short_blocks.py SEED OUT)."""

import argparse
from pathlib import Path

import numpy as np

import generate

model = generate.model


def small_tail(rng, sections):
    # a third of the symbols carry blocks of at most five REs
    tail = []
    for _ in range(sections):
        tiny = rng.random() < 0.3
        blocks = []
        for _ in range(int(rng.integers(1, 4))):
            re_count = int(rng.integers(1, 6)) if tiny else int(rng.integers(1, 90))
            ncb = int(rng.choice([64, 128]))
            blocks.append(generate.block(rng, re_count, int(rng.integers(0, 4)), ncb, k0=int(rng.integers(0, ncb)),
                                         scale=int(rng.integers(1, 256))))
        tail.append(blocks)
    return tail


def large_tail(rng, sections):
    tail = []
    for _ in range(sections):
        blocks = []
        for _ in range(int(rng.integers(2, 4))):
            ncb = int(rng.choice([256, 512]))
            blocks.append(generate.block(rng, int(rng.integers(100, 300)), int(rng.integers(0, 4)), ncb,
                                         k0=int(rng.integers(0, ncb)), scale=int(rng.integers(1, 256))))
        tail.append(blocks)
    return tail


TAILS = {"small": small_tail, "large": large_tail}


def lane_sections(rng, kind, sections):
    # The bench runs the first SHORT_BLOCK_SECTIONS sections alone, then the rest with a small egress offset.
    head = [[generate.short(rng, 64, most=160) for _ in range(3)] for _ in range(generate.SHORT_BLOCK_SECTIONS)]
    return head + TAILS[kind](rng, sections)


def write(out, seed, kind, sections):
    out.mkdir(parents=True, exist_ok=True)
    command = f"python3 tests/cases/random_short_blocks.py {seed} {out} --kind {kind} --sections {sections}"
    meta = {"generator": "tests/cases/random_short_blocks.py", "command": command, "case": "short_blocks",
            "lanes": str(generate.LANES)}
    columns = {"sections": [], "blocks": [], "res": [], "beats": [], "egress_words": []}
    for lane in range(generate.LANES):
        sections_of_lane = lane_sections(np.random.default_rng([seed, lane]), kind, sections)
        beats = [beat for section in sections_of_lane for beat in model.section_beats(section)]
        words = [word for section in sections_of_lane for word in model.egress_words(section)]
        generate.write_lines(out / f"lane{lane}.hex", [f"{last}{beat:032x}" for last, beat in beats])
        generate.write_lines(out / f"egress{lane}.hex", [f"{last}{word:0128x}" for last, word in words])
        columns["sections"].append(len(sections_of_lane))
        columns["blocks"].append(sum(len(section) for section in sections_of_lane))
        columns["res"].append(sum(cb.re_count for section in sections_of_lane for cb in section))
        columns["beats"].append(len(beats))
        columns["egress_words"].append(len(words))
        meta[f"re_count_lane{lane}"] = ",".join(str(cb.re_count) for section in sections_of_lane for cb in section)
    for key, values in columns.items():
        meta[key] = ",".join(str(value) for value in values)
    generate.write_lines(out / "meta.txt", [f"{key}={value}" for key, value in meta.items()])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("seed", type=int)
    parser.add_argument("out", type=Path, help="case folder to write")
    parser.add_argument("--kind", choices=sorted(TAILS), default="small")
    parser.add_argument("--sections", type=int, default=40, help="sections after the short-block head")
    args = parser.parse_args()
    write(args.out, args.seed, args.kind, args.sections)


if __name__ == "__main__":
    main()
