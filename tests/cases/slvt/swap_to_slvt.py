#!/usr/bin/env python3
"""Copy a DEF with a share of its logic cells swapped to their SLVT masters, for the SLVT check's bad input."""

import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^(\s*- \S+ )(\S+)_ASAP7_75t_(R|L)(\s.*)$")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: swap_to_slvt.py DEF SHARE OUTPUT")
    source, share, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    lines = Path(source).read_text().split("\n")
    seen = 0
    swapped = 0
    for index, line in enumerate(lines):
        match = COMPONENT.match(line)
        if not match or PHYSICAL.match(match.group(2)):
            continue
        seen += 1
        if int(seen * share) > int((seen - 1) * share):
            lines[index] = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"
            swapped += 1
    if not swapped:
        sys.exit(f"swap_to_slvt.py: no RVT or LVT cell in {source}")
    Path(output).write_text("\n".join(lines))
    print(f"swap_to_slvt.py: {swapped} of {seen} RVT and LVT cells made SLVT in {output}")


if __name__ == "__main__":
    main()
