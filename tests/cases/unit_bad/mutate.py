#!/usr/bin/env python3
"""Write a copy of a source file with one piece of text replaced."""
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("out")
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
args = parser.parse_args()

text = pathlib.Path(args.source).read_text()
found = text.count(args.old)
if found != 1:
    sys.exit(f"FAIL  {args.source}: the text to replace occurs {found} times, not once")
out = pathlib.Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text.replace(args.old, args.new))
