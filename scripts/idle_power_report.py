#!/usr/bin/env python3
"""Judge idle standard-cell power against full load, from the flat power reports and their simulation logs."""

import argparse
import re
import sys
from pathlib import Path

LIMIT = 0.15
FULL_LOAD_SHARE = 0.90
UNANNOTATED_SHARE = 0.05
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class Unparsed(Exception):
    pass


def read_log(path, test):
    if not path.exists():
        raise Unparsed(f"{path} is missing")
    text = path.read_text()
    figures = {"links": {}}
    for line in text.splitlines():
        if not line.startswith("POWER "):
            continue
        parts = line.split()
        try:
            if parts[1] == "WINDOW" and len(parts) == 5:
                figures["test"] = parts[2]
                figures["window"] = (int(parts[3]), int(parts[4]))
            elif parts[1] == "LINK" and len(parts) == 4:
                figures["links"][int(parts[2])] = int(parts[3])
            elif parts[1] in ("CYCLES", "GATE_OPEN", "BUSY") and len(parts) == 3:
                figures[parts[1].lower()] = int(parts[2])
            else:
                raise ValueError
        except ValueError:
            raise Unparsed(f"{path}: unparsed line '{line}'") from None
    for key in ("test", "window", "cycles", "gate_open", "busy"):
        if key not in figures:
            raise Unparsed(f"{path}: no POWER {key.upper()} line")
    if sorted(figures["links"]) != [0, 1, 2, 3]:
        raise Unparsed(f"{path}: POWER LINK lines for {sorted(figures['links'])}, not 0 to 3")
    if figures["test"] != test:
        raise Unparsed(f"{path}: window of test {figures['test']}, {test} expected")
    if figures["cycles"] <= 0:
        raise Unparsed(f"{path}: the window holds no clk_core cycle")
    figures["passed"] = "BENCH PASS" in text.splitlines()
    return figures


def read_power(path, srams):
    if not path.exists():
        raise Unparsed(f"{path} is missing")
    lines = path.read_text().splitlines()
    if "complete" not in lines:
        raise Unparsed(f"{path}: the power session did not complete")
    power = {"groups": {}, "srams": 0.0, "sram_rows": 0}
    section = None
    for line in lines:
        if line.startswith("== "):
            section = line[3:]
            continue
        if section is None:
            key, _, value = line.partition(" ")
            power[key] = value
            continue
        parts = line.split()
        if section == "design" and parts and parts[0] in GROUPS:
            try:
                power["groups"][parts[0]] = [float(value) for value in parts[1:5]]
            except (ValueError, IndexError):
                raise Unparsed(f"{path}: unparsed line '{line}'") from None
        elif section == "srams" and len(parts) == 5 and re.match(r"^[\d.]+e[-+]\d+$", parts[0]):
            power["srams"] += float(parts[3])
            power["sram_rows"] += 1
    missing = [group for group in GROUPS if group not in power["groups"]]
    if missing:
        raise Unparsed(f"{path}: no {', '.join(missing)} row in the power report")
    if power["sram_rows"] != srams:
        raise Unparsed(f"{path}: {power['sram_rows']} SRAM rows, {srams} expected")
    annotated = re.search(r"Annotated (\d+)", power.get("annotation", ""))
    if not annotated:
        raise Unparsed(f"{path}: no count of annotated activities")
    try:
        unannotated = int(power["unannotated_drivers"])
        cells = int(power["cells"])
        nets = int(power["nets"])
    except (KeyError, ValueError):
        raise Unparsed(f"{path}: no count of cells, nets and drivers without parasitics") from None
    if unannotated > UNANNOTATED_SHARE * cells:
        raise Unparsed(f"{path}: {unannotated} drivers have no parasitics among {cells} cells, so the SPEF files "
                       "do not fit the netlists")
    # Filler and tap cells have no pins to annotate, so the share counts nets.
    if int(annotated.group(1)) < nets / 2:
        raise Unparsed(f"{path}: {annotated.group(1)} pins have activities among {nets} nets, so the dump does "
                       "not cover the netlists")
    total = power["groups"]["Total"][3]
    macro = power["groups"]["Macro"][3]
    if abs(macro - power["srams"]) > 0.01 * max(macro, 1e-9):
        raise Unparsed(f"{path}: the Macro group ({macro:.6e} W) is not the SRAMs' sum ({power['srams']:.6e} W)")
    power["cells"] = total - macro - power["groups"]["Pad"][3]
    return power


