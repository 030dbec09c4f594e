"""Generates the case folders of tests/cases (ingress beats, expected egress words, meta.txt) from the reference model."""

import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import dlenc_model as model  # noqa: E402

LANES = 4
FULL_NCB = 25344
ALIGNED_NCB = 24576


def block(rng, re_count, qm_code, ncb, k0=0, filler_start=0, filler_len=0,
          c_init=None, cb_offset_half=0, scale=128):
    # Filler positions get random bits too, because the link carries them and the design must ignore them.
    bits = rng.integers(0, 2, ncb, dtype=np.uint8)
    if c_init is None:
        c_init = int(rng.integers(0, 1 << 31))
    return model.CodeBlock(re_count, qm_code, ncb, k0, filler_start, filler_len,
                           c_init, cb_offset_half, scale, bits)


def codeword(blocks):
    """Give consecutive blocks of one codeword their offsets, as halves of the E before them."""
    offset = 0
    for cb in blocks:
        cb.cb_offset_half = offset // 2
        offset += cb.e
    return blocks


# cases, each a list of sections per lane

def workload(rng, lane):
    return [[block(rng, 3272, 3, FULL_NCB)] for _ in range(16)]


def slowrate(rng, lane):
    return [[block(rng, 1600, 3, FULL_NCB)] for _ in range(4)]


def aligned(rng, lane):
    # 3200 bits a row is 25 beats, so all eight rows start on a beat and run in lockstep, and
    # E/Qm = 3200 is above the input link's bound of (24576 + 128) / 8 = 3088.
    # Lane 0 cycles through every Qm, so the just-in-time row is each of rows 1, 3, 5 and 7 at full rate.
    def qm_code(n):
        return (3, 0, 1, 2)[n % 4] if lane == 0 else 3

    return [[block(rng, 3200, qm_code(n), ALIGNED_NCB)] for n in range(8)]


def mixed(rng, lane):
    def rotated(qm_code):
        return (qm_code + lane) % 4

    # two blocks of 1638 REs fill one symbol
    full_symbol = [
        block(rng, 1638, rotated(0), 4000, k0=1500 + 50 * lane),
        block(rng, 1638, rotated(1), 2500, k0=700, filler_start=1000, filler_len=96, scale=200),
    ]

    # small buffers with repetition, k0 inside a filler run, a one-beat buffer
    small = [
        block(rng, 100, 2, 200),
        block(rng, 37, 3, 200, k0=150, filler_start=120, filler_len=40),
        block(rng, 5, 0, 64, k0=63, scale=90),
        block(rng, 13, rotated(2), 300, k0=299, filler_start=100, filler_len=17),
    ]

    # one codeword over two sections, then a block of a new codeword
    c_init = int(rng.integers(0, 1 << 31))
    split = codeword([
        block(rng, 500, 1, 1500, k0=300, filler_start=900, filler_len=64, c_init=c_init),
        block(rng, 501, 1, 1500, k0=1200, filler_start=900, filler_len=64, c_init=c_init),
        block(rng, 777, 1, 2000, k0=1900, filler_start=40, filler_len=300, c_init=c_init),
    ])
    codeword_first = split[:2]
    codeword_rest = [split[2], block(rng, 250, rotated(3), 700, k0=10)]

    saturating = [
        block(rng, 400, 3, 1000, k0=950, filler_start=500, filler_len=50, scale=255),
        block(rng, 333, 2, 900, k0=450, scale=255),
    ]

    # filler up to Ncb with k0 inside it, so the walk starts at position 0, and a wrap of row 0 at word 131,
    # whose index needs bit 7 of the row's last-word register
    edges = [
        block(rng, 1000, rotated(1), 3001, k0=2900, filler_start=2801, filler_len=200, scale=1),
        block(rng, 211, rotated(2), 129, k0=128, scale=255),
        block(rng, 150, rotated(0), 4200, k0=4100),
    ]
    return [full_symbol, small, codeword_first, codeword_rest, saturating, edges]


