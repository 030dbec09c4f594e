#!/usr/bin/env python3
"""Picture of an ECO'd layout: every cell drawn from the DEF, the cells that
the ECO stage added in red, macros in green. Written as a PNG with zlib, so
it needs no imaging package."""

import argparse
import re
import struct
import sys
import zlib

COLOURS = {
    "background": (16, 16, 24),
    "core": (40, 40, 52),
    "cell": (120, 120, 132),
    "fill": (56, 56, 68),
    "macro": (150, 210, 140),
    "added": (235, 40, 40),
}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changes", required=True, help="the ECO stage's list of changes")
    parser.add_argument("--resolution", type=float, default=0.1, help="um a pixel")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    added = set()
    for line in open(arguments.changes):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "added":
            added.add(fields[1].replace("\\", ""))

    text = open(arguments.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    width = int((die[2] - die[0]) / arguments.resolution) + 1
    height = int((die[3] - die[1]) / arguments.resolution) + 1
    pixels = [bytearray(COLOURS["background"] * width) for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) / arguments.resolution))
        right = min(width, int((x1 - die[0]) / arguments.resolution) + 1)
        bottom = max(0, int((y0 - die[1]) / arguments.resolution))
        top = min(height, int((y1 - die[1]) / arguments.resolution) + 1)
        row = bytes(colour) * (right - left)
        for y in range(bottom, top):
            pixels[height - 1 - y][3 * left:3 * right] = row

    core = re.search(r"^ROW .*", text, re.M)
    if core:
        fill(die[0], die[1], die[2], die[3], COLOURS["core"])

    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    found = 0
    drawn_added = 0
    later = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             components, re.M):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit(f"eco_picture: no size for {master}")
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        x0 = float(x) / units
        y0 = float(y) / units
        name = name.replace("\\", "")
        found += 1
        if name in added:
            later.append((x0, y0, x0 + cell_width, y0 + cell_height))
            drawn_added += 1
            continue
        if master.startswith("fakeram"):
            colour = COLOURS["macro"]
        elif re.match(r"(FILLER|DECAP|TAPCELL)", master):
            colour = COLOURS["fill"]
        else:
            colour = COLOURS["cell"]
        fill(x0, y0, x0 + cell_width, y0 + cell_height, colour)
    # added cells on top, a pixel wider each way so that single cells show
    for x0, y0, x1, y1 in later:
        fill(x0 - arguments.resolution, y0 - arguments.resolution, x1 + arguments.resolution,
             y1 + arguments.resolution, COLOURS["added"])
    if drawn_added != len(added):
        sys.exit(f"eco_picture: {len(added)} added cells listed, {drawn_added} found in the DEF")

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(arguments.out, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"eco_picture: {found} cells, {drawn_added} added marked, {width} x {height} pixels")


if __name__ == "__main__":
    main()
