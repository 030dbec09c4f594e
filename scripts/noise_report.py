#!/usr/bin/env python3
"""Collect the coupled-timing sessions and parallel-run listings of both levels into one report."""

import argparse
import csv
import sys
from pathlib import Path

READINGS = ("plain", "coupled", "wires")
CHECKS = ("setup", "hold")


def fail(message):
    sys.exit(f"FAIL  noise report: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    lines = ["Worst slack (ps), func mode, extracted; failing endpoints in brackets",
             "plain: tables alone; coupled: -coupling 2 with the other factors neutral; "
             "wires: coupled without the fitted terms", ""]
    header = f"{'level':14} {'corner':6} {'check':5} " + " ".join(f"{reading:>16}" for reading in READINGS)
    lines += [header, "-" * len(header)]
    worst_lines = []
    for level in args.levels:
        for corner in args.corners:
            stem = args.dir / f"{level}_{corner}"
            done = Path(f"{stem}.done")
            if not done.exists() or "complete" not in done.read_text():
                fail(f"{done} missing or incomplete: the session did not finish")
            summary = {}
            with open(f"{stem}.slack.tsv") as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    key = (row["reading"], row["check"])
                    worst, failing = summary.get(key, (float("inf"), 0))
                    summary[key] = (min(worst, float(row["worst_ps"])), failing + int(row["failing"]))
            for check in CHECKS:
                cells = []
                for reading in READINGS:
                    if (reading, check) not in summary:
                        fail(f"{stem}.slack.tsv has no {reading} {check} rows")
                    worst, failing = summary[(reading, check)]
                    cells.append(f"{worst:>9.1f} ({failing:>4})")
                lines.append(f"{level:14} {corner:6} {check:5} " + " ".join(f"{cell:>16}" for cell in cells))
            with open(f"{stem}.worst.tsv") as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    worst_lines.append(
                        f"{level} {corner} {row['reading']} {row['check']}: {row['slack_ps']} ps "
                        f"(same pins without coupling {row['plain_slack_ps']}), "
                        f"{row['startpoint']} to {row['endpoint']}")
    lines += ["", "Worst path of each reading"] + worst_lines

    for level in args.levels:
        runs = args.dir / f"{level}.runs.rpt"
        if not runs.exists():
            fail(f"{runs} missing")
        lines += ["", f"Parallel runs of {level}", runs.read_text().rstrip()]

    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:5 + 2 * len(args.levels) * len(args.corners)]))


if __name__ == "__main__":
    main()
