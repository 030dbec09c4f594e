#!/usr/bin/env python3
"""Copy a DEF with every row made longer by a factor, so that its core grows and its utilization falls."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: widen_core.py DEF FACTOR OUTPUT")
    source, factor, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    rows = 0

    def widen(match):
        nonlocal rows
        rows += 1
        return f"{match.group(1)}{round(int(match.group(2)) * factor)}{match.group(3)}"

    text = re.sub(r"^(ROW .* DO )(\d+)( BY .*)$", widen, Path(source).read_text(), flags=re.MULTILINE)
    if not rows:
        sys.exit(f"widen_core.py: no ROW in {source}")
    Path(output).write_text(text)
    print(f"widen_core.py: {rows} rows {factor:g} times as long in {output}")


if __name__ == "__main__":
    main()
