#!/usr/bin/env python3
"""Copy a stitched netlist with the scan inputs of two scan flops swapped.

The first and the last SDFH in the file are taken. Whether they sit in one
chain or in two, the swap changes the order or the length of a chain.
"""
import argparse
import pathlib
import re
import sys

FLOP = re.compile(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
SCAN_IN = re.compile(r"\.SI\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    flops = list(FLOP.finditer(text))
    if len(flops) < 2:
        sys.exit(f"swap_scan: {args.netlist} has {len(flops)} scan flops")
    first, last = flops[0], flops[-1]
    nets = []
    for flop in (first, last):
        found = SCAN_IN.search(flop[2])
        if not found:
            sys.exit(f"swap_scan: {flop[1]} has no SI connection")
        nets.append(found[1])

    # rewrite the later block first, so the earlier offsets hold
    for flop, net in ((last, nets[0]), (first, nets[1])):
        block = flop[0]
        found = SCAN_IN.search(block)
        block = block[:found.start(1)] + net + block[found.end(1):]
        text = text[:flop.start()] + block + text[flop.end():]
    pathlib.Path(args.out).write_text(text)
    print(f"swap_scan: SI of {first[1]} ({nets[0]}) and {last[1]} ({nets[1]}) swapped")


if __name__ == "__main__":
    main()
