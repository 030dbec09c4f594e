#!/usr/bin/env python3
"""Reference, netlist copy and job file for eqcheck of one level's netlist."""
import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys

LIBRARY_GROUPS = [
    ("AO", "211120.lib.gz"),
    ("INVBUF", "220122.lib.gz"),
    ("OA", "211120.lib.gz"),
    ("SEQ", "220123.lib"),
    ("SIMPLE", "211120.lib.gz"),
]
MACRO_LIBRARIES = ["fakeram7_256x32.lib", "fakeram_256x128.lib"]


def libraries(platform):
    paths = []
    for vt in ("R", "L", "SL"):
        for group, stamp in LIBRARY_GROUPS:
            paths.append(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}VT_SS_nldm_{stamp}")
    paths += [f"{platform}/lib/NLDM/{name}" for name in MACRO_LIBRARIES]
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"missing library {path}")
    return paths


def strip_netlist(source, target, top, removed_ports, dropped_masters):
    """Copy the netlist without the removed output ports and the physical-only cells."""
    text = open(source).read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"{source}: no module {top}")
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = [name for name in removed_ports if name not in ports]
    if missing:
        sys.exit(f"{source}: no port {' '.join(missing)}")
    kept = [name for name in ports if name not in removed_ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for name in removed_ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s;" % re.escape(name), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % name, text)
        if count != 1:
            sys.exit(f"{source}: output {name} is declared {count} times")

    # Tap, fill and decap cells have neither function nor Liberty view. A
    # dropped instance that connects anything is refused, since it could hide logic.
    dropped = {}
    instance = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(([^;]*)\);[ \t]*\n", re.M)

    def drop(match):
        master = match.group(1)
        if not any(fnmatch.fnmatchcase(master, pattern) for pattern in dropped_masters):
            return match.group(0)
        if match.group(3).strip():
            sys.exit(f"{source}: {master} {match.group(2)} has connections and cannot be dropped")
        dropped[master] = dropped.get(master, 0) + 1
        return ""

    text = instance.sub(drop, text)
    for line in text.splitlines():
        words = line.split()
        if words and any(fnmatch.fnmatchcase(words[0], pattern) for pattern in dropped_masters):
            sys.exit(f"{source}: unparsed instance of a dropped master: {line.strip()}")
    open(target, "w").write(text)
    return dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design JSON with top and files")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="synthesis stages of the same netlist")
    parser.add_argument("--out", required=True, help="working folder of the check")
    parser.add_argument("--clock", action="append", default=[], help="default: every clock of the design file")
    parser.add_argument("--hold", action="append", default=[], help="input held at 0 (scan_en)")
    parser.add_argument("--remove-port", action="append", default=[], help="scan output")
    parser.add_argument("--drop-cell", action="append", default=[], help="physical-only master, a glob")
    parser.add_argument("--blackbox", action="append", default=[], help="module compared at its pins")
    parser.add_argument("--budget", type=int, default=900, help="wall-clock budget, seconds")
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    design = json.load(open(args.design))
    top = design["top"]
    clocks = args.clock or [clock["port"] for clock in design["clocks"]]
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    liberty = libraries(platform)
    for path in (args.netlist, args.stages):
        if not os.path.exists(path):
            sys.exit(f"missing {path}")

    # eqcheck reads its inputs from a real folder one level below its working folder.
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", top, "-o", reference,
               "--findings", os.path.join(inputs, "ref.findings")]
    for path in liberty:
        command += ["--lib", path]
    for name in args.remove_port:
        command += ["--remove-port", name]
    for name in args.blackbox:
        command += ["--blackbox", name]
    command += design["files"]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"gatesyn ref failed, see {work}/ref.log")

    netlist = os.path.join(inputs, "netlist.v")
    dropped = strip_netlist(args.netlist, netlist, top, args.remove_port, args.drop_cell)
    stages = os.path.join(inputs, "stages")
    shutil.copytree(args.stages, stages)

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    boxes = "inputs/ref.v.boxes"
    lines = [
        "input_paths:",
        f"  - ['inputs/ref.v', '{boxes}']",
        f"  - ['inputs/netlist.v', '{boxes}']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "hints: ['inputs/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # Several clocks: the divided clocks come from registers inside the level.
    lines.append("control_rule: off")
    if args.hold:
        lines.append("constants: {" + ", ".join(f"{name}: 0" for name in args.hold) + "}")
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(lines) + "\n")
    counts = ", ".join(f"{master} {count}" for master, count in sorted(dropped.items()))
    print(f"eqcheck job: {work}/job.yaml, {sum(dropped.values())} physical-only cells dropped "
          f"({counts or 'none'}), ports removed: {' '.join(args.remove_port) or 'none'}, "
          f"inputs held at 0: {' '.join(args.hold) or 'none'}")


if __name__ == "__main__":
    main()
