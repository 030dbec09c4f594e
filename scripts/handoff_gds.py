#!/usr/bin/env python3
"""Check that a level's GDS is the merged layout of its final DEF: same top cell, same instances, every cell drawn."""

import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

import klayout.db as db


class Unreadable(Exception):
    pass


def placed_masters(path):
    """Instances per master in the DEF's COMPONENTS section, and the count that its header gives."""
    counts = collections.Counter()
    declared = None
    inside = False
    with open(path) as text:
        for line in text:
            if not inside:
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"^\s*- (\S+) (\S+)", line)
            if match:
                counts[match.group(2)] += 1
    if declared is None:
        raise Unreadable(f"{path} has no COMPONENTS section")
    if sum(counts.values()) != declared:
        raise Unreadable(f"{path}: COMPONENTS declares {declared} and lists {sum(counts.values())}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty", action="append", default=[],
                        help="cells with no layout in the kit, which stand as empty instances (pattern)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        placed = placed_masters(args.def_file)
        layout = db.Layout()
        layout.read(args.gds)
    except (Unreadable, OSError, RuntimeError) as problem:
        message = f"FAIL GDS could not be checked: {problem}"
        Path(args.output).write_text(message + "\n")
        print(message)
        return 2

    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells {', '.join(tops)}, {args.top} alone expected")
    top = layout.cell(args.top)

    # Vias of the DEF stand as cells of their own and are left out of the count.
    found = collections.Counter()
    if top is not None:
        for instance in top.each_inst():
            name = instance.cell.name
            if not name.startswith("VIA_"):
                found[name] += instance.size()
    for name in sorted(set(placed) | set(found)):
        if placed[name] != found[name]:
            failures.append(f"{name}: {found[name]} instances in the GDS, {placed[name]} in the DEF")

    # Each placed cell carries its layout, but for the named placeholders.
    empty = sorted(name for name in placed if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.empty))
    drawn = 0
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell is None:
            continue
        if name in empty:
            if not cell.is_empty():
                failures.append(f"{name} has a layout, where the kit has none")
        elif cell.bbox().empty():
            failures.append(f"{name} has no layout")
        else:
            drawn += 1

    # and so does every cell below them, a hardened partition's included
    for cell in layout.each_cell():
        if cell.name in placed or any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.empty):
            continue
        if cell.bbox().empty():
            failures.append(f"{cell.name}, below the placed cells, has no layout")

    instances = sum(placed.values())
    placeholders = ", ".join(f"{name} ({placed[name]} instances)" for name in empty) or "none"
    verdict = "FAIL" if failures else "PASS"
    lines = [f"{verdict} GDS: {args.top} places {instances} instances of {len(placed)} cells as the DEF does, "
             f"{drawn} cells drawn, empty placeholders: {placeholders}",
             "",
             f"GDS: {args.gds}",
             f"DEF: {args.def_file}",
             "The kit has no layout of its SRAMs, so each SRAM stands as an empty cell of its own name, to be "
             "replaced by the SRAM's own layout."]
    if failures:
        lines += ["", f"Failures ({len(failures)})"] + [f"  {failure}" for failure in failures[:40]]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(lines[0])
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