def short(rng, ncb, qm_code=None, most=24):
    """A block of at most `most` REs with random k0, filler, scale and codeword offset."""
    if qm_code is None:
        qm_code = int(rng.integers(0, 4))
    filler_len = int(rng.integers(1, ncb - 31)) if rng.random() < 0.3 else 0
    return block(rng, int(rng.integers(1, most + 1)), qm_code, ncb,
                 k0=int(rng.integers(0, ncb)),
                 filler_start=int(rng.integers(0, ncb - filler_len + 1)), filler_len=filler_len,
                 cb_offset_half=int(rng.integers(0, 1 << 12)), scale=int(rng.integers(1, 256)))


SHORT_BLOCK_SECTIONS = 12


def short_blocks(rng, lane):
    # One-beat blocks load in 8 core cycles, so with up to 160 REs the set-up of block n+1 often ends before block n
    # is released. Every third section has 128-bit rows from k0 = 0, whose words all sit in one bank, so the rows
    # collide in lockstep at every block end.
    sections = []
    for n in range(SHORT_BLOCK_SECTIONS):
        if n % 3 == 2:
            sections.append([block(rng, 128, 3, 1024) for _ in range(3 + n % 4)])
        else:
            sections.append([short(rng, 64, most=160) for _ in range(int(rng.integers(3, 9)))])

    # One-block symbols of 8k + 1 REs at full rate. Each takes 2k + 1 selector cycles but k + 1 mapper words
    # (2k + 2 cycles), so the packer gains half a word per symbol and must hold the selector with room.
    for _ in range(40):
        re_count = 8 * int(rng.integers(10, 17)) + 1
        ncb = int(rng.choice([64, 128]))
        sections.append([block(rng, re_count, int(rng.integers(0, 4)), ncb, k0=int(rng.integers(0, ncb)),
                               scale=int(rng.integers(1, 256)))])
    return sections


def ring_full(rng, lane):
    # Two full-size sections fill the ring while egress is held. The Qm 8 blocks of a few REs behind them let a
    # row's queue hold more than one block while grid_ready goes low and high again.
    def full():
        return [block(rng, 3272, 3, FULL_NCB)]

    def tiny():
        return [short(rng, int(rng.choice([64, 128, 200, 256])), 3, 10) for _ in range(24)]

    return [full(), full()] + [tiny() for _ in range(6)] + [full()] + [tiny() for _ in range(3)]


def status_reset(rng, lane):
    # At EGRESS_OFFSET 1 the reader catches up with the ring writer early in each of these sections and waits there.
    return [[block(rng, 3000, 3, FULL_NCB, k0=5)] for _ in range(3)]


def reset_beat(rng, lane):
    # Section A has 6 beats, fewer than the ingress FIFO's 8 entries, so ing_ready is still 1 when its last beat
    # is offered. B and C differ in Qm and size, so a port that gives C in B's place fails on the first word.
    def sections():
        return [[block(rng, 40, 0, 640, k0=17)],
                [block(rng, 300, 1, 1200, k0=100, filler_start=500, filler_len=60)],
                [block(rng, 200, 2, 900, k0=50, scale=200)]]

    return sections() + sections()


OWED_STEADY_SECTIONS = 18


def owed_reads(rng, lane):
    # A steady run of workload sections, then three sections of 24 short blocks that the bench sends one at a time,
    # each after the one before has left egress. The bench replays the steady sections after them. Each short section
    # is written long before its reader starts, which then reads two words a cycle into a full egress FIFO.
    steady = [[block(rng, 3272, 3, FULL_NCB)] for _ in range(OWED_STEADY_SECTIONS)]
    short_sections = [[block(rng, 132, 3, 768) for _ in range(24)] for _ in range(3)]
    return steady + short_sections


