"""Writes tests/cases/cut_sections, the top bench's case of sections cut inside a code block, from the reference model (python3 tests/cases/cut_sections.py)."""

import numpy as np

import dropped_block
import generate

model = generate.model

NAME = "cut_sections"
SEED = 17

# A section after a cut is three blocks that load far slower than they drain, so the lane's pace shows at ingress.
PACE_NCB = 2048


def pace_section(rng):
    return [generate.block(rng, int(rng.integers(8, 65)), int(rng.integers(0, 4)), PACE_NCB,
                           k0=int(rng.integers(0, PACE_NCB)), scale=int(rng.integers(1, 256)))
            for _ in range(3)]


def plain_section(rng):
    return dropped_block.fit([dropped_block.random_block(rng, "small") for _ in range(int(rng.integers(1, 5)))])


def lane_plan(lane):
    """Kinds of the lane's sections: plain, pace, or a cut after 0, 1 or 2 complete blocks."""
    plan = ["plain", "pace"] if lane % 2 == 0 else ["cut0", "pace"]
    pattern = ("plain", "cut0", "pace", "plain", "cut1", "pace", "cut0", "cut2", "pace", "plain", "cut0", "cut0",
               "pace", "plain", "cut1", "pace")
    plan += list(pattern[lane:] + pattern[:lane])
    while plan[-1] != "pace":
        plan.append("pace")
    # the bench times the section after each run of cuts
    for n, kind in enumerate(plan[:-1]):
        assert not kind.startswith("cut") or plan[n + 1].startswith("cut") or plan[n + 1] == "pace", plan
    return plan


def lane_sections(lane):
    rng = np.random.default_rng([SEED, lane])
    sections = []
    for n, kind in enumerate(lane_plan(lane)):
        if kind.startswith("cut"):
            ahead = dropped_block.fit([dropped_block.random_block(rng, "small") for _ in range(int(kind[3]))])
            if ahead and (lane + n) % 2 == 0:
                # REs that fill whole egress words, so the symbol's zero word takes an egress word of its own
                ahead = dropped_block.align(ahead, 2 * model.LINK_RES)
            cut_block = dropped_block.random_block(rng, ("small", "medium")[n % 2])
            where = dropped_block.CUTS[(lane + n) % 3]
            sections.append((ahead, (cut_block, dropped_block.cut_beats(rng, cut_block, where))))
        elif kind == "pace":
            sections.append((pace_section(rng), None))
        else:
            sections.append((plain_section(rng), None))
    return sections


def main():
    folder = generate.HERE / NAME
    folder.mkdir(exist_ok=True)
    meta = {"generator": "tests/cases/cut_sections.py", "command": "python3 tests/cases/cut_sections.py",
            "seed": f"[{SEED}, lane]", "case": NAME, "lanes": str(generate.LANES)}
    columns = {"sections": [], "cut_sections": [], "zero_word_symbols": [], "cut_on_word_boundary": [], "beats": [],
               "egress_words": []}
    for lane in range(generate.LANES):
        beats, lines, cuts, alone, boundary = [], [], 0, 0, 0
        for blocks, cut in lane_sections(lane):
            section = model.section_beats(blocks, cut=cut)
            kept, dropped = model.section_blocks(section)
            assert dropped == (cut is not None)
            beats.extend(section)
            lines.extend(f"{last}{word:0128x}" for last, word in model.egress_words(kept, dropped))
            cuts += dropped
            alone += dropped and not kept
            boundary += dropped and bool(kept) and sum(cb.re_count for cb in kept) % model.LINK_RES == 0
        generate.write_lines(folder / f"lane{lane}.hex", [f"{last}{beat:032x}" for last, beat in beats])
        generate.write_lines(folder / f"egress{lane}.hex", lines)
        columns["sections"].append(len(lane_plan(lane)))
        columns["cut_sections"].append(cuts)
        columns["zero_word_symbols"].append(alone)
        columns["cut_on_word_boundary"].append(boundary)
        columns["beats"].append(len(beats))
        columns["egress_words"].append(len(lines))
    for key, values in columns.items():
        meta[key] = ",".join(str(value) for value in values)
    generate.write_lines(folder / "meta.txt", [f"{key}={value}" for key, value in meta.items()])


if __name__ == "__main__":
    main()
