#!/usr/bin/env python3
"""Copy flat timing sessions with one register of a clock made later than all others, for the skew check's bad input."""

import argparse
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", required=True)
    parser.add_argument("--delay", type=float, required=True, help="ps after the clock's latest register")
    parser.add_argument("--out", required=True)
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()

    for session in map(Path, args.sessions):
        target = Path(args.out) / session.name
        target.mkdir(parents=True, exist_ok=True)
        shutil.copy(session / "session.txt", target / "session.txt")
        rows = [line.split("\t") for line in (session / "clock_pins.tsv").read_text().splitlines()]
        members = [parts for parts in rows if parts[2] == args.clock and parts[5] == "register"]
        moved = None
        if members:
            latest = max(float(parts[3]) for parts in members)
            victim = members[0]
            shift = latest + args.delay - float(victim[3])
            victim[3] = f"{float(victim[3]) + shift:.6f}"
            victim[4] = f"{float(victim[4]) + shift:.6f}"
            moved = victim[0]
        rows = ["\t".join(parts) for parts in rows]
        if moved is None:
            sys.exit(f"late_register.py: no register on {args.clock} in {session}")
        (target / "clock_pins.tsv").write_text("\n".join(rows) + "\n")
        print(f"late_register.py: {moved} {args.delay:g} ps after the latest {args.clock} register in {target}")


if __name__ == "__main__":
    main()
