#!/usr/bin/env python3
"""Check that no clk_core register changes on a rising edge of the divided clock that captures it."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

COPIES = ("u_ch0", "u_ch1", "u_ch2", "u_ch3")
NETLISTS = ("synth", "final")
SCOPES = ("partition", "flat")
SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")
SPLIT_INDEX = re.compile(r"^(\w+?)((?:_\d+_)+)$")
RTL_NAME = re.compile(r"^[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*$")
DIVIDED_CLOCK = re.compile(r"^clk_(div2|div4)\w*?(?:_ch([0-3]))?$")
CAPTURE_LINE = re.compile(r"^CAPTURED ((DIFFER|LATE) (\d+) ([\d.]+) (\S) (\S) ([01]+)"
                          r"|EDGES (\d+) (\d+) (\d+) (\d+) (\d+))$")
MONITOR_LINE = re.compile(r"^COINCIDENT (BREACH (\S+) (\d+) ([\d.]+) (\S) (\S)|SOURCE (\S+) (\d+) (\d+)"
                          r"|EDGES (\S+) (\d+) (\d+) (\d+))$")


class CheckError(Exception):
    pass


def rtl_name(instance):
    """RTL name of a netlist register, and whether the RTL instantiates it as a cell."""
    parts = instance.split("/")
    leaf = parts[-1]
    cell = False
    if SUFFIX.search(leaf):
        parts[-1] = SUFFIX.sub("", leaf)
    elif "[" not in leaf and SPLIT_INDEX.match(leaf):
        base, indices = SPLIT_INDEX.match(leaf).groups()
        parts[-1] = base + "".join(f"[{index}]" for index in re.findall(r"_(\d+)_", indices))
    else:
        cell = True
    name = ".".join(parts)
    if not RTL_NAME.match(name):
        raise CheckError(f"register {instance} gives no RTL name ('{name}')")
    return name, cell


def source_signal(instance, outputs):
    """What the monitor reads for a source: the variable bit, or the one output of an instantiated cell."""
    name, cell = rtl_name(instance)
    if not cell:
        return name
    if len(outputs) != 1:
        raise CheckError(f"register {instance} has outputs {','.join(outputs) or 'none'}, so its value has no name")
    return f"{name}.{outputs[0]}"


def scope_of(name):
    head = name.split(".", 1)[0]
    return head if head in COPIES else "top"


def read_session(path):
    """Pairs of one timer session, as {(source, capture, family): capture clock}, and its header."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing timer session {path}")
    session = {"path": str(path), "netlists": {}, "clocks": {}, "pairs": {}, "registers": {}, "mismatch": [],
               "rows": []}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "complete":
        raise CheckError(f"{path} is not complete")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "scope" and len(fields) == 2:
            session["scope"] = fields[1]
        elif kind == "netlist" and len(fields) == 3:
            session["netlists"][fields[1]] = fields[2]
        elif kind == "clock" and len(fields) == 3:
            session["clocks"][fields[1]] = fields[2]
        elif kind == "pair" and len(fields) == 9:
            _, source, _, outputs, source_clocks, capture, _, capture_clocks, _ = fields
            source_name = source_signal(source, [pin for pin in outputs.split(",") if pin])
            capture_name = rtl_name(capture)[0]
            session["registers"][source_name] = source
            session["registers"][capture_name] = capture
            session["rows"].append((source, outputs.split(",")[0], capture))
            for clock in capture_clocks.split(","):
                if session["clocks"].get(clock) in ("div2", "div4"):
                    family = session["clocks"][clock]
                    session["pairs"][(source_name, capture_name, family)] = (clock, source_clocks)
        elif kind in ("timer_only", "walk_only") and len(fields) == 2:
            session["mismatch"].append(f"{kind.replace('_', ' ')} {fields[1]}")
        elif kind == "counts":
            session["counts"] = " ".join(fields[1:])
        else:
            raise CheckError(f"{path} line {number} is not understood: {line[:120]}")
    if session.get("scope") not in SCOPES:
        raise CheckError(f"{path} names no scope")
    if not session["pairs"]:
        raise CheckError(f"{path} holds no register pair")
    return session


