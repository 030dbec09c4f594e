#!/usr/bin/env python3
"""Copy a netlist with the select polarity of u_clock_root/u_div2_mux reversed (its gate's A1 and B1 nets swapped)."""

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()
match = re.search(r"\\u_clock_root/u_div2_mux/_03_\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit("swap_select: no u_clock_root/u_div2_mux/_03_ in the netlist")
pins = match.group(1)
nets = dict(re.findall(r"\.(A1|B1)\(([^()]*)\)", pins))
if set(nets) != {"A1", "B1"}:
    sys.exit("swap_select: the mux gate has no A1 and B1")
swapped = pins.replace(f".A1({nets['A1']})", ".A1(@B1@)").replace(f".B1({nets['B1']})", f".B1({nets['A1']})")
swapped = swapped.replace(".A1(@B1@)", f".A1({nets['B1']})")
Path(target).write_text(text[:match.start(1)] + swapped + text[match.end(1):])
