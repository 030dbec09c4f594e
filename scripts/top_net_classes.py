#!/usr/bin/env python3
"""The top's buffers and nets by the link they serve, from its DEF.

Each net is traced back through all combinational cells (buffers included) to the registers,
macros and ports that start its paths, and forward to the pins that end them. The units of
those start and end points, and the kind of end pin, give the net its class; a buffer or delay
cell takes the class of the net that it drives. Wire length per layer comes from the DEF's
routed wires and power from a per-instance power listing.
"""

import argparse
import re
import sys
import threading
from collections import Counter, defaultdict
from pathlib import Path

from layout_cells import LayoutError, read_lefs

BUFFER = re.compile(r"^(BUF|HB)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = re.compile(r"^TIE")
UNIT = re.compile(r"^u_([a-z_]+?)\d*\\/")
RESET_NAME = re.compile(r"(?<![a-z])rst|in_reset")

# top-level registers outside any unit
TOP_REGISTERS = [
    (re.compile(r"^offset_"), "config"),
    (re.compile(r"^(clk_enable|div_clear)_reg"), "clock_control"),
    (re.compile(r"^(top_idle|ingress_pending_any)"), "status"),
]

PORT_GROUPS = [
    (re.compile(r"^ing_ready"), "ing_ready"),
    (re.compile(r"^ing_"), "ing"),
    (re.compile(r"^egr\d_ready"), "egr_ready"),
    (re.compile(r"^egr\d_"), "egr"),
    (re.compile(r"^h(sel|write|ready|addr|trans|size|burst|prot|wdata|readyout|resp|rdata)"), "ahb"),
    (re.compile(r"^(clk_core|clk_fh|hclk)$"), "clock"),
    (re.compile(r"^(rst_n|fh_rst_n|hresetn)$"), "reset"),
    (re.compile(r"^(scan_en|scan_in|scan_out|test_mode)"), "scan"),
]

PARTITION_PINS = [
    (re.compile(r"^clk_core$"), "clock"),
    (re.compile(r"^(scan_|test_mode)"), "scan"),
    (re.compile(r"^core_rst_n$"), "reset"),
    (re.compile(r"^(clk_enable|div_clear)$"), "clock_control"),
    (re.compile(r"^dist_"), "dist"),
    (re.compile(r"^grid_"), "grid"),
    (re.compile(r"^chan_idle$"), "status"),
]

CLASSES = [
    ("ingress", "ingress lanes: west ports, ingress FIFOs, distributor input"),
    ("distributor", "distributor links into the partitions"),
    ("grid", "partition grid links to the rings"),
    ("ring_read", "ring reads, readers and egress FIFO writes"),
    ("egress", "egress FIFO storage, read multiplexers, east ports"),
    ("ahb", "AHB and configuration fan-out"),
    ("scan", "scan and test_mode"),
    ("reset", "reset"),
    ("clock", "clock"),
    ("clock_control", "root-gate controls to the partitions"),
    ("status", "idle and status to the root gates"),
    ("internal", "inside one unit"),
    ("other", "other"),
]


def read_lef_pins(paths):
    """{macro: {pin: direction}} from LEF files"""
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) == 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif len(words) == 2 and words[0] == "END" and words[1] == pin:
                pin = None
            elif len(words) == 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return pins


def def_statements(text, section):
    """The statements of a DEF section, each joined onto one line"""
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise LayoutError(f"no {section} section")
    statements = [" ".join(part.split()) for part in re.split(r";\s*\n", match.group(2)) if part.strip()]
    if len(statements) != int(match.group(1)):
        raise LayoutError(f"{section}: {len(statements)} statements read, the section counts {match.group(1)}")
    return statements


def wire_lengths(routing, units):
    """{layer: um} of a net's routed wires, patches and vias left out"""
    lengths = Counter()
    for chunk in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", routing)[1:]:
        words = chunk.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", chunk.split(" RECT ")[0])
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                lengths[layer] += (abs(nx - x) + abs(ny - y)) / units
            x, y = nx, ny
    return lengths


