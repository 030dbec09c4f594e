#!/usr/bin/env python3
"""Print a level's signal pins by edge, bus, layer and position, from its DEF."""

import argparse
import collections
import re
import sys


def read_pins(def_file):
    """Die size in um and [(bus, index, layer, edge, position along the edge)]."""
    with open(def_file) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    if not units or not die:
        raise ValueError(f"no units or die area in {def_file}")
    units = int(units.group(1))
    x_low, y_low, x_high, y_high = (int(value) for value in die.groups())
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"no PINS section in {def_file}")
    pins = []
    for item in re.split(r";\s*\n", section.group(1)):
        name = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", item)
        if not name or "+ SPECIAL" in item:
            continue
        layer = re.search(r"LAYER (\w+)", item)
        placed = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", item)
        if not layer or not placed:
            raise ValueError(f"pin {name.group(1)} has no layer or location in {def_file}")
        x, y = int(placed.group(1)), int(placed.group(2))
        gaps = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
        edge = min(gaps, key=gaps.get)
        along = (y - y_low if edge in ("west", "east") else x - x_low) / units
        bus = re.match(r"(.*?)(?:\[(\d+)\])?$", name.group(1))
        index = int(bus.group(2)) if bus.group(2) else None
        pins.append((bus.group(1), index, layer.group(1), edge, along))
    return ((x_high - x_low) / units, (y_high - y_low) / units), pins


def index_ranges(indices):
    """'8-15, 24-31' from a list of bit indices."""
    indices = sorted(indices)
    ranges = []
    for index in indices:
        if ranges and index == ranges[-1][1] + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ", ".join(str(low) if low == high else f"{low}-{high}" for low, high in ranges)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    args = parser.parse_args()

    try:
        (width, height), pins = read_pins(args.def_file)
    except (OSError, ValueError) as error:
        print(f"pin_map: {error}", file=sys.stderr)
        return 1
    print(f"die {width:.3f} x {height:.3f} um, {len(pins)} signal pins")
    groups = collections.defaultdict(list)
    for bus, index, layer, edge, along in pins:
        groups[(edge, bus)].append((index, layer, along))
    edge_order = ["west", "north", "east", "south"]
    counts = collections.Counter(pin[3] for pin in pins)
    print("  ".join(f"{edge} {counts[edge]}" for edge in edge_order))
    print(f"{'edge':6} {'bus':14} {'pins':>5}  {'bits':18} {'layers':8} {'from um':>9} {'to um':>9}")
    for edge, bus in sorted(groups, key=lambda key: (edge_order.index(key[0]), key[1])):
        members = groups[(edge, bus)]
        indices = [index for index, _, _ in members if index is not None]
        bits = index_ranges(indices) if indices else "-"
        layers = ",".join(sorted({layer for _, layer, _ in members}))
        low = min(along for _, _, along in members)
        high = max(along for _, _, along in members)
        print(f"{edge:6} {bus:14} {len(members):5d}  {bits:18} {layers:8} {low:9.3f} {high:9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
