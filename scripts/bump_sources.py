#!/usr/bin/env python3
"""Print the top's bump feed points as power.sources, from the M9 straps of its DEF."""

import argparse
import re
import sys


def straps(def_file, layer):
    """{net: [(x, y_low, y_high)]} of the vertical stripes on a layer, in um."""
    with open(def_file) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    found = {}
    for item in re.split(r";\s*\n", section):
        name = re.match(r"\s*-\s+(\S+)", item)
        if not name:
            continue
        for x1, y1, x2, y2 in re.findall(
                rf"(?:ROUTED|NEW) {layer} \d+ \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 == x2:
                low, high = sorted((int(y1), int(y2)))
                found.setdefault(name.group(1), []).append((int(x1) / units, low / units, high / units))
    return found, die


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=43.2, help="bump pitch of one net, um")
    parser.add_argument("--pad", type=float, default=12.0, help="span of the feed points under a pad, um")
    args = parser.parse_args()

    found, die = straps(args.def_file, args.layer)
    if not found.get("VDD") or not found.get("VSS"):
        print(f"no {args.layer} straps of VDD and VSS in {args.def_file}", file=sys.stderr)
        return 1
    # Bumps stand on a grid of half the pitch, VDD and VSS alternating like a
    # checkerboard, so each net has one every pitch along x and along y. A
    # bump lands on its net's nearest M9 strap and feeds it at three points
    # under its pad.
    half = args.pitch / 2
    lines = []
    for net, phase in (("VDD", 0), ("VSS", 1)):
        bumps = []
        columns = int((die[2] - die[0]) // half)
        rows = int((die[3] - die[1]) // half)
        for column in range(columns):
            for row in range(rows):
                if (column + row) % 2 != phase:
                    continue
                x = die[0] + half * (column + 0.5)
                y = die[1] + half * (row + 0.5)
                strap = min(found[net], key=lambda s: abs(s[0] - x))
                if abs(strap[0] - x) > half / 2:
                    continue
                points = [f'["{args.layer}", {strap[0]:.3f}, {y + offset:.3f}]'
                          for offset in (-args.pad / 2, 0.0, args.pad / 2) if strap[1] <= y + offset <= strap[2]]
                if points:
                    bumps.append("    " + ", ".join(points) + ",")
        lines.append(f"sources.{net} = [\n" + "\n".join(bumps) + "\n]")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
