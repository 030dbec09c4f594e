#!/usr/bin/env python3
"""Copy a placed DEF with its die one row taller, a bad input for check_floorplan.py."""

import re
import sys

ROW_HEIGHT = 270


def main():
    source, target = sys.argv[1:3]
    with open(source) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        sys.exit(f"{source} has no two-point DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    taller = y1 + ROW_HEIGHT * units // 1000
    stretched = text[:match.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1} {taller} ) ;" + text[match.end():]
    with open(target, "w") as stream:
        stream.write(stretched)


if __name__ == "__main__":
    main()
