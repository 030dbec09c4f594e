#!/usr/bin/env python3
"""The worst IR-drop point of each rail, the cells and power around it, and the worst point elsewhere."""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAP|PHY_)")
RAILS = (("VDD", 1), ("VSS", 0))


def fail(message):
    sys.exit(f"FAIL  IR hotspot: {message}")


def drops(path, supply, power):
    """(drop in V, instance, x, y) of every pin in the solver's voltage file"""
    if not path.exists():
        fail(f"{path} missing")
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = supply - voltage if power else voltage
            rows.append((drop, row["Instance"], float(row["X location"]), float(row["Y location"])))
    if not rows:
        fail(f"{path} has no point")
    return rows


def placements(def_file):
    cells = []
    pending = ""
    inside = False
    units = None
    with open(def_file) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line:
                pending = f"{pending} {line}" if pending else line
                if pending.endswith(";"):
                    match = COMPONENT.match(pending)
                    pending = ""
                    if match:
                        name, cell, x, y = match.groups()
                        cells.append((name.replace("\\", ""), cell, int(x) / units, int(y) / units))
    if not cells:
        fail(f"{def_file}: no placed component")
    return cells


def instance_power(path):
    power = {}
    complete = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["instance"] and len(words) >= 6:
                power[words[1].replace("\\", "")] = float(words[5])
            elif words == ["complete"]:
                complete = True
    if not complete:
        fail(f"{path} is not a complete power listing")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", type=Path, help="folder with RAIL.voltage.csv")
    parser.add_argument("--at", nargs=2, type=float, metavar=("X", "Y"),
                        help="list the cells round this point (um) instead, for a layout without IR files")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True, help="instance power listing of the same layout")
    parser.add_argument("--origins", required=True, help="instance, master and origin of each own cell")
    parser.add_argument("--window", type=float, default=5.0, help="half size of the box round the worst point, um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = placements(args.def_file)
    power = instance_power(args.power)
    origin = {}
    with open(args.origins) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3:
                origin[words[0].replace("\\", "")] = words[2]

    if (args.ir is None) == (args.at is None):
        fail("give either --ir or --at")
    half = args.window
    lines = []
    for rail, is_power in RAILS:
        if args.at:
            if rail != RAILS[0][0]:
                break
            x, y = args.at
            box = (x - half, y - half, x + half, y + half)
            lines.append(f"cells round ({x:.3f}, {y:.3f}) um")
        else:
            rows = drops(args.ir / f"{rail}.voltage.csv", args.supply, is_power)
            worst = max(rows)
            _, instance, x, y = worst
            box = (x - half, y - half, x + half, y + half)
            elsewhere = max(row for row in rows if not (box[0] <= row[2] <= box[2] and box[1] <= row[3] <= box[3]))
            lines.append(f"{rail}: worst {worst[0] * 1e3:.2f} mV ({worst[0] / args.supply:.3%}) at {instance} "
                         f"({x:.3f}, {y:.3f}) um; outside the {2 * half:.0f} um box round it "
                         f"{elsewhere[0] * 1e3:.2f} mV ({elsewhere[0] / args.supply:.3%}) at {elsewhere[1]} "
                         f"({elsewhere[2]:.3f}, {elsewhere[3]:.3f})")

        # own cells only: a macro's power is spread over its whole outline
        near = [cell for cell in cells if box[0] <= cell[2] < box[2] and box[1] <= cell[3] < box[3]
                and not PHYSICAL.match(cell[0]) and cell[0] in origin]
        total = sum(power.get(cell[0], 0.0) for cell in near)
        lines.append(f"  box ({box[0]:.2f}, {box[1]:.2f}) ({box[2]:.2f}, {box[3]:.2f}): {len(near)} own cells, "
                     f"{total * 1e3:.3f} mW")
        groups = collections.defaultdict(lambda: [0, 0.0])
        for cell in near:
            group = groups[origin.get(cell[0], "not an own cell")]
            group[0] += 1
            group[1] += power.get(cell[0], 0.0)
        for name, (count, watts) in sorted(groups.items(), key=lambda item: -item[1][1]):
            lines.append(f"    {name:24} {count:5} cells {watts * 1e3:8.3f} mW")
        for cell in sorted(near, key=lambda cell: -power.get(cell[0], 0.0))[:8]:
            lines.append(f"    {cell[0]:28} {cell[1]:24} ({cell[2]:.3f}, {cell[3]:.3f}) "
                         f"{power.get(cell[0], 0.0) * 1e6:.2f} uW {origin.get(cell[0], '-')}")

    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