def read_layout(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE).group(1))
    components = {}
    places = {}
    for statement in def_statements(text, "COMPONENTS"):
        match = re.match(r"^- (\S+) (\S+)", statement)
        if not match:
            raise LayoutError(f"unparsed component '{statement[:80]}'")
        components[match.group(1)] = match.group(2)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if place:
            places[match.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units)
    ports = {}
    for statement in def_statements(text, "PINS"):
        match = re.match(r"^- (\S+) .*\+ DIRECTION (\S+)", statement)
        if not match:
            raise LayoutError(f"unparsed pin '{statement[:80]}'")
        ports[match.group(1)] = match.group(2)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if place:
            places["PIN " + match.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units)
    nets = {}
    for statement in def_statements(text, "NETS"):
        match = re.match(r"^- (\S+) (.*)$", statement)
        if not match:
            raise LayoutError(f"unparsed net '{statement[:80]}'")
        name, rest = match.groups()
        head, _, routing = rest.partition("+ ROUTED")
        connections = re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0])
        nets[name] = (connections, wire_lengths("+ ROUTED" + routing, units) if routing else Counter())
    return components, ports, nets, places


def group_of(name, table):
    for pattern, group in table:
        if pattern.search(name):
            return group
    return None


class Design:
    def __init__(self, components, ports, nets, lef_pins, macros):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.lef_pins = lef_pins
        self.macros = macros
        self.driver = {}
        self.sinks = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for net, (connections, _) in nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.sinks[net].append(("PIN", pin))
                    continue
                master = components.get(inst)
                if master is None:
                    raise LayoutError(f"net {net} names {inst}, which is no component")
                direction = lef_pins.get(master, {}).get(pin)
                if direction is None:
                    raise LayoutError(f"{master} has no pin {pin} in the LEFs")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.outputs[inst].append(net)
                else:
                    self.sinks[net].append((inst, pin))
                    self.inputs[inst].append(net)
        self.fanin_memo = {}
        self.fanout_memo = {}

    def kind(self, inst):
        master = self.components[inst]
        if self.macros[master][2].startswith("BLOCK"):
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        if TIE.match(master):
            return "tie"
        return "logic"

    def unit(self, inst):
        if inst.startswith("u_ch") and "\\/" not in inst:
            return "partition"
        match = UNIT.match(inst)
        if match:
            return {"ingress": "ingress", "egress": "egress", "ring": "ring", "reader": "reader",
                    "distributor": "distributor", "regs": "ahb", "reset_control": "reset",
                    "clock_control": "clock_control", "clock_root": "clock", "wake_sync": "status"}.get(
                match.group(1), match.group(1))
        if RESET_NAME.search(inst):
            return "reset"
        return group_of(inst, TOP_REGISTERS) or "top"

    def start_point(self, net):
        """(unit, role) where the net's paths start, for a register, macro, port or tie driver"""
        inst, pin = self.driver[net]
        if inst == "PIN":
            return ("port", group_of(pin, PORT_GROUPS) or "other")
        unit = self.unit(inst)
        if unit == "partition":
            return ("partition", group_of(pin, PARTITION_PINS) or "other")
        if self.kind(inst) == "tie":
            return ("const", "tie")
        if RESET_NAME.search(inst):
            return ("reset", "register")
        if self.components[inst].startswith("ICG") or unit == "clock":
            return ("clock", "gate")
        return (unit, "register")

    def end_point(self, inst, pin):
        if inst == "PIN":
            return ("port", group_of(pin, PORT_GROUPS) or "other")
        unit = self.unit(inst)
        if unit == "partition":
            return ("partition", group_of(pin, PARTITION_PINS) or "other")
        if pin in ("CLK", "clk"):
            return (unit, "clock")
        if pin in ("SI", "SE"):
            return (unit, "scan")
        if pin in ("SETN", "RESETN"):
            return (unit, "reset")
        return (unit, "data")

    def through(self, inst):
        return inst != "PIN" and self.kind(inst) == "logic"

    def fanin(self, net):
        """frozenset of start points behind a net"""
        if net in self.fanin_memo:
            return self.fanin_memo[net]
        if net not in self.driver:
            points = frozenset([("none", "undriven")])
        elif not self.through(self.driver[net][0]):
            points = frozenset([self.start_point(net)])
        else:
            self.fanin_memo[net] = None
            found = set()
            for source in self.inputs[self.driver[net][0]]:
                behind = self.fanin(source)
                if behind is None:
                    raise LayoutError(f"combinational loop through {self.driver[net][0]}")
                found |= behind
            points = frozenset(found)
        self.fanin_memo[net] = points
        return points

    def fanout(self, net):
        """frozenset of end points ahead of a net"""
        if net in self.fanout_memo:
            if self.fanout_memo[net] is None:
                raise LayoutError(f"combinational loop at {net}")
            return self.fanout_memo[net]
        self.fanout_memo[net] = None
        found = set()
        for inst, pin in self.sinks[net]:
            if self.through(inst):
                for target in self.outputs[inst]:
                    found |= self.fanout(target)
            else:
                found.add(self.end_point(inst, pin))
        self.fanout_memo[net] = frozenset(found)
        return self.fanout_memo[net]


