#!/usr/bin/env python3
"""Copy a GDS with the layout of one cell taken out, as the hand-off GDS check's bad input."""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: clear_cell.py GDS CELL OUTPUT")
    source, name, output = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"clear_cell.py: no cell {name} in {source}")
    cell.clear()
    layout.write(output)
    print(f"clear_cell.py: {name} emptied in {output}")


if __name__ == "__main__":
    main()
