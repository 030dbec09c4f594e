#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
CELL_LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_256x32.lef",
    "lef/fakeram_256x128.lef",
]
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054


class Failure:
    def __init__(self):
        self.count = 0

    def check(self, condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            self.count += 1


def read_settings(path):
    """The flow's `set NAME VALUE` lines; braces give lists."""
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{"):
                settings[name] = value.strip("{}").split()
            else:
                settings[name] = value
    return settings


def read_lefs(paths):
    """Size, class and output pins of every LEF macro."""
    masters = {}
    for path in paths:
        with open(path) as stream:
            name = None
            pin = None
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "block": False, "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and len(words) > 1 and pin is None:
                    masters[name]["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1].startswith("OUTPUT"):
                    masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    """The '- ...;' statements of one DEF section."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = [value / units for value in box]
    design["components"] = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    design["pins"] = {}
    for item in statements(text, "PINS"):
        words = item.split()
        if "+ SPECIAL" in item:
            continue
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", item)
        design["pins"][unescape(words[1])] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }
    design["blockages"] = []
    for item in statements(text, "BLOCKAGES"):
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            design["blockages"].append({"soft": "+ SOFT" in item, "rect": [int(v) / units for v in rect]})
    design["connections"] = {}
    design["nets"] = {}
    for item in statements(text, "NETS"):
        net = unescape(item.split()[1])
        members = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])]
        design["nets"][net] = members
        for member in members:
            design["connections"][member] = net
    design["special_layers"] = set(re.findall(r"\+ ROUTED (\w+)|NEW (\w+)", "\n".join(statements(text, "SPECIALNETS"))))
    design["routed_layers"] = set()
    for item in statements(text, "NETS"):
        design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
    return design


def layer_index(layer):
    return int(layer[1:]) if layer and re.fullmatch(r"M\d+", layer) else 99


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def utilization_of(design, masters, core):
    """Cells, taps and macros over the core."""
    used = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        used += width * height
    return used / ((core[2] - core[0]) * (core[3] - core[1]))


def report_utilization(design, masters, core):
    print(f"note  placed utilization {100 * utilization_of(design, masters, core):.1f}% "
          "(cells, taps, partitions and SRAMs over the core; the top has no target)")


def check_utilization(design, masters, settings, failure, core):
    utilization = utilization_of(design, masters, core)
    target = float(settings["utilization"])
    growth = float(settings.get("utilization_growth", 0.08))
    failure.check(target == 0.53, f"flow utilization setting {target:.2f} is the specification's 0.53")
    failure.check(target - 0.01 <= utilization <= target + growth,
                  f"placed utilization {100 * utilization:.1f}% (cells, taps and macros over the core) "
                  f"within {100 * target:.0f}% and {100 * (target + growth):.0f}%")
    die = design["die"]
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    failure.check(abs(aspect - float(settings["aspect"])) < 0.001,
                  f"outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, height over width {aspect:.4f}")


def check_layers(design, settings, limits, failure):
    top = limits["routing"]["top_layer"]
    flow_top = settings["signal_layers"].split("-")[1]
    failure.check(flow_top == top, f"flow signal layers {settings['signal_layers']} end at the specification's {top}")
    clock_top = settings["clock_layers"].split("-")[1]
    failure.check(layer_index(clock_top) <= layer_index(top), f"flow clock layers {settings['clock_layers']} within {top}")
    high_pins = [name for name, pin in design["pins"].items() if layer_index(pin["layer"]) > layer_index(top)]
    failure.check(not high_pins, f"every signal pin at or below {top}" + (f" ({high_pins[:3]})" if high_pins else ""))
    high_wires = sorted(layer for layer in design["routed_layers"] if layer_index(layer) > layer_index(top))
    failure.check(not high_wires, f"no signal wire above {top}" + (f" ({high_wires})" if high_wires else ""))


def check_pairs(design, masters, macros, boxes, channel, failure):
    """West MY, east R0, pin edges facing one channel under a soft blockage."""
    ordered = sorted(macros, key=lambda name: (boxes[name][1], boxes[name][0]))
    for west, east in zip(ordered[0::2], ordered[1::2]):
        west_orient = ORIENTATIONS.get(macros[west]["orient"], macros[west]["orient"])
        east_orient = ORIENTATIONS.get(macros[east]["orient"], macros[east]["orient"])
        gap = boxes[east][0] - boxes[west][2]
        failure.check(west_orient == "MY" and east_orient == "R0" and boxes[west][1] == boxes[east][1],
                      f"pair {west} ({west_orient}) and {east} ({east_orient}): MY west, R0 east, pins facing")
        failure.check(abs(gap - channel) <= 0.2, f"pair {west} and {east}: pin channel {gap:.2f} um, {channel} planned")
        channel_box = [boxes[west][2], max(boxes[west][1], boxes[east][1]), boxes[east][0],
                       min(boxes[west][3], boxes[east][3])]
        failure.check(covered_by_soft_blockage(design, channel_box),
                      f"pair {west} and {east}: soft blockage over the pin channel")


def covered_by_soft_blockage(design, box):
    return any(blockage["soft"] and blockage["rect"][0] <= box[0] + 1e-6 and blockage["rect"][2] >= box[2] - 1e-6
               and blockage["rect"][1] <= box[1] + 1e-6 and blockage["rect"][3] >= box[3] - 1e-6
               for blockage in design["blockages"])


def check_keep_out(design, masters, boxes, halo, failure):
    intruders = []
    for name, component in design["components"].items():
        if name in boxes or component["x"] is None:
            continue
        box = component_box(component, masters)
        for macro_box in boxes.values():
            keep_out = [macro_box[0] - halo + 1e-6, macro_box[1] - halo + 1e-6,
                        macro_box[2] + halo - 1e-6, macro_box[3] + halo - 1e-6]
            if overlaps(box, keep_out):
                intruders.append(name)
    failure.check(not intruders, f"no cell within the {halo} um keep-out of {len(boxes)} blocks"
                  + (f" ({len(intruders)}: {intruders[:3]})" if intruders else ""))


def on_grid(value, origin, grid):
    return abs(round((value - origin) / grid) * grid - (value - origin)) < 1e-6


def check_partition_macros(design, masters, settings, failure, core):
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["block"]}
    failure.check(len(macros) == 8, f"{len(macros)} SRAMs, 8 expected")
    if not macros:
        return
    boxes = {name: component_box(component, masters) for name, component in macros.items()}
    north = [name for name, box in boxes.items() if core[3] - ROW_HEIGHT < box[3] <= core[3] + 1e-6]
    failure.check(len(north) == len(macros), f"{len(north)} of {len(macros)} SRAMs stand along the north edge, "
                  "opposite the pin edge")
    off_grid = [name for name, box in boxes.items()
                if not on_grid(box[0], core[0], SITE_WIDTH) or not on_grid(box[1], core[1], ROW_HEIGHT)]
    failure.check(not off_grid, "every SRAM on the site and row grid" + (f" (not: {off_grid})" if off_grid else ""))
    check_pairs(design, masters, macros, boxes, float(settings["macro_channel"]), failure)
    check_keep_out(design, masters, boxes, float(settings["macro_halo"]), failure)


def check_partition_pins(design, settings, failure):
    die = design["die"]
    width = die[2] - die[0]
    pins = design["pins"]
    off_edge = [name for name, pin in pins.items() if pin["y"] is None or pin["y"] > die[1] + 0.5]
    failure.check(not off_edge, f"all {len(pins)} signal pins on the south (spine) edge"
                  + (f" (not: {off_edge[:4]})" if off_edge else ""))
    wrong_layer = [name for name, pin in pins.items() if pin["layer"] != settings["pin_layer"]]
    failure.check(not wrong_layer, f"every signal pin on {settings['pin_layer']}"
                  + (f" (not: {wrong_layer[:4]})" if wrong_layer else ""))
    for prefix, span in (("dist_", "dist_pins_span"), ("grid_", "grid_pins_span")):
        low, high = (float(value) * width for value in settings[span])
        group = [name for name in pins if name.startswith(prefix)]
        outside = [name for name in group if pins[name]["x"] is None or not low <= pins[name]["x"] <= high]
        failure.check(group and not outside, f"{len(group)} {prefix}* pins between x = {low:.1f} and {high:.1f} um"
                      + (f" (not: {outside[:4]})" if outside else ""))


def trace_chains(design, masters, settings, failure):
    """Follow every scan_out port back to its scan_in port through the flops' SI pins."""
    connections = design["connections"]
    nets = design["nets"]
    components = design["components"]
    chains = {}
    first = int(settings["scan_first_port"])
    for index in range(first, first + scan_chain_count(design, settings)):
        port = f"scan_out[{index}]"
        net = connections.get(("PIN", port))
        flops = []
        start = None
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = [(inst, pin) for inst, pin in nets.get(net, [])
                       if inst == "PIN" and pin.startswith("scan_in[")
                       or inst != "PIN" and pin in masters[components[inst]["master"]]["outputs"]]
            if len(drivers) != 1:
                failure.check(False, f"{port}: net {net} has {len(drivers)} drivers")
                break
            inst, pin = drivers[0]
            if inst == "PIN":
                start = int(re.search(r"\[(\d+)\]", pin).group(1))
                break
            master = components[inst]["master"]
            if master.startswith("SDFH"):
                flops.append(inst)
                net = connections.get((inst, "SI"))
            elif re.match(r"(BUF|INV|HB)", master):
                net = connections.get((inst, "A"))
            elif inst.startswith("scan_end_") and master.startswith("DFFHQN"):
                net = connections.get((inst, "D"))
            else:
                failure.check(False, f"{port}: the chain runs through {inst} ({master})")
                break
        chains[index] = {"start": start, "flops": list(reversed(flops))}
    return chains


def scan_chain_count(design, settings):
    """One chain a scan port from the level's first; the netlist sets the port count."""
    ports = [name for name in design["pins"] if re.fullmatch(r"scan_out\[\d+\]", name)]
    return len(ports) - int(settings["scan_first_port"])


def clock_root(design, masters, net):
    """The net at the root of a clock net's tree: up through buffers, inverters and clock gates."""
    components = design["components"]
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = [(inst, pin) for inst, pin in design["nets"].get(net, [])
                   if inst != "PIN" and pin in masters[components[inst]["master"]]["outputs"]]
        if len(drivers) != 1:
            return net
        inst = drivers[0][0]
        master = components[inst]["master"]
        if master.startswith("ICG"):
            net = design["connections"].get((inst, "CLK"))
        elif re.match(r"(BUF|INV)", master):
            net = design["connections"].get((inst, "A"))
        else:
            return net
    return net


def check_scan(design, masters, settings, failure):
    components = design["components"]
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    excluded = [name for name in scan_flops if any(fnmatch.fnmatchcase(name, pattern)
                                                   for pattern in settings["scan_exclude"])]
    failure.check(not excluded, "the divider flops stay plain" + (f" (swapped: {excluded})" if excluded else ""))
    chains = trace_chains(design, masters, settings, failure)
    expected = scan_chain_count(design, settings)
    limit = int(settings["chain_limit"])
    failure.check(len(chains) == expected, f"{len(chains)} scan chains, {expected} expected")
    stitched = []
    for index, chain in sorted(chains.items()):
        flops = chain["flops"]
        stitched.extend(flops)
        clock_nets = {clock_root(design, masters, design["connections"].get((flop, "CLK"))) for flop in flops}
        last = flops[-1] if flops else None
        ends_on_sync = last is not None and any(fnmatch.fnmatchcase(last, pattern)
                                                for pattern in settings["sync_first_stage"])
        failure.check(chain["start"] == index and 0 < len(flops) <= limit and len(clock_nets) == 1 and not ends_on_sync,
                      f"chain {index}: scan_in[{chain['start']}] to scan_out[{index}], {len(flops)} flops "
                      f"(at most {limit}), {len(clock_nets)} clock tree, last {last}")
    failure.check(len(stitched) == len(set(stitched)) and set(stitched) == scan_flops,
                  f"{len(set(stitched))} of {len(scan_flops)} scan flops on exactly one chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["dlenc_channel", "quince_dlenc"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", help="default flow/settings_LEVEL.tcl")
    parser.add_argument("--limits", help="default signoff/LEVEL.limits.toml")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as a partition's abstract")
    args = parser.parse_args()

    settings = read_settings(args.settings or f"flow/settings_{args.level}.tcl")
    with open(args.limits or f"signoff/{args.level}.limits.toml", "rb") as stream:
        limits = tomllib.load(stream)
    masters = read_lefs([os.path.join(PLATFORM_DIR, path) for path in CELL_LEFS] + args.lef)
    design = read_def(args.def_file)
    failure = Failure()

    margin = float(settings["core_margin"])
    die = design["die"]
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    failure.check(not unknown, "every master is in a LEF read" + (f" (not: {unknown[:4]})" if unknown else ""))
    if unknown:
        print(f"{failure.count} failed")
        return 1
    unplaced = [name for name, component in design["components"].items() if component["x"] is None]
    failure.check(not unplaced, f"all {len(design['components'])} components placed"
                  + (f" ({len(unplaced)} not)" if unplaced else ""))

    check_layers(design, settings, limits, failure)
    if args.level == "dlenc_channel":
        check_utilization(design, masters, settings, failure, core)
        check_partition_macros(design, masters, settings, failure, core)
        check_partition_pins(design, settings, failure)
    else:
        report_utilization(design, masters, core)
        check_top(design, masters, settings, failure, core)
        check_top_pins(design, masters, settings, failure)
    check_scan(design, masters, settings, failure)

    print(f"{failure.count} failed")
    return 1 if failure.count else 0


def check_top(design, masters, settings, failure, core):
    components = design["components"]
    partitions = {name: component for name, component in components.items() if component["master"] == "dlenc_channel"}
    srams = {name: component for name, component in components.items() if component["master"] == "fakeram_256x128"}
    failure.check(sorted(partitions) == ["u_ch0", "u_ch1", "u_ch2", "u_ch3"], f"partitions {sorted(partitions)}")
    failure.check(len(srams) == 16, f"{len(srams)} ring SRAMs, 16 expected")
    if len(partitions) != 4 or not srams:
        return
    boxes = {name: component_box(component, masters) for name, component in partitions.items()}
    expected = {"u_ch0": "R0", "u_ch1": "R0", "u_ch2": "MX", "u_ch3": "MX"}
    for name, orient in sorted(expected.items()):
        actual = ORIENTATIONS.get(partitions[name]["orient"], partitions[name]["orient"])
        failure.check(actual == orient, f"{name} in {actual}, {orient} planned, pin edge facing the spine")
    grid = float(settings["partition_grid"])
    off_grid = [name for name, box in boxes.items() if not on_grid(box[0], 0.0, grid)
                or not on_grid(box[1], core[1], ROW_HEIGHT)]
    failure.check(not off_grid, f"partitions on the {grid} um track grid and the row grid"
                  + (f" (not: {off_grid})" if off_grid else ""))
    upper_gap = boxes["u_ch1"][0] - boxes["u_ch0"][2]
    lower_gap = boxes["u_ch3"][0] - boxes["u_ch2"][2]
    spine = boxes["u_ch0"][1] - boxes["u_ch2"][3]
    channel = float(settings["partition_channel"])
    failure.check(abs(upper_gap - channel) <= 0.5 and abs(lower_gap - channel) <= 0.5,
                  f"channels between partitions {upper_gap:.2f} and {lower_gap:.2f} um, {channel} planned")
    failure.check(abs(spine - float(settings["spine"])) <= 0.5,
                  f"spine {spine:.2f} um between the partition rows, {settings['spine']} planned")
    failure.check(boxes["u_ch0"][3] > core[3] - ROW_HEIGHT and boxes["u_ch2"][1] < core[1] + ROW_HEIGHT,
                  "partition rows along the north and south edges")
    sram_boxes = {name: component_box(component, masters) for name, component in srams.items()}
    east_of = max(box[2] for box in boxes.values()) + channel - 0.5
    failure.check(all(box[0] >= east_of for box in sram_boxes.values()), "ring SRAMs east of the partitions")
    rows = sorted({round(box[1], 3) for box in sram_boxes.values()})
    failure.check(len(rows) == 2 and sum(1 for box in sram_boxes.values() if round(box[1], 3) == rows[0]) == 8,
                  f"ring SRAMs in two rows of eight (rows at y = {rows})")
    check_pairs(design, masters, srams, sram_boxes, float(settings["macro_channel"]), failure)
    check_keep_out(design, masters, {**boxes, **sram_boxes}, float(settings["macro_halo"]), failure)
    for channel_box in ([boxes["u_ch0"][2], boxes["u_ch0"][1], boxes["u_ch1"][0], boxes["u_ch0"][3]],
                        [boxes["u_ch2"][2], boxes["u_ch2"][1], boxes["u_ch3"][0], boxes["u_ch2"][3]]):
        failure.check(covered_by_soft_blockage(design, channel_box),
                      f"soft blockage over the channel between partitions at y = {channel_box[1]:.2f}")


def check_top_pins(design, masters, settings, failure):
    die = design["die"]
    pins = design["pins"]
    east = {name for name in pins if name.startswith("egr")}
    edge_ports = settings["scan_edge_ports"]
    over = {}
    for instance, edge, first, last in zip(*[iter(edge_ports)] * 4):
        box = component_box(design["components"][instance], masters)
        for index in range(int(first), int(last) + 1):
            for name in (f"scan_in[{index}]", f"scan_out[{index}]"):
                over[name] = (instance, edge, box)

    def misplaced(name, pin):
        if pin["x"] is None:
            return True
        if name in over:
            instance, edge, box = over[name]
            edge_y = die[3] if edge == "top" else die[1]
            return abs(pin["y"] - edge_y) > 0.5 or not box[0] <= pin["x"] <= box[2]
        if name in east:
            return pin["x"] < die[2] - 0.5
        return pin["x"] > die[0] + 0.5

    wrong = [name for name, pin in pins.items() if misplaced(name, pin)]
    failure.check(not wrong, f"{len(east)} egress pins on the east edge, {len(over)} middle partition scan pins over "
                  f"their partition, {len(pins) - len(east) - len(over)} others on the west"
                  + (f" (not: {wrong[:4]})" if wrong else ""))
    layers = set(settings["pin_hor_layers"])
    vertical = set(settings["pin_ver_layers"])
    wrong_layer = [name for name, pin in pins.items()
                   if pin["layer"] not in (vertical if name in over else layers)]
    failure.check(not wrong_layer, f"every west and east pin on {sorted(layers)}, north and south on {sorted(vertical)}"
                  + (f" (not: {wrong_layer[:4]})" if wrong_layer else ""))


if __name__ == "__main__":
    sys.exit(main())
