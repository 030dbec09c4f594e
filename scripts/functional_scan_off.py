#!/usr/bin/env python3
"""Worst functional setup path of each level and corner beside the sign-off's own, from the scan-off sessions."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

LEVELS = ("dlenc_channel", "quince_dlenc")
READINGS = [("constrained", "as constrained"), ("scan_off", "scan_en 0"),
            ("no_scan_out", "scan_en 0, no scan_out"), ("registers", "scan_en 0, registers")]
PATH_LINE = re.compile(r"[v^] (\S+) \(")


def fail(message):
    sys.exit(f"FAIL  functional scan-off: {message}")


def signoff_worst(signoff, level, corner):
    """(slack ps, start, end pin) of the worst path in the sign-off's setup report"""
    report = signoff / level / "timing" / "func" / corner / "setup.rpt"
    if not report.exists():
        fail(f"{report} missing")
    paths = []
    start = None
    last_pin = None
    end_pin = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint: "):
            start, last_pin, end_pin = line.split()[1], None, None
        elif "data arrival time" in line and start and end_pin is None:
            end_pin = last_pin
        elif line.rstrip().endswith(("slack (MET)", "slack (VIOLATED)")):
            if start is None or end_pin is None:
                fail(f"{report}: a slack line without its start or end pin")
            paths.append((float(line.split()[0]) * 1e3, start, end_pin))
            start = None
        else:
            match = PATH_LINE.search(line)
            if match and start:
                last_pin = match.group(1)
    if not paths:
        fail(f"{report} holds no path")
    worst = min(paths)

    # the report's worst must be the figure that the sign-off recorded
    summary = signoff / level / "report.json"
    if not summary.exists():
        fail(f"{summary} missing")
    figures = json.loads(summary.read_text()).get("figures", {})
    name = f"setup_slack_func_{corner}_ns"
    if name not in figures:
        fail(f"{summary} has no figure {name}")
    if abs(figures[name] * 1e3 - worst[0]) > 0.1:
        fail(f"{report} gives {worst[0]:.1f} ps, {summary} {figures[name] * 1e3:.1f} ps")
    return worst


def session(directory, scope, corner):
    """{reading: (slack, start, end, clock)} and the session's lines"""
    stem = directory / f"{scope}_{corner}"
    done = Path(f"{stem}.session")
    if not done.exists() or done.read_text().splitlines()[-1:] != ["complete"]:
        fail(f"{done} missing or incomplete: the session did not finish")
    facts = {}
    for line in done.read_text().splitlines():
        key, _, value = line.partition(" ")
        facts[key] = value
    if not facts.get("scan_flops_not_held", "").startswith("0"):
        fail(f"{done}: scan flops whose SE is not held at 0: {facts.get('scan_flops_not_held')}")
    rows = {}
    with open(f"{stem}.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["reading"]] = (float(row["slack_ps"]), row["startpoint"], row["endpoint"], row["clock"])
    for reading, _ in READINGS:
        if reading not in rows:
            fail(f"{stem}.tsv has no {reading} row")
    return rows, facts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    # The top's reading without the model's scan_in arcs stands on the
    # partition's own session: its scan_in ports reach deselected SI pins alone.
    table = []
    notes = []
    for corner in args.corners:
        _, facts = session(args.dir, "dlenc_channel", corner)
        if not facts.get("scan_in_ends", "").endswith("deselected_si_only"):
            fail(f"dlenc_channel {corner}: the scan_in ports reach other endpoints: {facts.get('scan_in_ends')}")
        for level in LEVELS:
            slack, start, end = signoff_worst(args.signoff, level, corner)
            table.append([level, corner, "sign-off report", f"{slack:.1f}", start, end])
            rows, facts = session(args.dir, level, corner)
            for reading, label in READINGS:
                slack, start, end, clock = rows[reading]
                table.append([level, corner, label, f"{slack:.1f}", start, end])
            notes.append(f"{level} {corner}: {facts['scan_flops_held']} scan flops with SE held at 0, "
                         f"{facts['unannotated_drivers']} drivers without parasitics")
        rows, facts = session(args.dir, "flat", corner)
        for reading, label in READINGS:
            slack, start, end, clock = rows[reading]
            table.append(["flat", corner, label, f"{slack:.1f}", start, end])
        notes.append(f"flat {corner}: {facts['scan_flops_held']} scan flops with SE held at 0, "
                     f"{facts['unannotated_drivers']} drivers without parasitics")

    header = ["level", "corner", "reading", "slack ps", "startpoint", "endpoint"]
    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
    lines = [f"Worst functional setup path, sign-off folder {args.signoff}", ""]
    for index, row in enumerate([header] + table):
        lines.append("  ".join(cell.rjust(width) if column == 3 else cell.ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    lines += ["", "scan_en 0: every SI pin whose SE the case analysis holds at 0 left out, and at the top with",
              "the partition's model also its scan_in pins; no scan_out: the scan_out ports left out as well;",
              "registers: no path from or to a port but the clocks", ""]
    lines += notes
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
