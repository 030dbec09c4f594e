#!/usr/bin/env python3
"""List a level's hand-off files with their sizes and sums, mark the estimates, and excerpt the reports."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

SRAMS = {"dlenc_channel": ["fakeram7_256x32"], "quince_dlenc": ["fakeram_256x128", "fakeram7_256x32"]}
SESSIONS = ("func_slow", "func_fast", "shift_slow", "shift_fast")


class Missing(Exception):
    pass


def sram_views(platform, name):
    """The corners at which the kit gives the SRAM's Liberty, and whether it has a layout."""
    libraries = sorted(platform.glob(f"lib/**/{name}*.lib*"))
    if not libraries:
        raise Missing(f"no Liberty of {name} under {platform}/lib")
    corners = []
    for library in libraries:
        text = library.read_text(errors="replace")
        match = re.search(r"default_operating_conditions\s*:\s*\"?([\w.]+)", text)
        if not match:
            raise Missing(f"{library} names no default operating conditions")
        corners.append(match.group(1))
    drawn = any(platform.glob(f"gds/{name}*.gds*"))
    return corners, drawn


def views(level):
    rows = [
        (f"{level}.gds", "merged layout: standard cells drawn, SRAMs as empty cells"
         + (", the partition merged from its own GDS" if level == "quince_dlenc" else "")),
        (f"{level}.lef", "abstract"),
        (f"{level}_slow.lib", "timing model, SS corner, functional mode"),
        (f"{level}_typical.lib", "timing model, TT corner, functional mode"),
        (f"{level}_fast.lib", "timing model, FF corner, functional mode"),
        (f"{level}.v", "final netlist" + (" with the partition's module" if level == "quince_dlenc" else "")),
        (f"{level}_pg.v", "final netlist with supply pins"
         + (", and the partition's" if level == "quince_dlenc" else "")),
        (f"{level}.spef", "parasitics of the level's own nets, for SS, TT and FF alike"),
        (f"{level}_func.sdc", "functional constraints, port budgets against the layout's registers"),
        (f"{level}_shift.sdc", "scan shift constraints"),
    ]
    if level == "quince_dlenc":
        rows.append(("dlenc_channel.spef", "the partition's parasitics, read for each copy with read_spef -path"))
    return rows


def reports(level):
    rows = []
    for session in SESSIONS:
        mode, corner = session.split("_")
        rows.append((f"{session}.timing.rpt", f"slack by clock, {mode} mode, {corner} corner"))
        rows.append((f"{session}.paths.rpt", f"worst paths of each clock, {mode} mode, {corner} corner"))
    rows += [("clocks.rpt", "clock insertion and skew" + (", flat, with every partition copy"
                                                           if level == "quince_dlenc" else "")),
             ("power.rpt", "power at full load and idle by group, typical corner"),
             ("gds.rpt", "GDS against the final DEF")]
    return rows


def described(folder, rows):
    lines = []
    for name, content in rows:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            raise Missing(f"{path} is missing or empty")
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"  {name:26} {path.stat().st_size:>12,} {digest.hexdigest()[:16]}  {content}")
    return lines


def slack_table(path):
    """Worst setup and hold slack over the clocks, with the clock, and the failing endpoints."""
    worst = {}
    rows = 0
    for line in path.read_text().splitlines()[1:]:
        parts = line.split()
        if len(parts) != 6:
            raise Missing(f"{path}: unparsed line '{line}'")
        clock, _, check, slack, _, failing = parts
        slack = float(slack)
        rows += 1
        best = worst.get(check)
        if best is None or slack < best[0]:
            worst[check] = (slack, clock, best[2] + int(failing) if best else int(failing))
        else:
            worst[check] = (best[0], best[1], best[2] + int(failing))
    if rows == 0 or set(worst) != {"setup", "hold"}:
        raise Missing(f"{path} has no setup and hold rows")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(SRAMS))
    parser.add_argument("--folder", required=True, help="the level's hand-off folder")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    folder = Path(args.folder)
    level = args.level

    try:
        lines = [f"{level} hand-off", "", "Views", f"  {'file':26} {'bytes':>12} {'sha256':16}  content"]
        lines += described(folder / "views", views(level))
        lines += ["", "Reports", f"  {'file':26} {'bytes':>12} {'sha256':16}  content"]
        lines += described(folder / "reports", reports(level))

        # SRAM views in the kit
        typical_only = []
        lines += ["", "SRAM views in the kit"]
        for name in SRAMS[level]:
            corners, drawn = sram_views(Path(args.platform), name)
            lines.append(f"  {name}: Liberty at {len(corners)} corner(s) ({', '.join(corners)}), "
                         + ("a GDS" if drawn else "no GDS"))
            if len(corners) == 1:
                typical_only.append(name)

        # what rests on them
        if typical_only:
            lines += ["", f"Estimates: the kit gives {', '.join(typical_only)} at one corner only, so these rest on "
                          "that corner's SRAM model:",
                      f"  {level}_slow.lib, {level}_fast.lib: SRAM arcs at the typical corner, with the constraints' "
                      "10% derate on SRAM cells",
                      "  func_slow, func_fast, shift_slow and shift_fast reports: paths into and out of the SRAMs, "
                      "and the SRAMs' clock pin loads on the tree",
                      "  clocks.rpt at both corners: SRAM clock pin loads (their arrivals are listed, not judged)",
                      "  power.rpt: the Macro rows (SRAMs), left out of the standard-cell figures",
                      f"  {level}_typical.lib: SRAM arcs from the kit's abstract model, not from a characterized "
                      "memory"]
        lines += ["", f"The SRAMs stand as empty cells in {level}.gds, since the kit draws none; the chip's "
                      "GDS must merge each SRAM's own layout."]

        # excerpts
        lines += ["", "Figures"]
        for session in SESSIONS:
            worst = slack_table(folder / "reports" / f"{session}.timing.rpt")
            mode, corner = session.split("_")
            lines.append(f"  {mode:5} {corner:4}  worst setup {worst['setup'][0]:+7.1f} ps ({worst['setup'][1]}), "
                         f"worst hold {worst['hold'][0]:+7.1f} ps ({worst['hold'][1]}), "
                         f"failing endpoints {worst['setup'][2]} setup, {worst['hold'][2]} hold")
        for name in ("clocks.rpt", "power.rpt", "gds.rpt"):
            first = (folder / "reports" / name).read_text().splitlines()[0]
            if "could not be" in first:
                raise Missing(f"{name}: {first}")
            lines.append(f"  {first}")
    except Missing as problem:
        message = f"FAIL hand-off of {level} incomplete: {problem}"
        Path(args.output).write_text(message + "\n")
        print(message)
        return 1

    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[lines.index("Figures"):]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
