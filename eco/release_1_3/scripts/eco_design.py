#!/usr/bin/env python3
"""A design file whose RTL and bench are taken from the patched copy."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the patched copy, relative to the project")
    parser.add_argument("--design", required=True, help="design file, relative to the copy")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(os.path.join(arguments.source, arguments.design)) as handle:
        design = json.load(handle)

    def moved(path):
        # The SRAM models stay where the checks look for them.
        if path.startswith(("rtl/", "tb/", "tests/monitors/")) and not path.startswith("tb/models/"):
            moved_path = os.path.join(arguments.source, path)
            if not os.path.exists(moved_path):
                raise SystemExit(f"eco_design: {moved_path} is missing")
            return moved_path
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    os.makedirs(os.path.dirname(arguments.out), exist_ok=True)
    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
