#!/usr/bin/env python3
"""Longest parallel runs between two signal nets on adjacent tracks of one layer, by region of a routed DEF."""

import argparse
import bisect
import fnmatch
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
WIRE_START = re.compile(r"^(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)\s+(.*)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
TRACKS = re.compile(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)")


def fail(message):
    sys.exit(f"FAIL  parallel runs: {message}")


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path, sizes):
    """Components of known size, track spacing by layer and axis, and the signal wires."""
    units = None
    boxes = {}
    tracks = defaultdict(set)
    wires = []
    section = None
    net = None
    pending = ""
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                continue
            match = TRACKS.match(line)
            if match:
                axis, start, count, step, layer = match.groups()
                start, count, step = int(start), int(count), int(step)
                tracks[(layer, axis)].update(start + step * index for index in range(count))
                continue
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                pending = f"{pending} {line}" if pending else line
                if not pending.endswith(";"):
                    continue
                match = COMPONENT.match(pending)
                pending = ""
                if match and match.group(2) in sizes:
                    name, cell, x, y, orient = match.groups()
                    width, height = sizes[cell]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(x), int(y)
                    boxes[unescape(name)] = (x, y, x + round(width * units), y + round(height * units))
            elif section == "nets":
                if line.startswith("- "):
                    net = unescape(line.split()[1])
                    continue
                match = WIRE_START.match(line)
                if not match:
                    continue
                if net is None:
                    fail(f"{path}:{number}: wire outside a net")
                layer, rest = match.groups()
                points = POINT.findall(rest)
                if not points:
                    fail(f"{path}:{number}: no point in wire '{line}'")
                if len(points) == 1:
                    continue
                if len(points) != 2 or points[0][0] == "*" or points[0][1] == "*":
                    fail(f"{path}:{number}: unparsed wire '{line}'")
                x1, y1 = int(points[0][0]), int(points[0][1])
                x2 = x1 if points[1][0] == "*" else int(points[1][0])
                y2 = y1 if points[1][1] == "*" else int(points[1][1])
                if x1 != x2 and y1 != y2:
                    fail(f"{path}:{number}: diagonal wire '{line}'")
                if (x1, y1) != (x2, y2):
                    wires.append((net, layer, x1, y1, x2, y2))
    if units is None:
        fail(f"{path}: no UNITS line")
    if not wires:
        fail(f"{path}: no routed signal wire")
    return units, boxes, tracks, wires


def track_gaps(tracks):
    """Largest distance between neighbouring tracks, by layer and wire direction."""
    gaps = {}
    for (layer, axis), positions in tracks.items():
        ordered = sorted(positions)
        if len(ordered) < 2:
            continue
        # X tracks carry vertical wires, whose across-coordinate is x
        direction = "V" if axis == "X" else "H"
        gaps[(layer, direction)] = max(b - a for a, b in zip(ordered, ordered[1:]))
    return gaps


