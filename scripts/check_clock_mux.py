#!/usr/bin/env python3
"""Prove on the netlists that each divider mux passes clk_core_gated in shift, whatever its divider does."""

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

MUXES = ("div2", "div4")
CORNER_LIBRARIES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


class Unproved(Exception):
    pass


def read_cells(platform):
    """{cell: {pin: (direction, function)}} from the slow corner's Liberty."""
    cells = {}
    folder = Path(platform) / "lib" / "NLDM"
    paths = [path for group in CORNER_LIBRARIES for path in folder.glob(f"asap7sc7p5t_{group}_*VT_SS_nldm_*.lib*")]
    if len(paths) < len(CORNER_LIBRARIES):
        raise Unproved(f"too few Liberty files under {folder}")
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                line = line.strip()
                if line.startswith("cell ("):
                    cell = line[6:line.index(")")].strip().strip('"')
                    cells[cell] = {}
                elif line.startswith("pin (") and cell:
                    pin = line[5:line.index(")")].strip().strip('"')
                    cells[cell][pin] = ["input", None]
                elif line.startswith("direction") and cell and pin:
                    cells[cell][pin][0] = line.split(":")[1].strip(" ;")
                elif line.startswith("function") and cell and pin:
                    cells[cell][pin][1] = line.split(":", 1)[1].strip(' ;"')
    return cells