def table(name, power):
    lines = [f"{name} (mW)", f"  {'group':14} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}"]
    for group in GROUPS:
        values = power["groups"][group]
        lines.append(f"  {group:14} " + " ".join(f"{value * 1e3:10.4f}" for value in values))
    lines.append(f"  standard cells {power['cells'] * 1e3:43.4f}")
    lines.append(f"  activity: {power['annotation']}, {power['unannotated_drivers']} drivers without parasitics")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--full", required=True, help="power report of the workload window")
    parser.add_argument("--full-log", required=True)
    parser.add_argument("--idle", required=True, help="power report of the idle window")
    parser.add_argument("--idle-log", required=True)
    parser.add_argument("--srams", type=int, default=48, help="SRAMs in the design that the reports read")
    parser.add_argument("--design", default="the flat design", help="what the power sessions read")
    args = parser.parse_args()

    failures = []
    try:
        full_log = read_log(Path(args.full_log), "workload")
        idle_log = read_log(Path(args.idle_log), "idle_wake")
        full = read_power(Path(args.full), args.srams)
        idle = read_power(Path(args.idle), args.srams)
    except Unparsed as problem:
        Path(args.output).write_text(f"FAIL idle power could not be judged: {problem}\n")
        print(f"FAIL idle power could not be judged: {problem}")
        sys.exit(2)

    # the windows are what they claim to be
    for name, log in (("workload", full_log), ("idle_wake", idle_log)):
        if not log["passed"]:
            failures.append(f"the {name} run on the netlists did not end with BENCH PASS")
    for port, cycles in full_log["links"].items():
        if cycles < FULL_LOAD_SHARE * full_log["cycles"]:
            failures.append(f"workload window: channel {port} drove its grid link in {cycles} of "
                            f"{full_log['cycles']} clk_core cycles, under {FULL_LOAD_SHARE:.0%}, so it is no full load")
    if idle_log["gate_open"] or idle_log["busy"] or any(idle_log["links"].values()):
        failures.append(f"idle window: root gates open in {idle_log['gate_open']} cycles, channels busy in "
                        f"{idle_log['busy']}, link words {sum(idle_log['links'].values())}")

    ratio = idle["cells"] / full["cells"] if full["cells"] > 0 else float("inf")
    if ratio > LIMIT:
        failures.append(f"idle standard-cell power is {ratio:.1%} of full load, over {LIMIT:.0%}")

    verdict = "FAIL" if failures else "PASS"
    lines = [f"{verdict} idle power: standard cells {idle['cells'] * 1e3:.3f} mW idle against "
             f"{full['cells'] * 1e3:.3f} mW at full load, {ratio:.1%} (limit {LIMIT:.0%})",
             "",
             f"Views: {args.views}",
             f"Power is read at the typical corner, on {args.design} with its parasitics, from the activity of "
             "the netlists simulated in the top-level testbench. Full load is a window of the workload run with "
             "every grid link busy, idle a window of the idle_wake run after every root gate has closed, with "
             "clk_core, clk_fh and hclk running and no section in flight. The SRAM views are typical-only "
             "abstracts, so their share is an estimate and is left out of the ratio. In the tables Sequential is the "
             "registers, Combinational the logic, Clock the cells of the clock network (tree buffers and clock "
             "gates), and Macro the SRAMs.",
             "",
             f"Workload window {full_log['window'][0]} to {full_log['window'][1]} ps, {full_log['cycles']} clk_core "
             f"cycles, grid link busy " + ", ".join(f"{cycles / full_log['cycles']:.0%}"
                                                    for _, cycles in sorted(full_log["links"].items())),
             f"Idle window {idle_log['window'][0]} to {idle_log['window'][1]} ps, {idle_log['cycles']} clk_core "
             f"cycles, root gates open in {idle_log['gate_open']} of them",
             ""]
    lines += table("Full load", full) + [""] + table("Idle", idle)
    lines += ["", f"SRAMs (estimate, not judged): {full['srams'] * 1e3:.3f} mW at full load, "
                  f"{idle['srams'] * 1e3:.3f} mW idle"]
    if failures:
        lines[1:1] = ["", f"Failures ({len(failures)})"] + [f"  {failure}" for failure in failures]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(lines[0])
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
