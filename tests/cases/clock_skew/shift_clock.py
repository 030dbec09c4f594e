#!/usr/bin/env python3
"""Copy flat timing sessions with every register of one clock moved by the same delay, for the skew check's bad input."""

import argparse
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", required=True)
    parser.add_argument("--delay", type=float, required=True, help="ps, negative for earlier")
    parser.add_argument("--out", required=True)
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()

    for session in map(Path, args.sessions):
        target = Path(args.out) / session.name
        target.mkdir(parents=True, exist_ok=True)
        shutil.copy(session / "session.txt", target / "session.txt")
        rows = [line.split("\t") for line in (session / "clock_pins.tsv").read_text().splitlines()]
        moved = 0
        for parts in rows:
            if parts[2] == args.clock and parts[5] == "register":
                parts[3] = f"{float(parts[3]) + args.delay:.6f}"
                parts[4] = f"{float(parts[4]) + args.delay:.6f}"
                moved += 1
        if not moved:
            sys.exit(f"shift_clock.py: no register on {args.clock} in {session}")
        (target / "clock_pins.tsv").write_text("\n".join("\t".join(parts) for parts in rows) + "\n")
        print(f"shift_clock.py: {moved} {args.clock} registers moved by {args.delay:g} ps in {target}")


if __name__ == "__main__":
    main()
