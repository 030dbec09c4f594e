#!/usr/bin/env python3
"""Functional patch of a routed layout from the netlist of the changed RTL.

Each register input, macro input and output port of the new netlist is
compared with the same point of the layout's netlist by simulating both
cones on the same random values at their leaves (register and macro
outputs, input ports), with the test ports held at 0. Where a point
differs, the new netlist's cone is written out as edits for the routed
database, down to nets whose values equal a net of the layout. The layout's
own netlist is read, not the one it was synthesized from, because repair
has rebuilt some logic and inverted some nets since. The equivalence proof
of the patched netlist against the RTL is what shows the patch right; the
simulation only picks the cones.
"""

import argparse
import os
import gzip
import hashlib
import re
import sys
from collections import defaultdict

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
# Nets whose values are nearly constant over the random leaves are never
# taken as equal to an old net: a rare condition would match any other.
MIN_ONES = PATTERNS // 32


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                if brace is None:
                    fail(f"{path}: unbalanced cell {name}")
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            pins = {}
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                pin_body = pin_body[:re.search(r"\n\s*(pin|bus)\s*\(|\Z", pin_body).start()]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = {"pins": pins, "sequential": sequential}
    for cell in cells.values():
        inputs = {pin for pin, (direction, _) in cell["pins"].items() if direction == "input"}
        for pin, (direction, function) in cell["pins"].items():
            if direction != "output":
                continue
            if function is None or not set(re.findall(r"[A-Za-z_]\w*", function)) <= inputs:
                cell["sequential"] = True
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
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
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                fail(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        fail(f"unparsed function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# structural Verilog of one flat module

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[\[\]:;,(){}.#=]")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", handle.read(), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.aliases = []
        self.read()

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        if self.take() != token:
            fail(f"expected {token} near {' '.join(self.tokens[self.position - 5:self.position + 5])}")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def range(self):
        if self.peek() != "[":
            return None
        self.take()
        high = int(self.take())
        self.expect(":")
        low = int(self.take())
        self.expect("]")
        return (high, low)

    def bits_of(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    fail(f"bad concatenation near {token}")
        match = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F_xXzZ]+)", token)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2)])
            return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        name = self.name(token)
        if self.position < len(self.tokens) and self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        return self.bits_of(name)

    def read(self):
        while self.take() != "module":
            pass
        self.module = self.name(self.take())
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "wire", "inout"):
                span = self.range()
                names = []
                while True:
                    names.append(self.name(self.take()))
                    separator = self.take()
                    if separator == ";":
                        break
                for name in names:
                    if span:
                        self.ranges[name] = span
                    if token == "input":
                        self.inputs.append(name)
                    elif token == "output":
                        self.outputs.append(name)
                continue
            if token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    fail(f"assign of {len(right)} bits to {len(left)}")
                self.aliases += list(zip(left, right))
                continue
            cell_type = self.name(token)
            instance = self.name(self.take())
            self.expect("(")
            pins = {}
            while self.peek() != ")":
                self.expect(".")
                pin = self.take()
                self.expect("(")
                pins[pin] = self.expression() if self.peek() != ")" else []
                self.expect(")")
                if self.peek() == ",":
                    self.take()
            self.expect(")")
            self.expect(";")
            self.cells[instance] = (cell_type, pins)


def register_key(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def leaf_value(key):
    """Random values of a leaf. A rare condition of many leaves is what
    random values miss, so each eighth of the patterns draws the leaves with
    another bias, from about one in sixty-four to sixty-three in sixty-four."""
    digest = hashlib.shake_256(key.encode()).digest(PATTERNS // 2)
    words = [int.from_bytes(digest[index * PATTERNS // 8:(index + 1) * PATTERNS // 8], "little")
             for index in range(4)]
    part = PATTERNS // 8
    part_mask = (1 << part) - 1
    value = 0
    for group in range(8):
        a, b, c, d = ((word >> (group * part)) & part_mask for word in words)
        drawn = [a, a & b, a & b & c & d, a & b & c & d & (a >> 1) & (b >> 1),
                 a | b, a | b | c | d, a | b | c | d | (a >> 1) | (b >> 1), a ^ b][group]
        value |= drawn << (group * part)
    return value


class Design:
    """Nets with drivers and values; leaves are sequential outputs and inputs."""

    def __init__(self, netlist, library, held=()):
        self.netlist = netlist
        self.library = library
        self.held = set(held)
        self.driver = {}
        self.loads = defaultdict(list)
        self.functions = {}
        self.alias = {}
        for left, right in netlist.aliases:
            self.alias[left] = right
        for instance, (cell_type, pins) in list(netlist.cells.items()):
            if PHYSICAL.match(cell_type):
                del netlist.cells[instance]
                continue
            cell = library.get(cell_type)
            for pin, bits in pins.items():
                direction = cell["pins"].get(pin, ("", None))[0] if cell else \
                    ("output" if pin in macro_outputs(cell_type) else "input")
                for index, bit in enumerate(bits):
                    bit = self.resolve(bit)
                    if direction == "output":
                        if bit in self.driver:
                            fail(f"{bit} has two drivers")
                        self.driver[bit] = (instance, pin, index)
                    else:
                        self.loads[bit].append((instance, pin, index))
        self.values = {}
        self.input_bits = {bit for port in netlist.inputs for bit in netlist.bits_of(port)}
        self.sequential = {instance for instance, (cell_type, _) in netlist.cells.items()
                           if cell_type not in library or library[cell_type]["sequential"]}

    def resolve(self, bit):
        seen = 0
        while bit in self.alias and seen < 100:
            bit = self.alias[bit]
            seen += 1
        return bit

    def leaf_key(self, bit):
        bit = self.resolve(bit)
        if bit.startswith("1'b"):
            return bit
        if bit not in self.driver:
            if bit in self.held:
                return "1'b0"
            if bit in self.input_bits:
                return f"port:{bit}"
            return f"undriven:{bit}"
        instance, pin, index = self.driver[bit]
        if instance in self.sequential:
            return f"reg:{register_key(instance)}:{pin}:{index}"
        return None

    def value(self, bit):
        bit = self.resolve(bit)
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            key = self.leaf_key(top)
            if key is not None:
                if key == "1'b0":
                    self.values[top] = 0
                elif key == "1'b1":
                    self.values[top] = MASK
                elif key.startswith("undriven:"):
                    self.values[top] = 0
                else:
                    self.values[top] = leaf_value(key)
                stack.pop()
                continue
            instance, pin, _ = self.driver[top]
            cell_type, pins = self.netlist.cells[instance]
            missing = [self.resolve(pins[input_pin][0]) for input_pin in self.inputs_of(cell_type)
                       if self.resolve(pins[input_pin][0]) not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 2_000_000:
                    fail(f"combinational loop through {top}")
                continue
            values = {input_pin: self.values[self.resolve(pins[input_pin][0])]
                      for input_pin in self.inputs_of(cell_type)}
            self.values[top] = evaluate(self.tree(cell_type, pin), values)
            stack.pop()
        return self.values[bit]

    def inputs_of(self, cell_type):
        return [pin for pin, (direction, _) in self.library[cell_type]["pins"].items()
                if direction == "input"]

    def tree(self, cell_type, pin):
        key = (cell_type, pin)
        if key not in self.functions:
            self.functions[key] = parse_function(self.library[cell_type]["pins"][pin][1])
        return self.functions[key]

    def sinks(self):
        """Every compared point: sequential and macro inputs, output ports."""
        points = {}
        for instance in self.sequential:
            cell_type, pins = self.netlist.cells[instance]
            if cell_type.startswith("ICG"):
                continue
            for pin, bits in pins.items():
                if pin == "CLK":
                    continue
                for index, bit in enumerate(bits):
                    if self.resolve(bit) in self.driver or self.leaf_key(bit) is not None:
                        if self.direction(cell_type, pin) != "output":
                            points[f"pin:{register_key(instance)}:{pin}:{index}"] = (instance, pin, index, bit)
        for port in self.netlist.outputs:
            for bit in self.netlist.bits_of(port):
                points[f"out:{bit}"] = (None, port, 0, bit)
        return points

    def clock(self, instance):
        """A register's clock source past buffers and clock gates, and the
        AND of those gates' enables (their test enables are held low)."""
        net = self.resolve(self.netlist.cells[instance][1]["CLK"][0])
        gate = MASK
        for _ in range(500):
            if net not in self.driver:
                return f"net:{net}", gate
            driver, pin, _ = self.driver[net]
            cell_type, pins = self.netlist.cells[driver]
            if cell_type.startswith("ICG"):
                gate &= self.value(pins["ENA"][0])
                net = self.resolve(pins["CLK"][0])
                continue
            if cell_type in self.library and not self.library[cell_type]["sequential"]:
                inputs = self.inputs_of(cell_type)
                if len(inputs) == 1:
                    net = self.resolve(pins[inputs[0]][0])
                    continue
            return f"cell:{register_key(driver)}:{pin}", gate
        fail(f"the clock of {instance} does not end")

    def clock_enables(self, instance):
        """the enable nets of the clock gates ahead of a register"""
        net = self.resolve(self.netlist.cells[instance][1]["CLK"][0])
        enables = []
        for _ in range(500):
            if net not in self.driver:
                return enables
            driver, _, _ = self.driver[net]
            cell_type, pins = self.netlist.cells[driver]
            if cell_type.startswith("ICG"):
                enables.append(self.resolve(pins["ENA"][0]))
                net = self.resolve(pins["CLK"][0])
                continue
            if cell_type in self.library and not self.library[cell_type]["sequential"] \
                    and len(self.inputs_of(cell_type)) == 1:
                net = self.resolve(pins[self.inputs_of(cell_type)[0]][0])
                continue
            return enables
        fail(f"the clock of {instance} does not end")

    def stored(self, instance):
        """the value a register holds, from its QN leaf"""
        return MASK ^ leaf_value(f"reg:{register_key(instance)}:QN:0")

    def direction(self, cell_type, pin):
        cell = self.library.get(cell_type)
        if cell is None:
            return "output" if pin in macro_outputs(cell_type) else "input"
        return cell["pins"].get(pin, ("", None))[0]


EXACT_LEAVES = 18
# Unchanged points are checked on fewer leaves: the proof of the final
# netlist against the RTL settles the rest, and a run on twenty took 12 min.
UNCHANGED_LEAVES = 12


def support(design, net, memo, limit=EXACT_LEAVES):
    """The leaf keys that a net depends on, or None past limit."""
    net = design.resolve(net)
    if net in memo:
        return memo[net]
    stack = [(net, False)]
    while stack:
        top, expanded = stack.pop()
        if top in memo:
            continue
        key = design.leaf_key(top)
        if key is not None:
            memo[top] = frozenset() if key.startswith("1'b") or key.startswith("undriven:") else frozenset([key])
            continue
        cell_type, pins = design.netlist.cells[design.driver[top][0]]
        inputs = [design.resolve(pins[pin][0]) for pin in design.inputs_of(cell_type)]
        if not expanded:
            stack.append((top, True))
            stack.extend((item, False) for item in inputs if item not in memo)
            continue
        result = frozenset()
        for item in inputs:
            part = memo.get(item)
            if part is None:
                result = None
                break
            result |= part
            if len(result) > limit:
                result = None
                break
        memo[top] = result
    return memo[net]


def exact_value(design, net, leaves, mask):
    """A net's value over every assignment of its leaves, bit j of leaf i
    being bit i of j."""
    values = {}
    stack = [design.resolve(net)]
    while stack:
        top = stack[-1]
        if top in values:
            stack.pop()
            continue
        key = design.leaf_key(top)
        if key is not None:
            if key == "1'b1":
                values[top] = mask
            elif key.startswith("1'b") or key.startswith("undriven:"):
                values[top] = 0
            else:
                values[top] = leaves[key]
            stack.pop()
            continue
        driver, pin, _ = design.driver[top]
        cell_type, pins = design.netlist.cells[driver]
        inputs = {input_pin: design.resolve(pins[input_pin][0]) for input_pin in design.inputs_of(cell_type)}
        missing = [item for item in inputs.values() if item not in values]
        if missing:
            stack.extend(missing)
            continue
        values[top] = evaluate_masked(design.tree(cell_type, pin), {name: values[item] for name, item in inputs.items()}, mask)
        stack.pop()
    return values[design.resolve(net)]


def evaluate_masked(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate_masked(tree[1], values, mask)
    left = evaluate_masked(tree[1], values, mask)
    right = evaluate_masked(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def exhaustive(keys):
    """leaf values that run through every assignment of the keys"""
    count = len(keys)
    size = 1 << count
    mask = (1 << size) - 1
    leaves = {}
    for index, key in enumerate(sorted(keys)):
        block = (1 << (1 << index)) - 1
        pattern = 0
        period = 1 << (index + 1)
        unit = block << (1 << index)
        for start in range(0, size, period):
            pattern |= unit << start
        leaves[key] = pattern
    return leaves, mask


PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO_OUTPUTS = {"fakeram7_256x32": {"rd_out"}, "fakeram_256x128": {"rd_out"}}


def macro_outputs(cell_type):
    if cell_type not in MACRO_OUTPUTS:
        fail(f"cell {cell_type} is neither in the Liberty files nor a known macro")
    return MACRO_OUTPUTS[cell_type]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist the layout was synthesized from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--hold", action="append", default=[], help="input port held at 0")
    parser.add_argument("--skip-port", action="append", default=[], help="output port left out")
    parser.add_argument("--reuse", choices=["all", "none"], default="all",
                        help="whether new cones may end on the layout's own gate outputs")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the layout that is patched")
    parser.add_argument("--edits", required=True, help="edits for the layout script")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    layout = Netlist(arguments.layout)
    new_netlist = Netlist(arguments.new)
    held = {bit for port in arguments.hold for netlist in (layout, new_netlist) for bit in netlist.bits_of(port)}
    old = Design(layout, library, held)
    new = Design(new_netlist, library, held)
    layout_nets = set(old.driver)
    layout_cells = set(layout.cells)
    for port in arguments.skip_port:
        for design in (old, new):
            design.netlist.outputs = [name for name in design.netlist.outputs if name != port]

    old_points = old.sinks()
    new_points = new.sinks()
    # A register takes its D where its clock gates are open and keeps its
    # value where they are closed. Synthesis of the changed RTL groups
    # registers under clock gates anew, so a register is compared by that
    # next value, and its patched D must give it under the layout's own
    # gates: care holds where those are open, target the next value.
    def is_register_input(design, instance, pin):
        return instance is not None and pin == "D" and design.netlist.cells[instance][0] in library

    def next_value(design, instance, bit):
        root, gate = design.clock(instance)
        return root, gate, (design.value(bit) & gate) | (design.stored(instance) & ~gate & MASK)

    layout_clocks = {}
    for instance in old.sequential:
        cell_type, pins = old.netlist.cells[instance]
        if cell_type in library and "CLK" in pins and not cell_type.startswith("ICG"):
            layout_clocks[instance] = old.clock(instance)

    care = {}
    target = {}
    clock_from = {}
    changed = []
    for key, (instance, pin, index, bit) in sorted(new_points.items()):
        if is_register_input(new, instance, pin):
            root, gate, value = next_value(new, instance, bit)
            if key in old_points:
                old_instance = old_points[key][0]
                old_root, old_gate = layout_clocks[old_instance]
                if old_root != root:
                    fail(f"{key}: clocked from {root}, in the layout from {old_root}")
            else:
                # a new register takes the clock of a layout register with
                # the same source and, where one exists, the same gates
                same = [item for item, (item_root, _) in layout_clocks.items() if item_root == root]
                if not same:
                    fail(f"{key}: no layout register is clocked from {root}")
                exact = [item for item in same if layout_clocks[item][1] == gate]
                pool = exact or same
                old_instance = max(sorted(pool), key=lambda item: (bin(layout_clocks[item][1]).count("1"),
                                                                   len(os.path.commonprefix([item, instance]))))
                clock_from[register_key(instance)] = old_instance
                old_gate = layout_clocks[old_instance][1]
            if (value ^ new.stored(instance)) & ~old_gate & MASK:
                fail(f"{key}: the new logic changes the register where the layout's clock gates are closed")
            care[key] = old_gate
            target[key] = value
            if key not in old_points or (value ^ old.value(old_points[key][3])) & old_gate:
                changed.append(key)
            continue
        if key not in old_points:
            changed.append(key)
            continue
        if new.value(bit) != old.value(old_points[key][3]):
            changed.append(key)
    # A point whose new logic reads a register that the layout lacks has
    # changed, however its values agreed: an OR of many terms that took a new
    # register's term read 1 on every random value (the selector's busy).
    new_only = {f"reg:{register_key(instance)}:QN:0" for instance in new.sequential
                if register_key(instance) not in {register_key(item) for item in old.sequential}}
    reads_new = {}

    def reads_new_register(bit):
        bit = new.resolve(bit)
        stack = [bit]
        order = []
        while stack:
            top = stack.pop()
            if top in reads_new:
                continue
            key = new.leaf_key(top)
            if key is not None:
                reads_new[top] = key in new_only
                continue
            order.append(top)
            cell_type, pins = new.netlist.cells[new.driver[top][0]]
            reads_new[top] = None
            stack.extend(pins[pin][0] for pin in new.inputs_of(cell_type))
        for top in reversed(order):
            cell_type, pins = new.netlist.cells[new.driver[top][0]]
            reads_new[top] = any(reads_new.get(new.resolve(pins[pin][0])) for pin in new.inputs_of(cell_type))
        return reads_new[bit]

    for key in sorted(set(new_points) & set(old_points) - set(changed)):
        if reads_new_register(new_points[key][3]):
            changed.append(key)

    # A point that agreed on every random value is checked on every value of
    # its leaves where they are few.
    exact_memo_new = {}
    exact_memo_old = {}
    unchanged_checked = 0
    for key in sorted(set(new_points) & set(old_points) - set(changed)):
        instance, pin, index, bit = new_points[key]
        old_instance, _, _, old_bit = old_points[key]
        nets_new = [bit] + (new.clock_enables(instance) if is_register_input(new, instance, pin) else [])
        nets_old = [old_bit] + (old.clock_enables(old_instance) if is_register_input(new, instance, pin) else [])
        keys = frozenset()
        for design, nets, memo in ((new, nets_new, exact_memo_new), (old, nets_old, exact_memo_old)):
            for net in nets:
                part = support(design, net, memo)
                keys = None if part is None or keys is None else keys | part
        if keys is None or len(keys) > UNCHANGED_LEAVES:
            continue
        if is_register_input(new, instance, pin):
            keys |= {f"reg:{register_key(instance)}:QN:0"}
        leaves, mask = exhaustive(keys)
        value = exact_value(new, bit, leaves, mask)
        old_value = exact_value(old, old_bit, leaves, mask)
        open_gates = mask
        if is_register_input(new, instance, pin):
            gate = mask
            for net in new.clock_enables(instance):
                gate &= exact_value(new, net, leaves, mask)
            stored = mask ^ leaves[f"reg:{register_key(instance)}:QN:0"]
            value = (value & gate) | (stored & ~gate & mask)
            for net in old.clock_enables(old_instance):
                open_gates &= exact_value(old, net, leaves, mask)
            if (value ^ stored) & ~open_gates & mask:
                fail(f"{key}: the new logic changes the register where the layout's clock gates are closed")
        unchanged_checked += 1
        if (value ^ old_value) & open_gates:
            changed.append(key)
    changed.sort()

    # Registers that the layout added (scan ends, lockups) are not in either
    # synthesized netlist and stay.
    synthesized = Netlist(arguments.old)
    synthesized_registers = {register_key(instance) for instance, (cell_type, _) in synthesized.cells.items()
                             if cell_type in library and library[cell_type]["sequential"]}
    removed_registers = sorted(synthesized_registers - {register_key(instance) for instance in new.sequential})
    # a clock or a macro's pin is not patched here
    for key in changed:
        instance, pin, _, _ = new_points[key]
        if instance is not None and (pin in ("CLK", "clk") or new.netlist.cells[instance][0] not in library):
            if key in old_points:
                fail(f"{key} changes: clock pins and macro pins are not patched")

    # The layout's nets by value. Of several nets with one value, the one
    # nearest its logic serves: not behind a buffer, and never behind a hold
    # buffer.
    old_by_value = {}
    rank = {}
    for bit in old.driver if arguments.reuse == "all" else ():
        instance = old.driver[bit][0]
        if instance in old.sequential:
            continue
        value = old.value(bit)
        ones = bin(value).count("1")
        if not MIN_ONES <= ones <= PATTERNS - MIN_ONES:
            continue
        cell_type = old.netlist.cells[instance][0]
        order = 2 if instance.startswith("hold") else 1 if cell_type.startswith(("BUF", "HB")) else 0
        if value not in old_by_value or order < rank[value]:
            old_by_value[value] = bit
            rank[value] = order

    old_registers = {register_key(instance): instance for instance in old.sequential}
    edits = []
    built = {}
    new_cells = []
    reused = set()
    counter = [0]

    # Random values only pick candidates: a reused net, a gate in front of a
    # point and an unchanged point are taken only where every assignment of
    # their leaves agrees (a net that agreed on every random value but
    # differed with the rows idle, as after reset, broke a first trial).
    new_memo = {}
    old_memo = {}
    refused = [0]

    def same_exactly(new_bit, old_bit):
        keys_new = support(new, new_bit, new_memo)
        keys_old = support(old, old_bit, old_memo)
        if keys_new is None or keys_old is None or len(keys_new | keys_old) > EXACT_LEAVES:
            refused[0] += 1
            return False
        leaves, mask = exhaustive(keys_new | keys_old)
        if exact_value(new, new_bit, leaves, mask) != exact_value(old, old_bit, leaves, mask):
            refused[0] += 1
            return False
        return True

    def reference(bit):
        bit = new.resolve(bit)
        if bit in built:
            return built[bit]
        key = new.leaf_key(bit)
        if key is not None:
            if key in ("1'b0", "1'b1"):
                result = f"tie:{key[-1]}"
            elif key.startswith("port:"):
                result = f"port:{key[5:]}"
            elif key.startswith("reg:"):
                _, name, pin, index = key.split(":")
                instance = old_registers.get(name, new.driver[bit][0])
                result = f"pin:{instance}:{pin}:{index}"
            else:
                fail(f"{bit} has no driver in the new netlist")
            built[bit] = result
            return result
        value = new.value(bit)
        if value in old_by_value and same_exactly(bit, old_by_value[value]):
            result = f"net:{old_by_value[value]}"
            reused.add(old_by_value[value])
            built[bit] = result
            return result
        instance, pin, _ = new.driver[bit]
        cell_type, pins = new.netlist.cells[instance]
        counter[0] += 1
        name = f"eco_cell_{counter[0]}"
        output = f"new:eco_net_{counter[0]}"
        built[bit] = output
        new_cells.append((name, cell_type))
        edits.append(f"cell\t{name}\t{cell_type}")
        edits.append(f"connect\t{name}\t{pin}\t{output}")
        for input_pin in new.inputs_of(cell_type):
            edits.append(f"connect\t{name}\t{input_pin}\t{reference(pins[input_pin][0])}")
        return output

    new_registers = sorted({register_key(instance) for instance in new.sequential} - set(old_registers))
    for name in new_registers:
        instance = [item for item in new.sequential if register_key(item) == name][0]
        cell_type, pins = new.netlist.cells[instance]
        if cell_type not in library or "CLK" not in pins:
            fail(f"new sequential cell {instance} ({cell_type}) is not a register")
        edits.append(f"register\t{instance}\t{cell_type}\t{clock_from[name]}")

    # A point whose new value equals its old one wherever a select is low
    # keeps its logic, and a gate in front of its input takes the new value
    # where the select is high: the patch then adds one gate to the point's
    # paths, where its whole new cone would come after the late signals
    # that it reuses.
    def popcount(value):
        return bin(value).count("1")

    def cone_nets(bit, limit):
        order = []
        queue = [new.resolve(bit)]
        visited = set()
        while queue and len(order) < limit:
            net = new.resolve(queue.pop(0))
            if net in visited:
                continue
            visited.add(net)
            order.append(net)
            if new.leaf_key(net) is not None:
                continue
            cell_type, pins = new.netlist.cells[new.driver[net][0]]
            queue += [pins[input_pin][0] for input_pin in new.inputs_of(cell_type)]
        return order

    inverted = {}

    def inverse(select):
        if select not in inverted:
            counter[0] += 1
            name = f"eco_cell_{counter[0]}"
            output = f"new:eco_net_{counter[0]}"
            new_cells.append((name, "INVx1_ASAP7_75t_R"))
            edits.append(f"cell\t{name}\tINVx1_ASAP7_75t_R")
            edits.append(f"connect\t{name}\tY\t{output}")
            edits.append(f"connect\t{name}\tA\t{reference(select)}")
            inverted[select] = output
        return inverted[select]

    def point_exactly(key, extra_new=()):
        """leaves, mask and the exact target, care and old input of a
        point, or None where its leaves are too many"""
        instance, pin, index, bit = new_points[key]
        old_instance, _, _, old_bit = old_points[key]
        new_nets = [bit] + list(extra_new)
        old_nets = [old_bit]
        register = is_register_input(new, instance, pin)
        if register:
            new_nets += new.clock_enables(instance)
            old_nets += old.clock_enables(old_instance)
        keys = frozenset()
        for design, nets, memo in ((new, new_nets, new_memo), (old, old_nets, old_memo)):
            for net in nets:
                part = support(design, net, memo)
                if part is None:
                    return None
                keys |= part
        if register:
            keys |= {f"reg:{register_key(instance)}:QN:0"}
        if len(keys) > EXACT_LEAVES:
            return None
        leaves, mask = exhaustive(keys)
        value = exact_value(new, bit, leaves, mask)
        old_input = exact_value(old, old_bit, leaves, mask)
        open_gates = mask
        if register:
            gate = mask
            for net in new.clock_enables(instance):
                gate &= exact_value(new, net, leaves, mask)
            stored = mask ^ leaves[f"reg:{register_key(instance)}:QN:0"]
            value = (value & gate) | (stored & ~gate & mask)
            for net in old.clock_enables(old_instance):
                open_gates &= exact_value(old, net, leaves, mask)
        return leaves, mask, value, open_gates, old_input

    def gate_exactly(key, instance, bit, select, high, kind, source):
        extra = [select] + ([source] if source else [])
        found = point_exactly(key, extra)
        if found is None:
            refused[0] += 1
            return False
        leaves, mask, value, open_gates, old_input = found
        chosen = exact_value(new, select, leaves, mask)
        if not high:
            chosen ^= mask
        if kind == "and":
            result = old_input & ~chosen & mask
        elif kind == "or":
            result = old_input | chosen
        else:
            result = (chosen & exact_value(new, source, leaves, mask)) | (~chosen & mask & old_input)
        if (result ^ value) & open_gates:
            refused[0] += 1
            return False
        return True

    def last_stage(key, bit):
        instance, pin, index, _ = new_points[key]
        value = target.get(key, new.value(bit))
        open_gates = care.get(key, MASK)
        difference = (value ^ old.value(old_points[key][3])) & open_gates
        nets = cone_nets(bit, 400)
        best = None
        for net in nets[1:]:
            select = new.value(net)
            for high in (True, False):
                chosen = select if high else MASK ^ select
                ones = popcount(chosen)
                if not MIN_ONES <= ones <= PATTERNS - MIN_ONES or difference & ~chosen & MASK:
                    continue
                if best is None or ones < best[0]:
                    best = (ones, net, high)
        if best is None:
            return None
        _, select, high = best
        chosen = (new.value(select) if high else MASK ^ new.value(select)) & open_gates
        taken = value & chosen
        source = None
        if taken == 0:
            kind = "and"
        elif taken == chosen:
            kind = "or"
        else:
            kind = "mux"
            source = next((net for net in cone_nets(bit, 4000)[1:]
                           if (new.value(net) ^ value) & chosen == 0 and net != select), None)
            if source is None:
                return None
        if not gate_exactly(key, instance, bit, select, high, kind, source):
            return None
        old_input = f"pinnet:{old_registers.get(register_key(instance), instance)}:{pin}:{index}"
        counter[0] += 1
        name = f"eco_cell_{counter[0]}"
        output = f"new:eco_net_{counter[0]}"
        if kind == "and":
            # low where the select is high
            cell = ("AND2x2_ASAP7_75t_R", {"A": old_input, "B": inverse(select) if high else reference(select)})
        elif kind == "or":
            cell = ("OR2x2_ASAP7_75t_R", {"A": old_input, "B": reference(select) if high else inverse(select)})
        else:
            on = reference(select) if high else inverse(select)
            off = inverse(select) if high else reference(select)
            cell = ("AO22x1_ASAP7_75t_R", {"A1": on, "A2": reference(source), "B1": off, "B2": old_input})
        new_cells.append((name, cell[0]))
        edits.append(f"cell\t{name}\t{cell[0]}")
        edits.append(f"connect\t{name}\tY\t{output}")
        for cell_pin, source in cell[1].items():
            edits.append(f"connect\t{name}\t{cell_pin}\t{source}")
        gated[0] += 1
        return output

    def add_cell(master, pins):
        counter[0] += 1
        name = f"eco_cell_{counter[0]}"
        output = f"new:eco_net_{counter[0]}"
        new_cells.append((name, master))
        edits.append(f"cell\t{name}\t{master}")
        edits.append(f"connect\t{name}\tY\t{output}")
        for cell_pin, source in pins.items():
            edits.append(f"connect\t{name}\t{cell_pin}\t{source}")
        return output

    # Where the layout's clock gates open more often than the new ones, the
    # new gates' enables select between the new D and the register's own
    # value, as the gate would.
    def enabled_input(key, instance, bit):
        enables = new.clock_enables(instance)
        if not enables:
            fail(f"{key}: the new logic needs a clock gate that it does not have")
        enable = reference(enables[0])
        for other in enables[1:]:
            enable = add_cell("AND2x2_ASAP7_75t_R", {"A": enable, "B": reference(other)})
        disable = add_cell("INVx1_ASAP7_75t_R", {"A": enable})
        register_output = new.netlist.cells[instance][1]["QN"][0]
        held = inverse(register_output)
        result = add_cell("AO22x1_ASAP7_75t_R", {"A1": enable, "A2": reference(bit), "B1": disable, "B2": held})
        return result

    gated = [0]
    sinks = []
    for key in changed:
        instance, pin, index, bit = new_points[key]
        if pin == "CLK" and register_key(instance) in new_registers:
            continue
        source = last_stage(key, bit) if key in old_points else None
        if source is None and key in target and (new.value(bit) ^ target[key]) & care[key]:
            source = enabled_input(key, instance, bit)
        if source is None:
            source = reference(bit)
        if instance is None:
            sinks.append(f"port_sink\t{pin}\t{source}")
        else:
            sink = old_registers.get(register_key(instance), instance)
            sinks.append(f"sink\t{sink}\t{pin}\t{source}")
    for name in removed_registers:
        edits.append(f"remove\t{old_registers[name]}")
    for line in edits + sinks:
        fields = line.split("\t")
        if fields[0] in ("sink", "remove") and fields[1] not in layout_cells \
                and register_key(fields[1]) not in new_registers:
            fail(f"the layout has no cell {fields[1]}")
        if fields[-1].startswith("pin:"):
            name = fields[-1][4:].rsplit(":", 2)[0]
            if name not in layout_cells and register_key(name) not in new_registers:
                fail(f"the layout has no cell {name}")

    with open(arguments.edits, "w") as handle:
        handle.write("# generated by scripts/eco_cones.py\n")
        handle.write("\n".join(edits + sinks) + "\n")
    with open(arguments.report, "w") as handle:
        handle.write(f"points compared: {len(new_points)} new, {len(old_points)} old\n")
        handle.write(f"points changed: {len(changed)}\n")
        for key in changed:
            handle.write(f"  {key}\n")
        handle.write(f"registers added: {len(new_registers)}\n")
        for name in new_registers:
            handle.write(f"  {name}\n")
        handle.write(f"registers removed: {len(removed_registers)}\n")
        for name in removed_registers:
            handle.write(f"  {name}\n")
        handle.write(f"cells added: {len(new_cells)}\n")
        counts = defaultdict(int)
        for _, cell_type in new_cells:
            counts[cell_type] += 1
        for cell_type, count in sorted(counts.items()):
            handle.write(f"  {cell_type} {count}\n")
        handle.write(f"old nets reused: {len(reused)}\n")
        handle.write(f"points kept behind one gate: {gated[0]}\n")
        handle.write(f"unchanged points checked on every value of their leaves: {unchanged_checked}\n")
        handle.write(f"reuses and gates refused by the exact check: {refused[0]}\n")
    print(f"eco_cones: {len(changed)} points changed, {len(new_cells)} cells, "
          f"{len(new_registers)} registers added, {len(removed_registers)} removed, {len(reused)} old nets reused, "
          f"{gated[0]} points kept behind one gate")


def old_clock_source(old, new, instance):
    """A new register takes the clock net of an old register on the same new clock net."""
    cell_type, pins = new.netlist.cells[instance]
    clock = new.resolve(pins["CLK"][0])
    old_names = {register_key(item) for item in old.sequential}
    # the nearest in the hierarchy, whose clock leaf is likely nearest too
    candidates = [register_key(load) for load, pin, _ in new.loads[clock]
                  if load != instance and load in new.sequential and pin == "CLK" and register_key(load) in old_names]
    if candidates:
        return max(sorted(candidates), key=lambda name: len(os.path.commonprefix([name, instance])))
    fail(f"no old register shares the clock of {instance}")


if __name__ == "__main__":
    main()