def merged(intervals):
    """Intervals of one net on one track, joined where they touch."""
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def parallel_runs(wires, gaps, regions, units):
    """Coupled length by (region, layer, net pair) in um."""
    lines = defaultdict(lambda: defaultdict(list))
    for net, layer, x1, y1, x2, y2 in wires:
        if y1 == y2:
            lines[(layer, "H")][y1].append((net, min(x1, x2), max(x1, x2)))
        else:
            lines[(layer, "V")][x1].append((net, min(y1, y2), max(y1, y2)))

    runs = defaultdict(float)
    for (layer, direction), by_track in lines.items():
        gap = gaps.get((layer, direction))
        if gap is None:
            continue
        tracks = {}
        for position, pieces in by_track.items():
            per_net = defaultdict(list)
            for net, low, high in pieces:
                per_net[net].append((low, high))
            tracks[position] = sorted(
                (low, high, net) for net, spans in per_net.items() for low, high in merged(spans))
        lows = {position: [piece[0] for piece in pieces] for position, pieces in tracks.items()}
        positions = sorted(tracks)
        for index, position in enumerate(positions):
            for other in positions[index + 1:]:
                if other - position > gap:
                    break
                middle = (position + other) / 2
                neighbours = tracks[other]
                for low, high, net in tracks[position]:
                    # Nets on one track do not overlap, so the search may start just before the first that begins later.
                    first = max(0, bisect.bisect_right(lows[other], low) - 2)
                    for other_low, other_high, other_net in neighbours[first:]:
                        if other_low >= high:
                            break
                        if other_high <= low or other_net == net:
                            continue
                        start, end = max(low, other_low), min(high, other_high)
                        pair = tuple(sorted((net, other_net)))
                        for region, (rx1, ry1, rx2, ry2) in regions.items():
                            if direction == "H":
                                inside = ry1 <= middle <= ry2
                                part = min(end, rx2) - max(start, rx1)
                            else:
                                inside = rx1 <= middle <= rx2
                                part = min(end, ry2) - max(start, ry1)
                            if inside and part > 0:
                                runs[(region, layer, pair)] += part / units
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    parser.add_argument("--region", action="append", default=[],
                        help="NAME=PATTERN: the box round every instance that matches PATTERN")
    parser.add_argument("--nets", action="append", default=[], help="file of net names to look up, one a line")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    units, boxes, tracks, wires = read_def(args.def_file, sizes)
    gaps = track_gaps(tracks)

    regions = {}
    for entry in args.region:
        name, _, pattern = entry.partition("=")
        matched = [box for instance, box in boxes.items() if fnmatch.fnmatchcase(instance, pattern)]
        if not matched:
            fail(f"region {name}: no macro instance matches {pattern}")
        regions[name] = (min(b[0] for b in matched), min(b[1] for b in matched),
                         max(b[2] for b in matched), max(b[3] for b in matched))
    die = "die"
    regions[die] = (-10**9, -10**9, 10**9, 10**9)

    runs = parallel_runs(wires, gaps, regions, units)
    signal_nets = {wire[0] for wire in wires}

    lines = [f"def {args.def_file}",
             f"routed signal nets {len(signal_nets)}, wire segments {len(wires)}",
             "adjacent tracks: centre lines at most one track apart (nm): "
             + ", ".join(f"{layer}{direction} {gap * 1000 // units}" for (layer, direction), gap in sorted(gaps.items()))]
    for region, (x1, y1, x2, y2) in regions.items():
        entries = [(length, layer, pair) for (name, layer, pair), length in runs.items() if name == region]
        entries.sort(reverse=True)
        total = defaultdict(float)
        for length, layer, _ in entries:
            total[layer] += length
        lines.append("")
        if region == die:
            lines.append("region die (whole layout)")
        else:
            lines.append(f"region {region} ({x1 / units:.2f} {y1 / units:.2f}) ({x2 / units:.2f} {y2 / units:.2f}) um")
        lines.append("coupled length by layer (um): " + (", ".join(
            f"{layer} {total[layer]:.0f}" for layer in sorted(total)) or "none"))
        lines.append(f"{'um':>8}  layer  net pair")
        for length, layer, pair in entries[:args.top]:
            lines.append(f"{length:8.1f}  {layer:5}  {pair[0]}  {pair[1]}")

    for path in args.nets:
        with open(path) as handle:
            wanted = [name.strip().replace("\\", "") for name in handle if name.strip()]
        lines.append("")
        lines.append(f"nets of {path}: longest neighbour over the whole layout")
        lines.append(f"{'um':>8}  layer  net  neighbour")
        for name in wanted:
            if name not in signal_nets:
                lines.append(f"{'-':>8}  {'-':5}  {name}  (no routed wire at this level)")
                continue
            best = max(((length, layer, pair) for (region, layer, pair), length in runs.items()
                        if region == die and name in pair), default=None)
            if best is None:
                lines.append(f"{0.0:8.1f}  {'-':5}  {name}  (no neighbour on an adjacent track)")
            else:
                length, layer, pair = best
                lines.append(f"{length:8.1f}  {layer:5}  {name}  {pair[1] if pair[0] == name else pair[0]}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3]))


if __name__ == "__main__":
    main()
