#!/usr/bin/env python3
"""Copy a level's netlist with its root clock gate's enable tied high, so the gate never closes."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: open_root_gates.py NETLIST OUTPUT")
    source, output = sys.argv[1:]
    text = Path(source).read_text()
    gate = re.compile(r"(ICG\w+ \\u_clock_root/u_root_gate/u_icg\s+\([^;]*?\.ENA\()([^()]*)(\))", re.DOTALL)
    text, count = gate.subn(r"\g<1>1'b1\g<3>", text)
    if count != 1:
        sys.exit(f"open_root_gates.py: {count} root gates found in {source}, one expected")
    Path(output).write_text(text)
    print(f"open_root_gates.py: the root gate of {source} held open in {output}")


if __name__ == "__main__":
    main()
