#!/usr/bin/env python3
"""Copy a placed DEF with its first mirrored SRAM turned back to R0, a bad input for check_floorplan.py."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as stream:
        text = stream.read()
    flipped, count = re.subn(r"(- \S*u_macro fakeram\S+ \+ (?:PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \) )FN ;",
                             r"\1N ;", text, count=1)
    if count != 1:
        sys.exit(f"{source} has no mirrored SRAM to flip")
    with open(target, "w") as stream:
        stream.write(flipped)


if __name__ == "__main__":
    main()
