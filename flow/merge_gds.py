#!/usr/bin/env python3
"""Stream a level's DEF to GDS, with the cells' layouts merged in as instances."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells and blocks")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and blocks")
    parser.add_argument("--empty", action="append", default=[],
                        help="cells with no layout of their own, kept as empty instances (pattern)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology names its LEF files relative to wherever the DEF stands,
    # so every LEF is given here with its full path instead.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_placement_blockages = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.called_cells()}

    # Each placed cell takes its layout from the libraries; the library
    # cells that the design does not use are dropped again.
    merged = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name not in placed or cell.name in merged or cell.name == top.name:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            merged.add(cell.name)

    empty = sorted(name for name in placed - merged
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.empty))
    for name in empty:
        layout.cell(name).clear()

    # Vias of the DEF stay cells of their own; any other cell needs a layout.
    missing = sorted(placed - merged - set(empty) - {name for name in placed if name.startswith("VIA_")})
    if missing:
        print(f"merge_gds: no layout for {len(missing)} cells: {' '.join(missing[:8])}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"merge_gds: {args.out}: {len(merged)} cells from libraries, {len(empty)} empty ({' '.join(empty)})")
    return 0



if __name__ == "__main__":
    sys.exit(main())
