#!/usr/bin/env python3
"""Copy a netlist with the first two-input AND gate made an OR gate.

AND2x2 and OR2x2 share the pins A, B and Y in every Vt flavour, so the copy
still reads and links, and only that gate's function differs.
"""
import argparse
import pathlib
import re
import sys

GATE = re.compile(r"^(\s*)AND2x2(_ASAP7_75t_(?:R|L|SL))(\s+)(\S+)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    found = GATE.search(text)
    if not found:
        sys.exit(f"swap_gate: {args.netlist} has no AND2x2 gate")
    text = text[:found.start()] + f"{found[1]}OR2x2{found[2]}{found[3]}{found[4]}" + text[found.end():]
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text)
    print(f"swap_gate: {found[4]} AND2x2{found[2]} made OR2x2{found[2]}")


if __name__ == "__main__":
    main()