def level_of(source, capture):
    source_scope, capture_scope = scope_of(source), scope_of(capture)
    if source_scope == capture_scope:
        return "quince_dlenc" if source_scope == "top" else f"dlenc_channel {source_scope}"
    return f"crossing {source_scope} to {capture_scope}"


def clock_signal(clock, copy):
    """The divided clock's net in the RTL: the root's output of the given copy, or of the copy that the name gives."""
    match = DIVIDED_CLOCK.match(clock)
    if not match:
        raise CheckError(f"capture clock {clock} belongs to neither divided clock")
    family, suffix = match.groups()
    if suffix is not None:
        copy = f"u_ch{suffix}"
    return f"{copy + '.' if copy else ''}u_clock_root.clk_{family}"


def strip_copy(name, copy):
    return name[len(copy) + 1:] if name.startswith(copy + ".") else None


def compare(first, second, what):
    """Lines for pairs and registers of one set that the other lacks."""
    lines = []
    for left, right, label in ((first, second, "only in the first"), (second, first, "only in the second")):
        pairs = sorted(set(left["pairs"]) - set(right["pairs"]))
        registers = sorted(set(left["registers"]) - set(right["registers"]))
        lines += [f"{what}: register {label}: {name}" for name in registers]
        lines += [f"{what}: pair {label}: {source} -> {capture} ({family})" for source, capture, family in pairs]
    return lines


def write_probes(path, probes, netlists):
    """The generated monitor instances, one for each divided clock, bound into quince_dlenc."""
    lines = ["// Generated by scripts/check_coincident_edges.py from the register pairs of",
             *[f"// {netlist}" for netlist in netlists],
             "// Each probe watches the clk_core registers that one divided clock captures. Do not edit.",
             "`timescale 1ns/1ps",
             "module coincident_edge_probes (",
             "  input logic clk_core",
             ");",
             ""]
    # Names start at the bound module, so that they also reach its own registers.
    for index, (clock, sources) in enumerate(probes.items()):
        bits = ",\n      ".join(f"quince_dlenc.{source}" for source in reversed(sources))
        lines += [f"  coincident_edge_monitor #(.NAME(\"{clock}\"), .SOURCES({len(sources)})) u_probe{index} (",
                  "    .clk_core      (clk_core),",
                  f"    .capture_clock (quince_dlenc.{clock}),",
                  f"    .sources       ({{\n      {bits}\n    }})",
                  "  );",
                  ""]
    lines += ["endmodule", "", "bind quince_dlenc coincident_edge_probes u_coincident_edge_probes (.clk_core(clk_core));"]
    Path(path).write_text("\n".join(lines) + "\n")


def netlist_reference(instance):
    """Hierarchical name of a netlist cell: a partition copy is an instance, the rest of the path one escaped name."""
    head, _, rest = instance.partition("/")
    if head in COPIES and rest:
        return f"quince_dlenc.{head}.\\{rest} "
    return f"quince_dlenc.\\{instance} "


def capture_groups(session):
    """Each capture register of a session with its sources and their output pins, in a fixed order."""
    groups = defaultdict(dict)
    for source, output, capture in session["rows"]:
        groups[capture][source] = output
    return [(capture, sorted(sources.items())) for capture, sources in sorted(groups.items())]