def read_netlist(path, module):
    """Instances of one module: {name: (cell, {pin: net})}, and the module's ports."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        raise Unproved(f"{path} has no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    header, _, body = body.partition(";")
    ports = set(re.findall(r"\b(\w+)\b", header))
    instances = {}
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        cell, name, pins = match.groups()
        instances[name.lstrip("\\").strip()] = (cell, {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(pins)})
    return instances, ports


def evaluate(function, values):
    """Liberty function with !, ', *, &, +, |, ^, juxtaposition and parentheses."""
    tokens = re.findall(r"\w+|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = expression()
            if take() != ")":
                raise Unproved(f"unbalanced function '{function}'")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise Unproved(f"function '{function}' names '{token}'")
        while peek() == "'":
            take()
            value = not value
        return value

    def product():
        value = primary()
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def expression():
        value = product()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = product()
            value = (value or other) if operator != "^" else (value != other)
        return value

    result = expression()
    if position != len(tokens):
        raise Unproved(f"function '{function}' not read to its end")
    return result


def prove_level(label, path, module, cells):
    """Failures and report lines for the two divider muxes of one level."""
    instances, ports = read_netlist(path, module)
    drivers, loads = {}, {}
    for name, (cell, pins) in instances.items():
        if cell not in cells:
            continue
        for pin, net in pins.items():
            direction = cells[cell].get(pin, ["input"])[0]
            (drivers.setdefault if direction == "output" else loads.setdefault)(net, []).append((name, pin))

    def root(net):
        """The net's source through buffers and inverters: (kind, polarity)."""
        inverted = False
        for _ in range(200):
            if net in ports:
                return f"port {net}", inverted
            sources = drivers.get(net, [])
            if len(sources) != 1:
                raise Unproved(f"{label}: net {net} has {len(sources)} drivers")
            name, pin = sources[0]
            if name == "u_clock_root/u_root_gate/u_icg":
                return "clk_core_gated", inverted
            cell, pins = instances[name]
            inputs = [other for other, (direction, _) in cells[cell].items() if direction == "input" and other in pins]
            function = cells[cell][pin][1] or ""
            if re.fullmatch(r"u_clock_root/u_div[24]_buf/u_buf", name):
                return name.split("/")[1][2:6], inverted
            if len(inputs) != 1 or function.replace(" ", "") not in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'"):
                return f"{cell} {name}", inverted
            inverted ^= function.replace(" ", "") != inputs[0]
            net = pins[inputs[0]]
        raise Unproved(f"{label}: no source found for {net}")

    failures, lines, passed = [], [], 0
    for divider in MUXES:
        count = len(failures)
        buffer = f"u_clock_root/u_{divider}_buf/u_buf"
        prefix = f"u_clock_root/u_{divider}_mux/"
        if buffer not in instances:
            raise Unproved(f"{label}: no {buffer}")
        buffer_cell, buffer_pins = instances[buffer]
        divided = next(net for pin, net in buffer_pins.items() if cells[buffer_cell][pin][0] == "output")
        strays = [name for name, _ in loads.get(divided, []) if not name.startswith(prefix)]
        if strays:
            failures.append(f"{label}: the {divider} divider also drives {', '.join(sorted(strays)[:4])}")

        # the mux's cells, its inputs from outside and its output
        members = {name: instances[name] for name in instances if name.startswith(prefix)}
        if not members:
            raise Unproved(f"{label}: no cells under {prefix}")
        inner = {net for cell, pins in members.values() for pin, net in pins.items() if cells[cell][pin][0] == "output"}
        outside = {net for cell, pins in members.values() for pin, net in pins.items()
                   if cells[cell][pin][0] == "input" and net not in inner}
        outputs = [net for net in inner if any(not name.startswith(prefix) for name, _ in loads.get(net, []))]
        if len(outputs) != 1:
            raise Unproved(f"{label}: {prefix} drives {len(outputs)} nets outside itself")
        sources = {net: root(net) for net in outside}
        kinds = {kind for kind, _ in sources.values()}
        expected = {"port test_mode", "clk_core_gated", divider}
        if kinds != expected:
            raise Unproved(f"{label}: {prefix} takes {', '.join(sorted(kinds))}, expected {', '.join(sorted(expected))}")

        # every value of clk_core_gated and the divider, with test_mode at 1 and at 0
        order = [name for name in members]

        def output(test_mode, clock, divided_value):
            start = {"port test_mode": test_mode, "clk_core_gated": clock, divider: divided_value}
            nets = {net: start[kind] != inverted for net, (kind, inverted) in sources.items()}
            for _ in range(len(order)):
                for name in order:
                    cell, pins = members[name]
                    known = {pin: nets[net] for pin, net in pins.items() if cells[cell][pin][0] == "input" and net in nets}
                    for pin, net in pins.items():
                        if cells[cell][pin][0] == "output" and net not in nets and len(known) == sum(
                                1 for other in pins if cells[cell][other][0] == "input"):
                            nets[net] = evaluate(cells[cell][pin][1], known)
            if outputs[0] not in nets:
                raise Unproved(f"{label}: {prefix} output not reached")
            return nets[outputs[0]]

        rows = list(itertools.product((False, True), repeat=2))
        shift = all(output(True, clock, value) == clock for clock, value in rows)
        functional = all(output(False, clock, value) == value for clock, value in rows)
        lines.append(f"  {label} u_{divider}_mux ({len(members)} cells): test_mode 1 gives clk_core_gated "
                     f"{'for every divider value' if shift else 'NOT for every divider value'}; test_mode 0 gives "
                     f"{'the divider' if functional else 'NOT the divider'}")
        if not shift:
            failures.append(f"{label}: u_{divider}_mux depends on the {divider} divider with test_mode at 1")
        if not functional:
            failures.append(f"{label}: u_{divider}_mux does not pass the {divider} divider with test_mode at 0")
        passed += len(failures) == count
    return failures, lines, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--channel", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        cells = read_cells(args.platform)
        failures, lines, passed = [], [], 0
        for label, path, module in (("dlenc_channel", args.channel, "dlenc_channel"),
                                    ("quince_dlenc", args.top, "quince_dlenc")):
            level_failures, level_lines, level_passed = prove_level(label, path, module, cells)
            failures += level_failures
            lines += level_lines
            passed += level_passed
    except (Unproved, OSError, StopIteration, KeyError) as problem:
        head = f"FAIL clock mux proof could not be made: {problem!r}"
        Path(args.output).write_text(head + "\n")
        print(head)
        sys.exit(1)

    verdict = "FAIL" if failures else "PASS"
    head = (f"{verdict} clock mux: {passed} of 4 divider muxes pass clk_core_gated with test_mode at 1 for every "
            "divider value, pass the divider with test_mode at 0, and are all that their divider drives")
    text = [head, "", f"Netlists: {args.channel} and {args.top}", "Cases (all four values of clk_core_gated and the divider):"]
    text += lines
    if failures:
        text += ["", f"Failures ({len(failures)})"] + [f"  {failure}" for failure in failures]
    Path(args.output).write_text("\n".join(text) + "\n")
    print(head)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
