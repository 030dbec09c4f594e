#!/usr/bin/env python3
"""Heat map of the global route's track use per gcell, from its route segments, as a PNG.

Each gcell's wires on the horizontal layers are set against the horizontal tracks that its
unblocked layers offer, less the route's capacity adjustment, and likewise for the vertical ones;
the larger share colours the gcell. Macro obstructions close their layers over the macro; supply
straps are not counted, so the shares here are somewhat lower than the router's own. The gcells
that the congestion report names as overflowed are drawn white.
"""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

import numpy

from layout_cells import LayoutError, read_lefs


def read_layers(path):
    """{layer: (direction, pitch um)} of the routing layers of a technology LEF"""
    layers = {}
    layer = None
    kind = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if line.startswith("LAYER ") and layer is None:
            layer, kind, direction, pitch = words[1], None, None, None
        elif layer and words[:1] == ["TYPE"]:
            kind = words[1]
        elif layer and words[:1] == ["DIRECTION"]:
            direction = words[1]
        elif layer and words[:1] == ["PITCH"] and pitch is None:
            pitch = [float(word) for word in words[1:3]]
        elif layer and words == ["END", layer]:
            if kind == "ROUTING" and direction and pitch:
                step = pitch[1] if direction == "HORIZONTAL" and len(pitch) > 1 else pitch[0]
                layers[layer] = (direction, step)
            layer = None
    if not layers:
        raise LayoutError(f"{path} has no routing layer with a direction and pitch")
    return layers


def read_obstructions(paths):
    """{macro: set of layers that its OBS closes}"""
    closed = defaultdict(set)
    for path in paths:
        macro = None
        in_obs = False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif words == ["OBS"] and macro:
                in_obs = True
            elif in_obs and words[:1] == ["LAYER"]:
                closed[macro].add(words[1])
            elif in_obs and words == ["END"]:
                in_obs = False
    return closed


def read_placement(path):
    """die box and [(master, x0, y0, x1, y1)] of the placed macros, in dbu, with the DEF's units"""
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    if not die:
        raise LayoutError(f"{path}: no rectangular DIEAREA")
    placed = re.findall(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.MULTILINE)
    return units, tuple(int(value) for value in die.groups()), placed