def classify_net(starts, ends):
    """class of a net from its start and end points"""
    start_units = {unit for unit, _ in starts}
    roles = {role for _, role in ends}
    data_ends = {(unit, role) for unit, role in ends if role not in ("clock", "scan")}
    # test_mode reaches clock pins through the clock muxes, so a clock net is
    # told by where it starts, not by its ends
    clock_starts = {unit for unit, role in starts if (unit, role) not in (("port", "scan"), ("const", "tie"))}
    if clock_starts == {"clock"} or ("port", "clock") in starts:
        return "clock"
    if not data_ends and "scan" in roles:
        return "scan"
    if starts and start_units <= {"port", "const"} and {role for _, role in starts} <= {"scan", "tie"}:
        return "scan"
    data_roles = {role for _, role in data_ends}
    if data_ends and data_roles <= {"reset"}:
        return "reset"
    # test_mode muxes the synchronized resets in shift, so it may join them
    if starts & {("reset", "register"), ("port", "reset")} and all(
            unit in ("reset", "const") or (unit, role) in (("port", "reset"), ("port", "scan")) for unit, role in starts):
        return "reset"
    end_units = {unit for unit, role in data_ends if unit != "port"}
    start_ports = {role for unit, role in starts if unit == "port"}
    end_ports = {role for unit, role in data_ends if unit == "port"}
    start_parts = {role for unit, role in starts if unit == "partition"}
    end_parts = {role for unit, role in data_ends if unit == "partition"}
    if end_parts and end_parts <= {"clock_control"} or start_units == {"clock_control"}:
        return "clock_control"
    if "dist" in end_parts or "dist" in start_parts:
        return "distributor"
    if "grid" in start_parts or ("grid" in end_parts and "ring" in start_units):
        return "grid"
    if (start_units & {"ingress"} or "ing" in start_ports) and (end_units & {"ingress", "distributor"}
                                                               or "ing_ready" in end_ports):
        return "ingress"
    if "distributor" in start_units and "ingress" in end_units:
        return "ingress"
    if ((start_units & {"ring", "reader"} and end_units & {"reader", "egress"})
            or ("egress" in start_units and "reader" in end_units) or ("reader" in start_units and "ring" in end_units)):
        return "ring_read"
    if (start_units & {"egress"} or "egr_ready" in start_ports) and (end_units & {"egress"} or "egr" in end_ports):
        return "egress"
    if (start_units | end_units) & {"ahb", "config"} or (start_ports | end_ports) & {"ahb"}:
        return "ahb"
    if "status" in end_units or "status" in start_parts or "status" in end_parts:
        return "status"
    # a synchronous reset or test_mode that joins a unit's own logic leaves it internal
    units = {unit for unit, role in starts if unit not in ("const", "reset") and (unit, role) != ("port", "scan")}
    units |= end_units
    if len(units) == 1 and "port" not in units and "top" not in units:
        return "internal"
    return "other"