def write_capture_probes(path, groups, netlists):
    """One captured-value monitor for each capture register of the netlists, bound into quince_dlenc."""
    lines = ["// Generated by scripts/check_coincident_edges.py from the register pairs of",
             *[f"// {netlist}" for netlist in netlists],
             "// Each monitor watches one capture register's D, QN and clock and the QN of its sources. Do not edit.",
             "`timescale 1ns/1ps",
             "module captured_value_probes (",
             "  input logic clk_core",
             ");",
             ""]
    for index, (capture, sources) in enumerate(groups):
        cell = netlist_reference(capture)
        bits = ",\n      ".join(f"{netlist_reference(source)}.{output}" for source, output in reversed(sources))
        lines += [f"  captured_value_monitor #(.INDEX({index}), .SOURCES({len(sources)})) u_capture{index} (",
                  "    .clk_core      (clk_core),",
                  f"    .capture_clock ({cell}.CLK),",
                  f"    .d             ({cell}.D),",
                  f"    .qn            ({cell}.QN),",
                  f"    .sources       ({{\n      {bits}\n    }})",
                  "  );",
                  ""]
    lines += ["endmodule", "", "bind quince_dlenc captured_value_probes u_captured_value_probes (.clk_core(clk_core));"]
    Path(path).write_text("\n".join(lines) + "\n")


def read_capture_test(log, status, count):
    """Differing and late captures and the edge counts of each capture monitor in one netlist test; problems that
    void the test."""
    text = Path(log).read_text(errors="replace").splitlines()
    edges, differ, problems = {}, [], []
    for line in text:
        if not line.startswith("CAPTURED"):
            continue
        match = CAPTURE_LINE.match(line)
        if not match:
            problems.append(f"unparsed monitor line: {line[:120]}")
        elif match.group(2):
            index = int(match.group(3))
            moved = [position for position, bit in enumerate(reversed(match.group(7))) if bit == "1"]
            differ.append((match.group(2), index, match.group(4), match.group(5), match.group(6), moved))
        else:
            index = int(match.group(8))
            if index in edges:
                problems.append(f"capture monitor {index} reported twice")
            edges[index] = tuple(int(match.group(group)) for group in (9, 10, 11, 12))
    if status != 0:
        problems.append(f"the simulator exited with {status}")
    if "BENCH PASS" not in text:
        problems.append(next((line for line in text if line.startswith("BENCH FAIL")), "no BENCH verdict"))
    missing = [index for index in range(count) if index not in edges]
    if missing:
        problems.append(f"{len(missing)} capture monitors gave no count, first {missing[0]}")
    stray = [index for index in edges if index >= count]
    if stray:
        problems.append(f"a capture monitor {stray[0]} that no probe file holds")
    return edges, differ, problems


def run_test(command, files, top, test, log):
    line = (command.replace("{files}", shlex.quote(str(files))).replace("{top}", top)
            .replace("{plusargs}", shlex.quote(test)))
    start = time.monotonic()
    with open(log, "w") as output:
        status = subprocess.run(line, shell=True, stdout=output, stderr=subprocess.STDOUT).returncode
    return status, time.monotonic() - start