def overflow_boxes(path):
    """[(x0, y0, x1, y1) um] of the gcells that the congestion report names"""
    boxes = []
    for match in re.finditer(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\) - \(\s*([\d.]+),\s*([\d.]+)\)",
                             Path(path).read_text()):
        boxes.append(tuple(float(value) for value in match.groups()))
    return boxes


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def colour(share):
    """dark blue through green and yellow to red at full use; magenta above it"""
    stops = numpy.array([0.0, 0.25, 0.5, 0.75, 1.0])
    colours = numpy.array([[10, 10, 60], [20, 60, 200], [30, 170, 60], [230, 210, 30], [220, 30, 20]])
    rgb = numpy.stack([numpy.interp(numpy.minimum(share, 1.0), stops, colours[:, channel]) for channel in range(3)],
                      axis=-1)
    rgb[share > 1.0] = [230, 0, 230]
    return rgb.astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--segments", required=True, help="write_global_route_segments file")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the macros placed")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEFs of the macros")
    parser.add_argument("--report", required=True, help="the global route's congestion report")
    parser.add_argument("--layers", required=True, help="signal layers, e.g. M2-M7")
    parser.add_argument("--adjustment", type=float, required=True, help="capacity reduction of the signal layers")
    parser.add_argument("--pixels", type=int, default=2, help="pixels per gcell")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        layers = read_layers(args.tech_lef)
        low, high = (int(value) for value in re.match(r"^M(\d+)-M(\d+)$", args.layers).groups())
        signal = [f"M{index}" for index in range(low, high + 1)]
        for layer in signal:
            if layer not in layers:
                raise LayoutError(f"{layer} is no routing layer of {args.tech_lef}")
        macros, _ = read_lefs(args.lef)
        closed = read_obstructions(args.lef)
        units, die, placed = read_placement(args.def_file)

        wires = []
        centres_x = set()
        centres_y = set()
        text = Path(args.segments).read_text()
        for match in re.finditer(r"^(-?\d+) (-?\d+) (M\d+) (-?\d+) (-?\d+) (M\d+)$", text, re.MULTILINE):
            x0, y0, layer0, x1, y1, layer1 = match.groups()
            centres_x.update((int(x0), int(x1)))
            centres_y.update((int(y0), int(y1)))
            if layer0 == layer1 and (x0 != x1 or y0 != y1):
                wires.append((int(x0), int(y0), int(x1), int(y1), layer0))
        if not wires:
            raise LayoutError(f"{args.segments} holds no wire segment")
    except (LayoutError, OSError, ValueError, AttributeError) as problem:
        print(f"FAIL congestion map could not be drawn: {problem}")
        return 1

    # gcell grid from the segment ends, which sit on gcell centres
    xs = sorted(centres_x)
    step = min(b - a for a, b in zip(xs, xs[1:]) if b > a)
    origin_x = xs[0] - step // 2
    origin_y = min(centres_y) - step // 2
    columns = (die[2] - origin_x) // step + 1
    rows = (die[3] - origin_y) // step + 1

    usage = {"HORIZONTAL": numpy.zeros((rows, columns)), "VERTICAL": numpy.zeros((rows, columns))}
    per_layer = defaultdict(float)
    for x0, y0, x1, y1, layer in wires:
        if layer not in signal:
            continue
        c0, c1 = sorted(((x0 - origin_x) // step, (x1 - origin_x) // step))
        r0, r1 = sorted(((y0 - origin_y) // step, (y1 - origin_y) // step))
        direction = "HORIZONTAL" if y0 == y1 else "VERTICAL"
        # a wire uses the edges between the gcells it joins, so its end gcells count half
        usage[direction][r0:r1 + 1, c0:c1 + 1] += 1
        usage[direction][r0, c0] -= 0.5
        usage[direction][r1, c1] -= 0.5
        per_layer[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units

    # tracks per gcell, with the macros' closed layers taken out
    gcell = step / units
    capacity = {direction: numpy.zeros((rows, columns)) for direction in usage}
    open_layers = {layer: numpy.ones((rows, columns), dtype=bool) for layer in signal}
    outlines = []
    for name, master, x, y, orientation in placed:
        if master not in macros or not macros[master][2].startswith("BLOCK"):
            continue
        width, height = macros[master][0] * units, macros[master][1] * units
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x), int(y), int(int(x) + width), int(int(y) + height))
        outlines.append(box)
        c0, c1 = (box[0] - origin_x) // step, (box[2] - origin_x) // step
        r0, r1 = (box[1] - origin_y) // step, (box[3] - origin_y) // step
        for layer in closed.get(master, ()):
            if layer in open_layers:
                open_layers[layer][r0:r1 + 1, c0:c1 + 1] = False
    for layer in signal:
        direction, pitch = layers[layer]
        capacity[direction] += open_layers[layer] * (gcell / pitch) * (1.0 - args.adjustment)
    shares = []
    for direction in usage:
        share = numpy.where(capacity[direction] > 0, usage[direction] / numpy.maximum(capacity[direction], 1e-9),
                            numpy.where(usage[direction] > 0, 2.0, 0.0))
        shares.append(share)
    share = numpy.maximum(*shares)

    image = colour(share)
    for box in outlines:
        c0, c1 = (box[0] - origin_x) // step, min(columns - 1, (box[2] - origin_x) // step)
        r0, r1 = (box[1] - origin_y) // step, min(rows - 1, (box[3] - origin_y) // step)
        for r in (r0, r1):
            image[r, c0:c1 + 1] = [160, 160, 160]
        for c in (c0, c1):
            image[r0:r1 + 1, c] = [160, 160, 160]
    try:
        boxes = overflow_boxes(args.report)
    except OSError as problem:
        print(f"FAIL congestion map could not be drawn: {problem}")
        return 1
    for x0, y0, x1, y1 in boxes:
        c = int((x0 * units + x1 * units) / 2 - origin_x) // step
        r = int((y0 * units + y1 * units) / 2 - origin_y) // step
        if 0 <= r < rows and 0 <= c < columns:
            image[r, c] = [255, 255, 255]
    image = numpy.flipud(image).repeat(args.pixels, axis=0).repeat(args.pixels, axis=1)
    write_png(args.output, image)

    inside = (numpy.arange(rows)[:, None] * step + origin_y < die[3]) & \
        (numpy.arange(columns)[None, :] * step + origin_x < die[2])
    used = share[inside]
    print(f"congestion map: {columns} x {rows} gcells of {gcell:.3f} um, {len(wires)} wire segments, "
          f"{len(boxes)} overflowed gcell edges in the report")
    print("congestion map: gcells by share of tracks used: "
          + ", ".join(f"{label} {100 * numpy.mean(test):.1f}%" for label, test in
                      (("under 50%", used < 0.5), ("50 to 80%", (used >= 0.5) & (used < 0.8)),
                       ("80 to 100%", (used >= 0.8) & (used <= 1.0)), ("over 100%", used > 1.0))))
    print("congestion map: global route wire by layer: "
          + ", ".join(f"{layer} {per_layer[layer] / 1e3:.1f} mm" for layer in signal))
    print(f"congestion map: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
