#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of each level, taps, fillers and decaps left out."""

import argparse
import re
import sys
from pathlib import Path

from layout_cells import LayoutError, classify, read_def, read_lefs

LIMIT = 35.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count(path, macros):
    layout = read_def(path)
    flavours = {"R": 0, "L": 0, "SL": 0}
    for _, master, _ in layout["components"]:
        if classify(master, macros) != "logic":
            continue
        match = FLAVOUR.search(master)
        if not match:
            raise LayoutError(f"{path}: standard cell {master} names no Vt flavour")
        flavours[match.group(1)] += 1
    if not sum(flavours.values()):
        raise LayoutError(f"{path} holds no standard cell")
    return layout["design"], flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--partition", required=True, help="DEF of dlenc_channel")
    parser.add_argument("--top", required=True, help="DEF of quince_dlenc")
    args = parser.parse_args()

    try:
        macros, _ = read_lefs(args.lef)
        levels = {}
        for level, path in (("dlenc_channel", args.partition), ("quince_dlenc", args.top)):
            design, flavours = count(path, macros)
            if design != level:
                raise LayoutError(f"{path} holds {design}, not {level}")
            levels[level] = flavours
    except (LayoutError, ValueError) as problem:
        Path(args.output).write_text(f"FAIL SLVT share could not be counted: {problem}\n")
        print(f"FAIL SLVT share could not be counted: {problem}")
        sys.exit(1)

    # the whole block: four partition copies and the top's own cells
    levels["four copies and top"] = {flavour: 4 * levels["dlenc_channel"][flavour] + levels["quince_dlenc"][flavour]
                                     for flavour in ("R", "L", "SL")}
    shares = {level: 100.0 * flavours["SL"] / sum(flavours.values()) for level, flavours in levels.items()}
    failures = [f"{level}: {share:.1f}% of its standard cells are SLVT, over {LIMIT:.0f}%"
                for level, share in shares.items() if share > LIMIT]
    verdict = "FAIL" if failures else "PASS"
    lines = [f"{verdict} SLVT share: dlenc_channel {shares['dlenc_channel']:.1f}%, "
             f"quince_dlenc {shares['quince_dlenc']:.1f}%, whole block {shares['four copies and top']:.1f}% "
             f"(limit {LIMIT:.0f}%)",
             "",
             f"Views: {args.views}",
             "Cells are the standard cells of each level's DEF, without taps, fillers, decaps and macros.",
             "",
             f"{'level':22} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT share':>10}"]
    for level, flavours in levels.items():
        lines.append(f"{level:22} {sum(flavours.values()):8} {flavours['R']:8} {flavours['L']:8} "
                     f"{flavours['SL']:8} {shares[level]:9.1f}%")
    if failures:
        lines[1:1] = ["", "Failures"] + [f"  {failure}" for failure in failures]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(lines[0])
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