def read_power(path):
    """{instance: total W} from the per-instance power listing"""
    power = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1].strip() != "complete":
        raise LayoutError(f"{path} does not end with 'complete'")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] in ("complete", "#"):
            continue
        if words[0] == "instance" and len(words) == 6:
            power[words[1].replace("\\", "")] = float(words[5])
        elif words[0] not in ("window", "unannotated_drivers", "annotation", "scope"):
            raise LayoutError(f"{path}:{number}: unparsed line '{line[:80]}'")
    if not power:
        raise LayoutError(f"{path} lists no instance power")
    return power


def read_layer_rc(path):
    """{layer: (ohm/um, fF/um)} from the platform's set_layer_rc lines"""
    rc = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            rc[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        match = re.match(r"^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            rc[f"set_wire_rc -{match.group(1)}"] = (float(match.group(2)), float(match.group(3)))
    if not rc:
        raise LayoutError(f"{path} sets no layer RC")
    return rc


def table(rows, header, labels=1):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = []
    for index, row in enumerate([header] + rows):
        lines.append("  ".join(str(cell).ljust(width) if column < labels else str(cell).rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--origins", required=True, help="origins listing of top_cells_report.py")
    parser.add_argument("--power", help="per-instance power listing; without it no power column")
    parser.add_argument("--layer-rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--long", type=float, default=100.0, help="net length in um from which a net counts as long")
    parser.add_argument("--output", required=True)
    parser.add_argument("--buffers", help="writes each buffer's name, class and origin here")
    args = parser.parse_args()

    try:
        macros, _ = read_lefs(args.lef)
        lef_pins = read_lef_pins(args.lef)
        components, ports, nets, places = read_layout(args.def_file)
        design = Design(components, ports, nets, lef_pins, macros)
        origins = {}
        for line in Path(args.origins).read_text().splitlines():
            name, master, origin = line.split()
            origins[name] = origin
        power = read_power(args.power) if args.power else None
        layer_rc = read_layer_rc(args.layer_rc)
        net_class = {}
        for net in nets:
            if net not in design.driver and not design.sinks[net]:
                continue
            net_class[net] = classify_net(design.fanin(net), design.fanout(net))
    except (LayoutError, OSError, ValueError) as problem:
        Path(args.output).write_text(f"FAIL net classes could not be made: {problem}\n")
        print(f"FAIL net classes could not be made: {problem}")
        return 1

    own = {name for name in components if name in origins}
    missing = own ^ set(origins)
    buffer_class = {}
    for name in own:
        if BUFFER.match(components[name]):
            outputs = design.outputs[name]
            buffer_class[name] = net_class[outputs[0]] if outputs else "other"

    def area(name):
        width, height, _ = macros[components[name]]
        return width * height

    counts = Counter()
    areas = Counter()
    powers = Counter()
    power_missing = []
    # The timer gives names without the DEF's escapes.
    for name, key in buffer_class.items():
        counts[key] += 1
        areas[key] += area(name)
        if power is not None:
            powers[key] += power.get(name.replace("\\", ""), 0.0)
    if power is not None:
        power_missing = sorted(name for name in own if name.replace("\\", "") not in power)
    net_counts = Counter()
    net_lengths = Counter()
    buffered_lengths = Counter()
    layer_lengths = defaultdict(Counter)
    long_nets = defaultdict(list)
    for net, key in net_class.items():
        _, lengths = nets[net]
        length = sum(lengths.values())
        net_counts[key] += 1
        net_lengths[key] += length
        layer_lengths[key].update(lengths)
        driver = design.driver.get(net, ("", ""))[0]
        if driver in buffer_class:
            buffered_lengths[key] += length
        if length >= args.long:
            long_nets[key].append((length, net, lengths))

    lines = [f"Top nets and buffers by class, from {args.def_file}",
             "(a net's class comes from the units of the registers, macros and ports at the two ends of its paths,",
             " traced through all combinational cells; a buffer or delay cell takes the class of the net it drives)",
             ""]
    rows = []
    for key, label in CLASSES:
        row = [label, counts[key], f"{areas[key]:.1f}"]
        if power is not None:
            row.append(f"{powers[key] * 1e3:.3f}")
        row += [net_counts[key], f"{net_lengths[key] / 1e3:.1f}", f"{buffered_lengths[key] / 1e3:.1f}"]
        rows.append(row)
    total = ["total", sum(counts.values()), f"{sum(areas.values()):.1f}"]
    if power is not None:
        total.append(f"{sum(powers.values()) * 1e3:.3f}")
    total += [sum(net_counts.values()), f"{sum(net_lengths.values()) / 1e3:.1f}",
              f"{sum(buffered_lengths.values()) / 1e3:.1f}"]
    rows.append(total)
    header = ["class", "buffers", "buffer um2"] + (["buffer mW"] if power is not None else []) + \
        ["nets", "wire mm", "buffer-driven mm"]
    lines += table(rows, header)
    lines.append("")
    if power is not None:
        all_own = sum(power.get(name.replace("\\", ""), 0.0) for name in own)
        lines.append(f"Buffer power is each buffer's own internal, switching (its output net) and leakage power at "
                     f"full load, typical corner; all {len(own)} own cells draw {all_own * 1e3:.3f} mW in the same run.")
        if power_missing:
            lines.append(f"FAIL {len(power_missing)} own cells are missing from the power listing, such as "
                         + ", ".join(power_missing[:5]))
    else:
        lines.append("No power listing was given, so the table has no power column.")
    if missing:
        lines.append(f"{len(missing)} names differ between the origins listing and the DEF, such as "
                     + ", ".join(sorted(missing)[:5]))

    # buffers by class and origin
    lines.append("")
    lines.append("Buffers by class and origin")
    lines.append("")
    origin_keys = sorted({origins[name] for name in buffer_class})
    by_origin = defaultdict(Counter)
    for name, key in buffer_class.items():
        by_origin[key][origins[name]] += 1
    rows = [[label] + [by_origin[key][origin] for origin in origin_keys] for key, label in CLASSES]
    lines += table(rows, ["class"] + origin_keys)

    # wire by layer
    layers = sorted({layer for counter in layer_lengths.values() for layer in counter},
                    key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
    lines.append("")
    lines.append("Routed wire by class and layer, mm")
    lines.append("")
    rows = [[label] + [f"{layer_lengths[key][layer] / 1e3:.1f}" for layer in layers] for key, label in CLASSES]
    lines += table(rows, ["class"] + layers)

    lines.append("")
    lines.append("Wire RC that the estimates take: per layer where routes are known (set_layer_rc), and one value")
    lines.append("for all signal or clock wires from placement alone (set_wire_rc), from the platform's settings")
    lines.append("")
    rows = [[layer, f"{rc[0]:.4f}", f"{rc[1]:.4f}", f"{rc[0] * rc[1] * 1e3:.2f}"] for layer, rc in layer_rc.items()]
    lines += table(rows, ["layer", "ohm/um", "fF/um", "RC fs/um2"])

    lines.append("")
    lines.append(f"Nets of {args.long:.0f} um or longer, by class: count, length and layers")
    lines.append("")
    rows = []
    for key, label in CLASSES:
        found = long_nets[key]
        if not found:
            continue
        share = Counter()
        for _, _, lengths in found:
            share.update(lengths)
        total_length = sum(length for length, _, _ in found)
        layers_used = ", ".join(f"{layer} {100 * share[layer] / total_length:.0f}%"
                                for layer in layers if share[layer] >= 0.01 * total_length)
        longest = max(found)
        rows.append([label, len(found), f"{total_length / 1e3:.1f}", f"{longest[0]:.0f}", layers_used])
    lines += table(rows, ["class", "nets", "mm", "longest um", "layers"])
    lines.append("")
    for key, label in CLASSES:
        for length, net, lengths in sorted(long_nets[key], reverse=True)[:3]:
            layers_used = " ".join(f"{layer}:{lengths[layer]:.0f}" for layer in layers if lengths[layer] >= 1)
            lines.append(f"  {label}: {net} {length:.0f} um ({layers_used})")

    # connections: a non-buffer driver with its buffer tree, as one link
    connections = defaultdict(list)
    for net, key in net_class.items():
        driver = design.driver.get(net)
        if driver is None or driver[0] in buffer_class:
            continue
        origin_place = places.get(driver[0] if driver[0] != "PIN" else "PIN " + driver[1])
        lengths = Counter()
        buffers = 0
        span = 0.0
        pending = [net]
        while pending:
            current = pending.pop()
            lengths.update(nets[current][1])
            for inst, pin in design.sinks[current]:
                if inst in buffer_class:
                    buffers += 1
                    pending += design.outputs[inst]
                    continue
                place = places.get(inst if inst != "PIN" else "PIN " + pin)
                if origin_place and place:
                    span = max(span, abs(place[0] - origin_place[0]) + abs(place[1] - origin_place[1]))
        if buffers:
            connections[key].append((span, buffers, lengths, net))
    lines.append("")
    lines.append(f"Buffered links (a driver and its buffer tree) spanning {args.long:.0f} um or more, by class")
    lines.append("(span: farthest sink from the driver, Manhattan; r and c: the wire's mean per um over its layers)")
    lines.append("")
    rows = []
    for key, label in CLASSES:
        found = [link for link in connections[key] if link[0] >= args.long]
        if not found:
            continue
        share = Counter()
        for _, _, lengths, _ in found:
            share.update(lengths)
        wire = sum(share.values())
        spans = sum(link[0] for link in found)
        buffers = sum(link[1] for link in found)
        unpriced = sorted(layer for layer in share if layer not in layer_rc)
        if unpriced:
            lines.append(f"{label}: no set_layer_rc for {', '.join(unpriced)}, so r and c leave that wire out")
        priced = sum(share[layer] for layer in share if layer in layer_rc)
        resistance = sum(share[layer] * layer_rc[layer][0] for layer in share if layer in layer_rc) / priced
        capacitance = sum(share[layer] * layer_rc[layer][1] for layer in share if layer in layer_rc) / priced
        layers_used = ", ".join(f"{layer} {100 * share[layer] / wire:.0f}%"
                                for layer in layers if share[layer] >= 0.01 * wire)
        rows.append([label, len(found), f"{spans / len(found):.0f}", f"{max(link[0] for link in found):.0f}",
                     f"{buffers / len(found):.1f}", f"{1000 * buffers / spans:.1f}", f"{wire / 1e3:.1f}",
                     f"{resistance:.4f}", f"{capacitance:.3f}", layers_used])
    lines += table(rows, ["class", "links", "mean span um", "max span um", "buffers/link", "buffers/mm",
                          "wire mm", "r ohm/um", "c fF/um", "layers"])
    lines.append("")
    for key, label in CLASSES:
        for span, buffers, lengths, net in sorted(connections[key], reverse=True)[:2]:
            layers_used = " ".join(f"{layer}:{lengths[layer]:.0f}" for layer in layers if lengths[layer] >= 1)
            lines.append(f"  {label}: from net {net}, span {span:.0f} um, {buffers} buffers, "
                         f"{sum(lengths.values()):.0f} um of wire ({layers_used})")

    # what falls in 'other'
    lines.append("")
    lines.append("Start and end units of the nets classed other, most frequent first")
    others = Counter()
    for net, key in net_class.items():
        if key == "other":
            starts = ",".join(sorted({f"{unit}:{role}" for unit, role in design.fanin(net)}))
            ends = ",".join(sorted({unit if unit != "port" else f"port:{role}"
                                    for unit, role in design.fanout(net)}))
            others[(starts[:70], ends[:70])] += 1
    for (starts, ends), count in others.most_common(12):
        lines.append(f"  {count:6d}  from {starts}  to {ends}")

    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.buffers:
        with open(args.buffers, "w") as out:
            for name in sorted(buffer_class):
                out.write(f"{name} {buffer_class[name]} {origins[name]}\n")
    if power is not None and power_missing:
        return 1
    return 0


if __name__ == "__main__":
    # Paths run through long buffer chains and deep logic, so the traces recurse deeply.
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    status = []
    worker = threading.Thread(target=lambda: status.append(main()))
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