def owed_reads_short_run(rng, lane):
    # Back-to-back sections of 22 short blocks at full rate, each written before its reader starts, then one-block
    # sections at the full-rate condition's least E/Qm for a full-size buffer at Qm 8.
    short_sections = [[block(rng, 144, 3, 768) for _ in range(22)] for _ in range(20)]
    steady = [[block(rng, 3216, 3, FULL_NCB)] for _ in range(OWED_STEADY_SECTIONS)]
    return short_sections + steady


OWED_STALLED_SHORT_SECTIONS = 5


def owed_reads_stalled(rng, lane):
    # A steady run that the bench sends behind framers stalling at random, then five sections of 24 short blocks that
    # it sends one at a time behind framers always ready. The bench replays the steady sections after them.
    steady = [[block(rng, 3272, 3, FULL_NCB)] for _ in range(OWED_STEADY_SECTIONS)]
    short_sections = [[block(rng, 132, 3, 768) for _ in range(24)] for _ in range(OWED_STALLED_SHORT_SECTIONS)]
    return steady + short_sections


CASES = {"workload": (workload, 11), "mixed": (mixed, 12), "slowrate": (slowrate, 13), "aligned": (aligned, 14),
         "short_blocks": (short_blocks, 15), "ring_full": (ring_full, 16), "status_reset": (status_reset, 17),
         "reset_beat": (reset_beat, 18), "owed_reads": (owed_reads, 19), "owed_reads_short_run": (owed_reads_short_run, 20),
         "owed_reads_stalled": (owed_reads_stalled, 21)}


# files

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(name, build, seed):
    folder = HERE / name
    folder.mkdir(exist_ok=True)
    lanes = [build(np.random.default_rng([seed, lane]), lane) for lane in range(LANES)]

    meta = {"generator": "tests/cases/generate.py", "case": name, "lanes": str(LANES)}
    per_lane = {"sections": [], "blocks": [], "res": [], "beats": [], "egress_words": []}
    details = {}
    for lane, sections in enumerate(lanes):
        beats = [beat for section in sections for beat in model.section_beats(section)]
        words = [word for section in sections for word in model.egress_words(section)]
        write_lines(folder / f"lane{lane}.hex", [f"{last}{beat:032x}" for last, beat in beats])
        write_lines(folder / f"egress{lane}.hex", [f"{last}{word:0128x}" for last, word in words])

        section_res = [sum(cb.re_count for cb in section) for section in sections]
        per_lane["sections"].append(len(sections))
        per_lane["blocks"].append(sum(len(section) for section in sections))
        per_lane["res"].append(sum(section_res))
        per_lane["beats"].append(len(beats))
        per_lane["egress_words"].append(len(words))
        details[f"section_res_lane{lane}"] = section_res
        details[f"re_count_lane{lane}"] = [cb.re_count for section in sections for cb in section]

    for key, values in {**per_lane, **details}.items():
        meta[key] = ",".join(str(value) for value in values)
    write_lines(folder / "meta.txt", [f"{key}={value}" for key, value in meta.items()])
    return lanes


def check_mixed_coverage(lanes):
    """Stop if the mixed case lost a feature it exists to cover."""
    for sections in lanes:
        blocks = [cb for section in sections for cb in section]
        assert {cb.qm for cb in blocks} == {2, 4, 6, 8}
        assert any(cb.filler_len > 0 and cb.filler_start > 0 for cb in blocks)
        assert any(cb.k0 > 0 and cb.k0 + cb.e > cb.ncb for cb in blocks)
        assert any(cb.e > cb.ncb - cb.filler_len for cb in blocks)
        assert any(cb.re_count % 8 for cb in blocks)
        assert any(cb.cb_offset_half > 0 for cb in sections[3])
        res = np.concatenate([model.section_res(section) for section in sections])
        halves = np.concatenate([res & 0xFFFF, res >> 16]).astype(np.uint16).view(np.int16)
        assert np.any(halves == 32767) and np.any(halves == -32768)


def main():
    for name, (build, seed) in CASES.items():
        lanes = write_case(name, build, seed)
        if name == "mixed":
            check_mixed_coverage(lanes)


if __name__ == "__main__":
    main()
