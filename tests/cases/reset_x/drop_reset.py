#!/usr/bin/env python3
"""Copy the partition's sources with the reset of cb_writer's in_block_reg removed.

in_block_reg holds its value between beats, so without its reset it stays
unknown after reset, and so do dist_ready and chan_idle behind it.
"""
import argparse
import pathlib
import shutil
import sys

FOLDERS = ("rtl", "designs", "constraints")
TARGET = pathlib.Path("rtl/cb_writer.sv")
REMOVED = "      in_block_reg <= 1'b0;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", default=".", help="the repository")
    parser.add_argument("--out", required=True, help="folder for the copy")
    args = parser.parse_args()

    source = pathlib.Path(args.src)
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    for folder in FOLDERS:
        shutil.copytree(source / folder, out / folder)

    text = (out / TARGET).read_text()
    if text.count(REMOVED) != 1:
        sys.exit(f"drop_reset: {TARGET} has {text.count(REMOVED)} copies of {REMOVED.strip()!r}, expected 1")
    (out / TARGET).write_text(text.replace(REMOVED, ""))
    print(f"drop_reset: {out / TARGET} without {REMOVED.strip()!r}")


if __name__ == "__main__":
    main()