def read_test(log, status, probes):
    """Edges, off-core rises and breaches of each probe in one test; problems that void the test."""
    text = Path(log).read_text(errors="replace").splitlines()
    edges, problems, breaches, counts = {}, [], [], {}
    for line in text:
        if not line.startswith("COINCIDENT"):
            continue
        match = MONITOR_LINE.match(line)
        if not match:
            problems.append(f"unparsed monitor line: {line[:120]}")
        elif match.group(2):
            breaches.append((match.group(2), int(match.group(3)), match.group(4), match.group(5), match.group(6)))
        elif match.group(7):
            counts[(match.group(7), int(match.group(8)))] = int(match.group(9))
        else:
            if match.group(10) in edges:
                problems.append(f"probe {match.group(10)} reported twice")
            edges[match.group(10)] = tuple(int(match.group(group)) for group in (11, 12, 13))
    if status != 0:
        problems.append(f"the simulator exited with {status}")
    if "BENCH PASS" not in text:
        verdict = next((line for line in text if line.startswith("BENCH FAIL")), "no BENCH verdict")
        problems.append(verdict)
    missing = [clock for clock in probes if clock not in edges]
    if missing:
        problems.append(f"{len(missing)} probes gave no count, first {missing[0]}")
    return edges, breaches, counts, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--work", required=True, help="folder for the probes, file list and simulation logs")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--monitor", default="tests/monitors/coincident_edge_monitor.sv")
    for netlist in NETLISTS:
        for scope in SCOPES:
            parser.add_argument(f"--{scope}-{netlist}", required=True, help=f"timer session, {scope}, {netlist}")
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top} and {plusargs} in place of the file list, top and test")
    parser.add_argument("--tests", default="", help="tests to run, comma separated; the bench's list if empty")
    parser.add_argument("--exclude", default="", help="bench runs left out, comma separated, each of them in the list")
    parser.add_argument("--netlist-simulator", required=True,
                        help="command for the synthesized netlists, with {files}, {top} and {plusargs}")
    parser.add_argument("--netlist-models", required=True,
                        help="cell and SRAM models for the netlist run, space separated; an option file (.f) is "
                             "taken whole")
    parser.add_argument("--replace", action="append", default=[], help="RTL=COPY: simulate COPY in place of RTL")
    parser.add_argument("--label", default="", help="what the run checks, for the report's first line")
    args = parser.parse_args()

    output = Path(args.output)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    label = f" ({args.label})" if args.label else ""
    failures = []
    lines = []

    def give_up(problem):
        output.write_text(f"FAIL  coincident edges{label}: the check could not run: {problem}\n")
        print(f"FAIL  coincident edges{label}: the check could not run: {problem}")
        sys.exit(1)

    # pairs
    try:
        sessions = {(scope, netlist): read_session(getattr(args, f"{scope}_{netlist}"))
                    for scope in SCOPES for netlist in NETLISTS}
    except CheckError as problem:
        give_up(problem)
    for key, session in sessions.items():
        if session["scope"] != key[0]:
            give_up(f"{session['path']} holds scope {session['scope']}, not {key[0]}")
        failures += [f"{key[0]} {key[1]}: {line}" for line in session["mismatch"]]

    for scope in SCOPES:
        failures += compare(sessions[(scope, "synth")], sessions[(scope, "final")], f"{scope} synthesized against final")

    # The flat sessions' pairs inside each copy must be the partition's own.
    partition = {(source, capture, family) for netlist in NETLISTS
                 for source, capture, family in sessions[("partition", netlist)]["pairs"]}
    for netlist in NETLISTS:
        for copy in COPIES:
            inside = set()
            for source, capture, family in sessions[("flat", netlist)]["pairs"]:
                if scope_of(source) == copy and scope_of(capture) == copy:
                    inside.add((strip_copy(source, copy), strip_copy(capture, copy), family))
            for pair in sorted(inside ^ partition):
                where = "flat only" if pair in inside else "partition only"
                failures.append(f"flat {netlist} {copy} against the partition: {where}: {pair[0]} -> {pair[1]} "
                                f"({pair[2]})")

    # probes: each partition pair in every copy, and the top's and crossing pairs of the flat sessions
    judged = {}
    for netlist in NETLISTS:
        for (source, capture, family), (clock, _) in sessions[("partition", netlist)]["pairs"].items():
            judged.setdefault(("dlenc_channel", source, capture, clock), set()).add(netlist)
        for (source, capture, family), (clock, _) in sessions[("flat", netlist)]["pairs"].items():
            level = level_of(source, capture)
            if not level.startswith("dlenc_channel"):
                judged.setdefault((level, source, capture, clock), set()).add(netlist)
    probes = defaultdict(list)
    watched = defaultdict(set)
    try:
        for level, source, capture, clock in judged:
            for copy in COPIES if level == "dlenc_channel" else ("",):
                signal = clock_signal(clock, copy)
                name = f"{copy}.{source}" if copy else source
                if name not in watched[signal]:
                    watched[signal].add(name)
                    probes[signal].append(name)
    except CheckError as problem:
        give_up(problem)
    probes = {clock: sorted(sources) for clock, sources in sorted(probes.items())}
    netlists = sorted({path for session in sessions.values() for path in session["netlists"].values()})
    write_probes(work / "coincident_edge_probes.sv", probes, netlists)

    # simulation
    design = json.loads(Path(args.design).read_text())
    replacements = dict(item.split("=", 1) for item in args.replace)
    unknown = set(replacements) - set(design["files"])
    if unknown:
        give_up(f"no RTL file {sorted(unknown)[0]} to replace")
    files = [replacements.get(path, path) for path in design["files"]] + design["bench"]["files"] + \
        [args.monitor, str(work / "coincident_edge_probes.sv")]
    for path in files:
        if not Path(path).is_file():
            give_up(f"missing simulation source {path}")
    file_list = work / "files.f"
    file_list.write_text("\n".join(files) + "\n")
    tests = [test for test in args.tests.split(",") if test] or \
        [plusarg.split("=", 1)[1] for plusarg in design["bench"]["plusargs"] if plusarg.startswith("+test=")]
    excluded = [test for test in args.exclude.split(",") if test]
    for test in excluded:
        if test not in tests:
            give_up(f"no test {test} to leave out")
    tests = [test for test in tests if test not in excluded]
    if not tests:
        give_up("no test to run")

    totals = {clock: [0, 0, 0] for clock in probes}
    breaches = []
    changes = defaultdict(int)
    test_rows = []
    for test in tests:
        log = work / f"{test}.log"
        status, seconds = run_test(args.simulator, file_list, design["bench"]["top"], f"+test={test}", log)
        edges, found, counts, problems = read_test(log, status, probes)
        failures += [f"test {test}: {problem}" for problem in problems]
        for clock, values in edges.items():
            if clock not in totals:
                failures.append(f"test {test}: a probe on {clock}, which no pair names")
                continue
            for index, value in enumerate(values):
                totals[clock][index] += value
        for clock, index, when, before, after in found:
            if clock in probes and index < len(probes[clock]):
                breaches.append((test, probes[clock][index], clock, when, before, after))
            else:
                failures.append(f"test {test}: breach on probe {clock} bit {index}, which no pair names")
        for (clock, index), count in counts.items():
            if clock in probes and index < len(probes[clock]):
                changes[(test, probes[clock][index], clock)] += count
        test_rows.append((test, status, seconds, sum(values[0] for values in edges.values()),
                          "; ".join(problems) or "bench passed"))

    # captured values on the synthesized netlists
    # The bench runs again on both levels' synthesized netlists, with the RTL's own cell and SRAM models swapped
    # for those of the netlist run. These findings explain the breaches and do not change the verdict.
    flat_synth = sessions[("flat", "synth")]
    groups = capture_groups(flat_synth)
    capture_names = [rtl_name(capture)[0] for capture, _ in groups]
    source_names = [[source_signal(source, [output]) for source, output in sources] for _, sources in groups]
    netlist_files = []
    for model in args.netlist_models.split():
        if not Path(model).is_file():
            give_up(f"missing netlist model {model}")
        netlist_files += ["-f", model] if model.endswith(".f") else [model]
    for path in [flat_synth["netlists"][name] for name in ("channel_netlist", "top_netlist")]:
        if not Path(path).is_file():
            give_up(f"missing synthesized netlist {path}")
        netlist_files.append(path)
    bench_models = [path for path in design["bench"]["files"] if path.startswith("tb/models/")]
    netlist_files += [path for path in design["bench"]["files"] if path not in bench_models]
    netlist_files += ["tests/monitors/captured_value_monitor.sv", str(work / "captured_value_probes.sv")]
    write_capture_probes(work / "captured_value_probes.sv", groups, sorted(flat_synth["netlists"].values()))
    netlist_list = work / "netlist_files.f"
    netlist_list.write_text("\n".join(netlist_files) + "\n")
    capture_totals = [[0, 0, 0, 0] for _ in groups]
    differing = []
    netlist_rows = []
    for test in tests:
        log = work / f"netlist_{test}.log"
        status, seconds = run_test(args.netlist_simulator, netlist_list, design["bench"]["top"], f"+test={test}", log)
        edges, found, problems = read_capture_test(log, status, len(groups))
        failures += [f"netlist test {test}: {problem}" for problem in problems]
        for index, values in edges.items():
            if index < len(groups):
                for position, value in enumerate(values):
                    capture_totals[index][position] += value
        for kind, index, when, before, taken, moved in found:
            if index >= len(groups) or any(position >= len(source_names[index]) for position in moved):
                failures.append(f"netlist test {test}: a {kind.lower()} capture {index} that no probe file holds")
                continue
            differing.append((kind, capture_names[index], test, when, before, taken,
                              [source_names[index][position] for position in moved]))
        netlist_rows.append((test, status, seconds, sum(values[0] for values in edges.values()),
                             sum(values[2] for values in edges.values()), sum(values[3] for values in edges.values()),
                             "; ".join(problems) or "bench passed"))
    for index, (edges, off_core, _, _) in enumerate(capture_totals):
        if edges == 0:
            failures.append(f"netlist: capture {capture_names[index]} was never clocked on a clk_core rise, so its "
                            f"value was not compared")
        if off_core:
            failures.append(f"netlist: capture {capture_names[index]} was clocked {off_core} times away from a "
                            f"clk_core rise")

    for clock, (edges, off_core, _) in totals.items():
        if edges == 0:
            failures.append(f"no rise of {clock} fell on a clk_core rise in any test, so its sources were not judged")
        if off_core:
            failures.append(f"{clock} rose {off_core} times away from a clk_core rise")
    # one line a register, its bits and the four copies together
    grouped = defaultdict(lambda: [set(), 0, set()])
    for (test, source, clock), count in changes.items():
        register = re.sub(r"\[\d+\]", "[]", source.split(".", 1)[1] if source.startswith("u_ch") else source)
        family = clock.rsplit(".", 1)[1]
        grouped[(register, family)][0].add(source)
        grouped[(register, family)][1] += count
        grouped[(register, family)][2].add(test)
    for (register, family), (bits, count, tests_seen) in sorted(grouped.items()):
        failures.append(f"{register}: {len(bits)} source bits changed on {count} rises of their {family} "
                        f"({', '.join(sorted(tests_seen))})")

    # report
    pair_count = {key: len(session["pairs"]) for key, session in sessions.items()}
    sources = len({name for names in probes.values() for name in names})
    verdict = "FAIL" if failures else "PASS"
    summary = (f"{verdict}  coincident edges{label}: {len(judged)} register pairs judged, {sources} source bits "
               f"watched on {len(probes)} divided clocks in {len(tests)} tests, "
               f"{len({source for _, source, _ in changes})} source bits changed on a capturing edge; on the "
               f"synthesized netlists {sum(1 for values in capture_totals if values[2])} of {len(groups)} capture "
               f"registers took a value other than their D before the clk_core edge, on "
               f"{sum(values[2] for values in capture_totals)} edges, and "
               f"{sum(1 for values in capture_totals if values[3])} had a D that changed only after their clock")
    lines = [summary, ""]
    if excluded:
        lines += [f"Bench runs left out: {', '.join(excluded)}", ""]
    if failures:
        lines += ["Failures"] + [f"  {failure}" for failure in failures[:200]]
        if len(failures) > 200:
            lines.append(f"  and {len(failures) - 200} more")
        lines.append("")
    if breaches:
        first = {}
        for test, source, clock, when, before, after in breaches:
            first.setdefault((source, clock), (test, when, before, after))
        lines += ["Breaches, the first of each source bit (source, capture clock, test, time in ns, value before "
                  "and after the edge, rises it changed on in all tests)"]
        totals_by_source = defaultdict(int)
        for (_, source, clock), count in changes.items():
            totals_by_source[(source, clock)] += count
        lines += [f"  {source} {clock} {test} {when} {before} -> {after} {totals_by_source[(source, clock)]}"
                  for (source, clock), (test, when, before, after) in sorted(first.items())]
        lines.append("")
    for kind, title in (("DIFFER", "Captured values that differ, on the synthesized netlists in zero delay (capture "
                                   "register, test, time in ns, D before the clk_core edge, value taken, sources "
                                   "that changed on that edge; at most 20 edges a register and test)"),
                        ("LATE", "Late data, where the register held its value, a source changed and its D changed "
                                 "after its clock in the same zero-delay step (capture register, test, time in ns, D before the "
                                 "clk_core edge, D after the step, sources that changed on that edge; at most 20 "
                                 "edges a register and test)")):
        lines.append(title)
        rows = [row[1:] for row in differing if row[0] == kind]
        if not rows:
            lines.append("  none")
        for capture, test, when, before, value, moved in rows:
            lines.append(f"  {capture} {test} {when} {before} -> {value} {','.join(moved) or 'no source changed'}")
        lines.append("")
    lines += ["Capture registers with a differing value or late data (coincident edges, edges that differ, "
              "late edges, over all tests)"]
    for index, (edges, _, count, late) in enumerate(capture_totals):
        if count or late:
            lines.append(f"  {capture_names[index]} {edges} {count} {late}")
    lines += ["", "Netlist tests (the bench on both levels' synthesized netlists, a monitor on each capture register)",
              f"  {'test':14} {'exit':>4} {'seconds':>8} {'capture edges':>14} {'differ':>7} {'late':>7}  result"]
    for test, status, seconds, edges, count, late, result in netlist_rows:
        lines.append(f"  {test:14} {status:4} {seconds:8.1f} {edges:14} {count:7} {late:7}  {result}")
    lines.append("")
    lines += ["Netlists", *[f"  {path}" for path in netlists], "",
              "Register pairs by session (the flat sessions hold both levels and the four copies)",
              f"  {'session':22} {'pairs':>7}  timer counts"]
    for (scope, netlist), session in sessions.items():
        lines.append(f"  {scope + ' ' + netlist:22} {pair_count[(scope, netlist)]:7}  {session.get('counts', '')}")
    by_level = defaultdict(lambda: defaultdict(int))
    for (level, source, capture, clock), found_in in judged.items():
        group = level.split(" ")[0]
        for netlist in found_in:
            by_level[group][netlist] += 1
    lines += ["", "Register pairs judged, by level and netlist",
              f"  {'level':16} {'synth':>7} {'final':>7}"]
    for group in ("dlenc_channel", "quince_dlenc", "crossing"):
        lines.append(f"  {group:16} {by_level[group]['synth']:7} {by_level[group]['final']:7}")
    lines += ["", "Tests (the bench's own runs, with the probes bound into quince_dlenc)",
              f"  {'test':14} {'exit':>4} {'seconds':>8} {'coincident edges':>17}  result"]
    for test, status, seconds, edges, result in test_rows:
        lines.append(f"  {test:14} {status:4} {seconds:8.1f} {edges:17}  {result}")
    lines += ["", "Coincident edges observed by each divided clock over all tests",
              f"  {'capture clock':34} {'sources':>7} {'edges':>9} {'off core':>8} {'changes':>8}"]
    for clock, (edges, off_core, changed) in totals.items():
        lines.append(f"  {clock:34} {len(probes[clock]):7} {edges:9} {off_core:8} {changed:8}")
    lines += ["", "Pairs judged (source, capture, capture clock, level, netlists, coincident edges of the capture "
              "clock; a partition pair is watched in each copy)"]
    for (level, source, capture, clock), found_in in sorted(judged.items()):
        if level == "dlenc_channel":
            counts = "/".join(str(totals[clock_signal(clock, copy)][0]) for copy in COPIES)
        else:
            counts = str(totals[clock_signal(clock, "")][0])
        lines.append(f"  {source}  {capture}  {clock}  {level}  {'+'.join(sorted(found_in))}  {counts}")
    output.write_text("\n".join(lines) + "\n")
    print(summary)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
