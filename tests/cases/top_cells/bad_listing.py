#!/usr/bin/env python3
"""Copies a folder of stage listings with one fault: a cell dropped from the last listing, or one
cell renamed from where it first appears, so that no step's rule knows it."""

import argparse
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=("dropped", "renamed"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--last", required=True, help="the last stage listed")
    args = parser.parse_args()

    source = Path(args.source)
    target = Path(args.target)
    target.mkdir(parents=True, exist_ok=True)
    listings = sorted(source.glob("*.cells"))
    for path in listings:
        shutil.copy(path, target / path.name)

    last = target / f"{args.last}.cells"
    lines = last.read_text().splitlines()
    pick = next((line.split()[0] for line in lines if line.startswith("hold")), None)
    if pick is None:
        sys.exit(f"no hold buffer in {last}")
    if args.case == "dropped":
        last.write_text("".join(line + "\n" for line in lines if line.split()[0] != pick))
    else:
        for path in sorted(target.glob("*.cells")):
            text = path.read_text().splitlines()
            path.write_text("".join((line.replace(pick, "mystery1", 1) if line.split()[0] == pick else line) + "\n"
                                    for line in text))
    print(f"{args.case}: {pick} in {target}")


if __name__ == "__main__":
    main()
