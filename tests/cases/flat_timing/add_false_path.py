#!/usr/bin/env python3
"""Copy flat constraints with one false path added between two clocks of the core family."""

import sys
from pathlib import Path

source, launch, capture, target = sys.argv[1:5]
text = Path(source).read_text()
text += f"\n# bad input: one false path from {launch} to {capture}\n"
text += f"set_false_path -from [get_clocks {launch}] -to [get_clocks {capture}]\n"
Path(target).write_text(text)
