#!/usr/bin/env python3
"""Write the flat constraints without one partition copy's clocks, as if that copy had been forgotten."""

import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_copy.py FLAT_SDC COPY OUTPUT")
    source, copy, output = sys.argv[1:]
    text = Path(source).read_text()
    loop = "foreach copy {u_ch0 u_ch1 u_ch2 u_ch3} {"
    if text.count(loop) != 1:
        sys.exit(f"drop_copy.py: {source} has no single loop over the four copies")
    kept = " ".join(name for name in ("u_ch0", "u_ch1", "u_ch2", "u_ch3") if name != copy)
    Path(output).write_text(f"# Bad input: {source} without {copy}, written by tests/cases/flat_timing/drop_copy.py\n"
                            + text.replace(loop, f"foreach copy {{{kept}}} {{"))


if __name__ == "__main__":
    main()
