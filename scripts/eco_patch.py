#!/usr/bin/env python3
# Functional ECO patch

import argparse
import fnmatch
import gzip
import heapq
import json
import random
import re
import sys
import time
from collections import Counter, defaultdict


class EcoError(Exception):
    pass


def log(message):
    print(f"eco_patch: {message}", flush=True)


# Liberty boolean functions

BOOL_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!'*&+|^()]))")


def parse_bool(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = BOOL_TOKEN.match(text, position)
        if not match:
            raise EcoError(f"bad Liberty function '{text}'")
        position = match.end()
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        else:
            tokens.append(("op", match.group(3)))
    tokens.append(("end", None))
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token[0] in ("var", "const") or token in (("op", "("), ("op", "!"))

    def parse_or():
        node = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in (("op", "*"), ("op", "&")) or starts_operand(peek()):
            if peek()[0] == "op" and peek()[1] in "*&":
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_primary():
        token = take()
        if token[0] == "var":
            return token
        if token[0] == "const":
            return token
        if token == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise EcoError(f"unbalanced Liberty function '{text}'")
            return node
        raise EcoError(f"bad Liberty function '{text}'")

    tree = parse_or()
    if peek()[0] != "end":
        raise EcoError(f"trailing text in Liberty function '{text}'")
    return tree


def bool_vars(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            bool_vars(child, found)
    return found


def bool_python(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {bool_python(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({bool_python(tree[1], names)} {operator} {bool_python(tree[2], names)})"


_compiled = {}
_trees = {}


def bool_tree(text):
    if text not in _trees:
        _trees[text] = parse_bool(text)
    return _trees[text]


def compile_bool(text):
    """Return (function, variables); the function takes the mask M and one int per variable."""
    if text not in _compiled:
        tree = bool_tree(text)
        variables = bool_vars(tree)
        names = {name: f"v{index}" for index, name in enumerate(variables)}
        arguments = ", ".join(["M"] + list(names.values()))
        body = bool_python(tree, names)
        _compiled[text] = (eval(f"lambda {arguments}: {body}"), tuple(variables))
    return _compiled[text]


# Liberty cells

LIB_ATTRIBUTES = (
    "direction", "function", "clock", "next_state", "clear", "preset",
    "data_in", "enable", "state_function", "internal_node", "three_state",
    "clock_gate_enable_pin", "clock_gate_clock_pin", "clock_gate_test_pin",
    "clock_gate_out_pin", "clock_gating_integrated_cell",
)
LIB_PATTERN = re.compile(
    r"(\w+)\s*\(([^(){};]*)\)\s*\{"
    r"|(\})"
    r"|\b(" + "|".join(LIB_ATTRIBUTES) + r")\s*:\s*(\"[^\"]*\"|[^;{}]*?)\s*;"
)
LIB_COMMENT = re.compile(r"/\*.*?\*/", re.S)


class Master:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.pin_attributes = defaultdict(dict)
        self.groups = {}
        self.attributes = {}
        self.kind = None
        self.functions = {}
        self.trees = {}
        self.clock_pins = set()
        self.inputs = []
        self.outputs = []

    def finish(self):
        self.inputs = sorted(pin for pin, direction in self.pins.items() if direction == "input")
        self.outputs = sorted(pin for pin, direction in self.pins.items() if direction == "output")
        if any(direction == "inout" for direction in self.pins.values()) \
                or any("three_state" in self.pin_attributes[pin] for pin in self.outputs):
            self.kind = "unsupported"
            return
        self.clock_pins = {pin for pin in self.inputs
                           if self.pin_attributes[pin].get("clock") == "true"
                           or self.pin_attributes[pin].get("clock_gate_clock_pin") == "true"}
        if "ff" in self.groups or "latch" in self.groups:
            self._finish_register()
        elif "statetable" in self.groups or "clock_gating_integrated_cell" in self.attributes:
            self.kind = "free"
        elif not self.outputs:
            self.kind = "physical"
        elif all(self.pin_attributes[pin].get("function") for pin in self.outputs):
            self.kind = "comb"
            for pin in self.outputs:
                function, variables = compile_bool(self.pin_attributes[pin]["function"])
                if any(variable not in self.inputs for variable in variables):
                    self.kind = "free"
                    self.functions = {}
                    return
                self.functions[pin] = (function, variables)
                self.trees[pin] = bool_tree(self.pin_attributes[pin]["function"])
        else:
            self.kind = "free"

    def _finish_register(self):
        group = "ff" if "ff" in self.groups else "latch"
        arguments, attributes = self.groups[group]
        names = [name.strip().strip('"') for name in arguments.split(",")]
        self.kind = group
        self.state_names = (names[0], names[1])
        data_expression = attributes.get("next_state" if group == "ff" else "data_in")
        if not data_expression:
            raise EcoError(f"{self.name}: {group} group without its data function")
        self.next_function, self.next_vars = compile_bool(data_expression)
        self.next_tree = bool_tree(data_expression)
        if "D" in self.next_vars:
            self.data_pin = "D"
        elif len(self.next_vars) == 1:
            self.data_pin = self.next_vars[0]
        else:
            raise EcoError(f"{self.name}: cannot tell the data pin of '{data_expression}'")
        self.positive = unate_polarity(self.next_function, self.next_vars, self.data_pin, self.name)
        for pin in self.outputs:
            expression = self.pin_attributes[pin].get("function")
            if not expression:
                raise EcoError(f"{self.name}: output {pin} has no function")
            function, variables = compile_bool(expression)
            if any(variable not in self.state_names for variable in variables):
                raise EcoError(f"{self.name}: output {pin} reads more than the state")
            self.functions[pin] = (function, variables)
            self.trees[pin] = bool_tree(expression)


def unate_polarity(function, variables, data_pin, cell_name):
    others = [variable for variable in variables if variable != data_pin]
    positive = negative = False
    for assignment in range(1 << len(others)):
        values = {name: (assignment >> bit) & 1 for bit, name in enumerate(others)}
        low = function(1, *[0 if name == data_pin else values[name] for name in variables])
        high = function(1, *[1 if name == data_pin else values[name] for name in variables])
        if low != high:
            positive |= high == 1
            negative |= high == 0
    if positive == negative:
        raise EcoError(f"{cell_name}: next state is not unate in {data_pin}")
    return positive


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        if "/*" in text:
            text = LIB_COMMENT.sub(" ", text)
        text = text.replace("\\\n", " ")
        stack = []
        cell = pin = group = None

        # Only lines with a brace or a colon can hold what is read here, and table values
        # are most of the text, so the lines are filtered before the pattern runs.
        for match in (match for line in text.split("\n") if "{" in line or "}" in line or ":" in line
                      for match in LIB_PATTERN.finditer(line)):
            if match.group(1):
                kind, argument = match.group(1), match.group(2).strip()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = Master(argument.strip('"'))
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        pin = argument.strip('"')
                        cell.pins.setdefault(pin, None)
                    elif kind in ("ff", "latch", "statetable"):
                        group = kind
                        cell.groups[kind] = (argument, {})
                    elif kind in ("bus", "bundle"):
                        cell.attributes["bus"] = argument
                continue
            if match.group(3):
                if len(stack) == 2 and cell is not None:
                    if cell.name not in masters:
                        if "bus" in cell.attributes:
                            cell.kind = "unsupported"
                        else:
                            cell.finish()
                        masters[cell.name] = cell
                    cell = None
                elif len(stack) == 3:
                    pin = group = None
                if not stack:
                    raise EcoError(f"{path}: unbalanced braces")
                stack.pop()
                continue
            name, value = match.group(4), match.group(5).strip().strip('"')
            if cell is None:
                continue
            if len(stack) == 2:
                cell.attributes[name] = value
            elif len(stack) == 3 and pin is not None:
                if name == "direction":
                    cell.pins[pin] = value
                else:
                    cell.pin_attributes[pin][name] = value
            elif len(stack) == 3 and group is not None:
                cell.groups[group][1][name] = value
        if stack:
            raise EcoError(f"{path}: file ends inside a group")
    assign = Master("<assign>")
    assign.pins = {"A": "input", "Y": "output"}
    assign.pin_attributes["Y"]["function"] = "A"
    assign.finish()
    masters[assign.name] = assign
    return masters


# Structural Verilog

VERILOG_TOKEN = re.compile(
    r"(\s+)"
    r"|(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)"
    r"|([()\[\]{},;.:=#])"
    r"|(.)",
    re.S,
)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "tri", "reg", "assign",
            "supply0", "supply1", "signed"}


class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = {}
        self.cells = {}
        self.ranges = {}
        self.assign_count = 0

    def copy(self):
        other = Netlist(self.name, self.path)
        other.ports = dict(self.ports)
        other.ranges = dict(self.ranges)
        other.assign_count = self.assign_count
        other.cells = {name: Cell(name, cell.master, dict(cell.pins)) for name, cell in self.cells.items()}
        return other

    def net_names(self):
        names = set(self.ports)
        for cell in self.cells.values():
            names.update(net for net in cell.pins.values() if net is not None)
        return names


class VerilogParser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = []
        self.index = 0
        for match in VERILOG_TOKEN.finditer(self.text):
            if match.group(1) or match.group(2):
                continue
            if match.group(3):
                self.tokens.append(("esc", match.group(3), match.start()))
            elif match.group(4):
                self.tokens.append(("id", match.group(4), match.start()))
            elif match.group(5):
                self.tokens.append(("const", match.group(5), match.start()))
            elif match.group(6):
                self.tokens.append(("num", match.group(6), match.start()))
            elif match.group(7):
                self.tokens.append(("sym", match.group(7), match.start()))
            else:
                self.fail(f"unexpected character '{match.group(8)}'", match.start())
        self.tokens.append(("end", None, len(self.text)))
        self.index = 0

    def fail(self, message, position=None):
        if position is None:
            position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise EcoError(f"{self.path}:{line}: unparsed: {message}")

    def peek(self):
        return self.tokens[self.index]

    def take(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def take_symbol(self, symbol):
        token = self.take()
        if token[0] != "sym" or token[1] != symbol:
            self.index -= 1
            self.fail(f"expected '{symbol}'")

    def at_symbol(self, symbol):
        token = self.peek()
        return token[0] == "sym" and token[1] == symbol

    def take_name(self):
        token = self.take()
        if token[0] == "esc" or (token[0] == "id" and token[1] not in KEYWORDS):
            return token[1]
        self.index -= 1
        self.fail("expected a name")

    def take_number(self):
        token = self.take()
        if token[0] != "num":
            self.index -= 1
            self.fail("expected a number")
        return int(token[1])

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            token = self.take()
            if token[:2] != ("id", "module"):
                self.index -= 1
                self.fail("expected 'module'")
            netlist = self.parse_module()
            modules[netlist.name] = netlist
        return modules

    def parse_module(self):
        netlist = Netlist(self.take_name(), self.path)
        if self.at_symbol("#"):
            self.fail("module parameters")
        if self.at_symbol("("):
            self.take()
            while not self.at_symbol(")"):
                token = self.peek()
                if token[0] == "id" and token[1] in ("input", "output", "inout"):
                    self.fail("ANSI port declarations")
                self.take_name()
                if self.at_symbol(","):
                    self.take()
            self.take()
        self.take_symbol(";")
        while True:
            token = self.take()
            if token[0] == "end":
                self.fail("missing endmodule")
            if token[:2] == ("id", "endmodule"):
                return netlist
            if token[0] == "id" and token[1] in ("input", "output", "inout"):
                self.parse_declaration(netlist, token[1])
            elif token[0] == "id" and token[1] in ("wire", "tri", "supply0", "supply1"):
                if token[1].startswith("supply"):
                    self.index -= 1
                    self.fail("supply nets")
                self.parse_declaration(netlist, None)
            elif token[:2] == ("id", "assign"):
                self.parse_assign(netlist)
            elif token[0] == "esc" or (token[0] == "id" and token[1] not in KEYWORDS):
                self.index -= 1
                self.parse_instance(netlist)
            else:
                self.index -= 1
                self.fail(f"statement starting with '{token[1]}'")

    def parse_declaration(self, netlist, direction):
        token = self.peek()
        if token[0] == "id" and token[1] in ("wire", "reg", "signed"):
            self.take()
        bounds = None
        if self.at_symbol("["):
            self.take()
            high = self.take_number()
            self.take_symbol(":")
            low = self.take_number()
            self.take_symbol("]")
            bounds = (high, low)
        while True:
            name = self.take_name()
            if bounds is not None or name not in netlist.ranges:
                netlist.ranges[name] = bounds
            if direction is not None:
                if direction == "inout":
                    self.fail("inout ports")
                for bit in self.expand(netlist, name):
                    netlist.ports[bit] = direction
            if self.at_symbol(","):
                self.take()
                continue
            self.take_symbol(";")
            return

    def expand(self, netlist, name):
        bounds = netlist.ranges.get(name)
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def parse_expression(self, netlist):
        token = self.peek()
        if self.at_symbol("{"):
            self.take()
            bits = []
            while True:
                bits.extend(self.parse_expression(netlist))
                if self.at_symbol(","):
                    self.take()
                    continue
                self.take_symbol("}")
                return bits
        if token[0] == "const":
            self.take()
            match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)", token[1])
            if not match:
                self.fail(f"constant {token[1]}")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
            value = int(match.group(3).replace("_", ""), base)
            width = int(match.group(1)) if match.group(1) else 32
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = self.take_name()
        if not self.at_symbol("["):
            return self.expand(netlist, name)
        self.take()
        high = self.take_number()
        if self.at_symbol(":"):
            self.take()
            low = self.take_number()
            self.take_symbol("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take_symbol("]")
        return [f"{name}[{high}]"]

    def parse_assign(self, netlist):
        target = self.parse_expression(netlist)
        self.take_symbol("=")
        source = self.parse_expression(netlist)
        self.take_symbol(";")
        if len(target) != len(source):
            self.fail("assign of unequal widths")
        for left, right in zip(target, source):
            netlist.assign_count += 1
            name = f"<assign {netlist.assign_count}>"
            netlist.cells[name] = Cell(name, "<assign>", {"A": right, "Y": left})

    def parse_instance(self, netlist):
        master = self.take_name()
        if self.at_symbol("#"):
            self.fail("instance parameters")
        name = self.take_name()
        if self.at_symbol("["):
            self.fail("instance arrays")
        self.take_symbol("(")
        pins = {}
        while not self.at_symbol(")"):
            if not self.at_symbol("."):
                self.fail("positional connections")
            self.take()
            pin = self.take_name()
            self.take_symbol("(")
            bits = [] if self.at_symbol(")") else self.parse_expression(netlist)
            self.take_symbol(")")
            if len(bits) > 1:
                self.fail(f"{len(bits)} bits on pin {pin} of {name}")
            pins[pin] = bits[0] if bits else None
            if self.at_symbol(","):
                self.take()
        self.take()
        self.take_symbol(";")
        if name in netlist.cells:
            self.fail(f"second instance named {name}")
        netlist.cells[name] = Cell(name, master, pins)


def read_netlist(path, top, masters):
    modules = VerilogParser(path).parse()
    if top not in modules:
        raise EcoError(f"{path}: no module {top}")
    netlist = modules[top]

    # Fill, decap and tap cells have no Liberty view and no pins; any other unknown cell is an error.
    physical = [name for name, cell in netlist.cells.items() if cell.master not in masters and not cell.pins]
    for name in physical:
        del netlist.cells[name]
    netlist.physical_count = len(physical)
    return netlist


# Connectivity

CONSTANT_NETS = {"1'b0": 0, "1'b1": 1}


class Graph:
    """Drivers, loads and evaluation order of one netlist."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(set)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].add(("", port))
        for cell in netlist.cells.values():
            master = masters.get(cell.master)
            if master is None:
                raise EcoError(f"{netlist.path}: unknown cell {cell.master} ({cell.name})")
            if master.kind == "unsupported":
                raise EcoError(f"{netlist.path}: cell {cell.master} has bus or inout pins ({cell.name})")
            for pin, net in cell.pins.items():
                direction = master.pins.get(pin)
                if direction not in ("input", "output"):
                    raise EcoError(f"{netlist.path}: {cell.name} has no pin {pin} on {cell.master}")
                if net is None:
                    continue
                if direction == "output":
                    if net in CONSTANT_NETS:
                        raise EcoError(f"{netlist.path}: output {cell.name}/{pin} tied to a constant")
                    if net in self.driver:
                        raise EcoError(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (cell.name, pin)
                else:
                    self.loads[net].add((cell.name, pin))
            if master.kind in ("comb", "ff", "latch"):
                needed = master.inputs if master.kind == "comb" else master.next_vars
                for pin in needed:
                    if cell.pins.get(pin) is None:
                        raise EcoError(f"{netlist.path}: input {cell.name}/{pin} is not connected")
        self.order = self._levelize()

    def _levelize(self):
        cells = self.netlist.cells
        combinational = [name for name, cell in cells.items() if self.masters[cell.master].kind == "comb"]
        waiting = {}
        users = defaultdict(list)
        for name in combinational:
            count = 0
            for pin in self.masters[cells[name].master].inputs:
                source = self.driver.get(cells[name].pins.get(pin))
                if source and source[0] and self.masters[cells[source[0]].master].kind == "comb":
                    count += 1
                    users[source[0]].append(name)
            waiting[name] = count
        ready = sorted(name for name, count in waiting.items() if count == 0)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(combinational):
            looped = sorted(name for name, count in waiting.items() if count > 0)
            raise EcoError(f"{self.netlist.path}: combinational loop through {len(looped)} cells, "
                           f"such as {looped[0]}")
        return order


# Bit-parallel simulation

def random_bits(seed, name, width):
    return random.Random(f"{seed}/{name}").getrandbits(width)


def simulate(graph, seed, held_width, free_width, holds):
    """Net values: held inputs are forced in the low held_width bits and run free above them."""
    netlist, masters = graph.netlist, graph.masters
    width = held_width + free_width
    mask = (1 << width) - 1
    held_mask = (1 << held_width) - 1
    values = {"1'b0": 0, "1'b1": mask}
    undriven = []

    # ports and state
    for port, direction in netlist.ports.items():
        if direction != "input":
            continue
        value = random_bits(seed, f"port:{port}", width)
        if port in holds:
            value = (value & ~held_mask) | (held_mask if holds[port] else 0)
        values[port] = value
    for cell in netlist.cells.values():
        master = masters[cell.master]
        if master.kind in ("ff", "latch"):
            state = random_bits(seed, f"state:{cell.name}", width)
            first = state if master.positive else mask ^ state
            state_values = {master.state_names[0]: first, master.state_names[1]: mask ^ first}
            for pin in master.outputs:
                net = cell.pins.get(pin)
                if net is not None:
                    function, variables = master.functions[pin]
                    values[net] = function(mask, *[state_values[name] for name in variables])
        elif master.kind == "free":
            for pin in master.outputs:
                net = cell.pins.get(pin)
                if net is not None:
                    values[net] = random_bits(seed, f"free:{cell.name}/{pin}", width)

    # combinational cells
    cells = netlist.cells
    for name in graph.order:
        cell = cells[name]
        master = masters[cell.master]
        pins = cell.pins
        inputs = {}
        for pin in master.inputs:
            net = pins[pin]
            value = values.get(net)
            if value is None:
                value = random_bits(seed, f"undriven:{netlist.path}:{net}", width)
                values[net] = value
                undriven.append(net)
            inputs[pin] = value
        for pin, (function, variables) in master.functions.items():
            net = pins.get(pin)
            if net is not None:
                values[net] = function(mask, *[inputs[variable] for variable in variables])

    # loads of undriven nets elsewhere
    for net in graph.loads:
        if net not in values:
            values[net] = random_bits(seed, f"undriven:{netlist.path}:{net}", width)
            undriven.append(net)
    return values, mask, held_mask, sorted(set(undriven))


def endpoint_label(key):
    if key[0] == "port":
        return f"port {key[1]}"
    if key[0] == "data":
        return f"{key[1]}/data"
    return f"{key[1]}/{key[2]}"


def collect_endpoints(graph, values, mask, ignored_ports):
    """Endpoint signatures; a register's data is taken in the sense of its stored state."""
    netlist, masters = graph.netlist, graph.masters
    endpoints = {}
    storage = {}
    for cell in netlist.cells.values():
        master = masters[cell.master]
        if master.kind not in ("ff", "latch", "free"):
            continue
        storage[cell.name] = master.kind
        used = set()
        if master.kind in ("ff", "latch"):
            arguments = [values[cell.pins[pin]] for pin in master.next_vars]
            data = master.next_function(mask, *arguments)
            endpoints[("data", cell.name)] = data if master.positive else mask ^ data
            used.update(master.next_vars)
        for pin in master.inputs:
            if pin in used:
                continue
            net = cell.pins.get(pin)
            if net is None:
                continue
            kind = "clock" if pin in master.clock_pins else "pin"
            endpoints[(kind, cell.name, pin)] = values[net]
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored_ports):
            endpoints[("port", port)] = values.get(port, 0)
    return endpoints, storage


# Exact checks

class Sat:
    """CDCL with two watched literals, first-UIP learning, activity order, phase saving and restarts."""

    def __init__(self):
        self.count = 0
        self.clauses = []
        self.watches = [[], []]
        self.values = [0]
        self.levels = [0]
        self.reasons = [None]
        self.activity = [0.0]
        self.phase = [False]
        self.trail = []
        self.limits = []
        self.head = 0
        self.increment = 1.0
        self.heap = []
        self.relevant = set()
        self.consistent = True

    def new_var(self):
        self.count += 1
        self.values.append(0)
        self.levels.append(0)
        self.reasons.append(None)
        self.activity.append(0.0)
        self.phase.append(False)
        self.watches.append([])
        self.watches.append([])
        return self.count

    def value(self, literal):
        value = self.values[abs(literal)]
        return value if literal > 0 else -value

    def add_clause(self, literals):
        self._backtrack(0)
        clause = []
        for literal in dict.fromkeys(literals):
            value = self.value(literal)
            if value == 1 or -literal in clause:
                return
            if value == 0:
                clause.append(literal)
        if not clause:
            self.consistent = False
        elif len(clause) == 1:
            self._assign(clause[0], None)
            if self._propagate() is not None:
                self.consistent = False
        else:
            self._attach(clause)

    def _attach(self, clause):
        index = len(self.clauses)
        self.clauses.append(clause)
        for literal in clause[:2]:
            self.watches[2 * abs(literal) + (literal < 0)].append(index)
        return index

    def _assign(self, literal, reason):
        variable = abs(literal)
        self.values[variable] = 1 if literal > 0 else -1
        self.levels[variable] = len(self.limits)
        self.reasons[variable] = reason
        self.trail.append(literal)

    def _propagate(self):
        values, clauses, watches, trail = self.values, self.clauses, self.watches, self.trail
        while self.head < len(trail):
            false_literal = -trail[self.head]
            self.head += 1
            watching = watches[2 * abs(false_literal) + (false_literal < 0)]
            kept = 0
            position = 0
            total = len(watching)
            while position < total:
                index = watching[position]
                position += 1
                clause = clauses[index]
                if clause[0] == false_literal:
                    clause[0], clause[1] = clause[1], false_literal
                first = clause[0]
                first_value = values[first] if first > 0 else -values[-first]
                if first_value == 1:
                    watching[kept] = index
                    kept += 1
                    continue
                moved = False
                for other in range(2, len(clause)):
                    literal = clause[other]
                    if (values[literal] if literal > 0 else -values[-literal]) != -1:
                        clause[1], clause[other] = literal, false_literal
                        watches[2 * abs(literal) + (literal < 0)].append(index)
                        moved = True
                        break
                if moved:
                    continue
                watching[kept] = index
                kept += 1
                if first_value == -1:
                    while position < total:
                        watching[kept] = watching[position]
                        kept += 1
                        position += 1
                    del watching[kept:]
                    return index
                self._assign(first, index)
            del watching[kept:]
        return None

    def _bump(self, variable):
        self.activity[variable] += self.increment
        if self.activity[variable] > 1e100:
            self.activity = [activity * 1e-100 for activity in self.activity]
            self.increment *= 1e-100
            self.heap = [(-self.activity[item], item) for item in self.relevant if self.values[item] == 0]
            heapq.heapify(self.heap)
        elif variable in self.relevant:
            heapq.heappush(self.heap, (-self.activity[variable], variable))

    def _analyze(self, conflict):
        seen = set()
        learnt = [0]
        pending = 0
        literal = 0
        index = len(self.trail) - 1
        level = len(self.limits)
        clause = self.clauses[conflict]
        while True:
            for other in clause:
                if other == literal:
                    continue
                variable = abs(other)
                if variable in seen or self.levels[variable] == 0:
                    continue
                seen.add(variable)
                self._bump(variable)
                if self.levels[variable] >= level:
                    pending += 1
                else:
                    learnt.append(other)
            while abs(self.trail[index]) not in seen:
                index -= 1
            literal = self.trail[index]
            index -= 1
            pending -= 1
            if pending == 0:
                break
            clause = self.clauses[self.reasons[abs(literal)]]
        learnt[0] = -literal
        back = 0
        if len(learnt) > 1:
            deepest = max(range(1, len(learnt)), key=lambda position: self.levels[abs(learnt[position])])
            learnt[1], learnt[deepest] = learnt[deepest], learnt[1]
            back = self.levels[abs(learnt[1])]
        return learnt, back

    def _backtrack(self, level):
        if len(self.limits) <= level:
            return
        start = self.limits[level]
        for literal in self.trail[start:]:
            variable = abs(literal)
            self.phase[variable] = literal > 0
            self.values[variable] = 0
            self.reasons[variable] = None
            if variable in self.relevant:
                heapq.heappush(self.heap, (-self.activity[variable], variable))
        del self.trail[start:]
        del self.limits[level:]
        self.head = min(self.head, len(self.trail))

    def solve(self, assumptions, relevant, conflict_limit):
        """True with a model of the relevant variables, False if unsatisfiable, None past the limit."""
        if not self.consistent:
            return False
        self._backtrack(0)
        if self._propagate() is not None:
            self.consistent = False
            return False

        # Only the query's own cone is decided; every gate outside it is defined by its inputs,
        # so a conflict-free cone always extends to a full model.
        self.relevant = relevant
        self.heap = [(-self.activity[variable], variable) for variable in relevant if self.values[variable] == 0]
        heapq.heapify(self.heap)
        conflicts = since_restart = 0
        restarts = luby_sequence()
        next_restart = 100 * next(restarts)
        while True:
            conflict = self._propagate()
            if conflict is not None:
                conflicts += 1
                since_restart += 1
                if not self.limits:
                    self.consistent = False
                    return False
                learnt, back = self._analyze(conflict)
                self._backtrack(back)
                self._assign(learnt[0], None if len(learnt) == 1 else self._attach(learnt))
                self.increment /= 0.95
                if conflicts > conflict_limit:
                    return None
                if since_restart >= next_restart:
                    self._backtrack(0)
                    since_restart = 0
                    next_restart = 100 * next(restarts)
                continue
            level = len(self.limits)
            if level < len(assumptions):
                literal = assumptions[level]
                value = self.value(literal)
                if value == -1:
                    return False
                self.limits.append(len(self.trail))
                if value == 0:
                    self._assign(literal, None)
                continue
            variable = 0
            while self.heap:
                candidate = heapq.heappop(self.heap)[1]
                if self.values[candidate] == 0:
                    variable = candidate
                    break
            if not variable:
                return True
            self.limits.append(len(self.trail))
            self._assign(variable if self.phase[variable] else -variable, None)


def luby_sequence():
    sequence = [1]
    index = 0
    while True:
        if index == len(sequence):
            sequence = sequence + sequence + [2 * sequence[-1]]
        yield sequence[index]
        index += 1


class Miter:
    """Old and new logic as clauses over shared state, port and clock-gate variables."""

    def __init__(self, holds):
        self.sat = Sat()
        self.true = self.sat.new_var()
        self.sat.add_clause([self.true])
        self.holds = holds
        self.cuts = {}
        self.cut_vars = set()
        self.literals = {}
        self.gates = {}
        self.fanin = {}

    def cut(self, name):
        if name not in self.cuts:
            self.cuts[name] = self.sat.new_var()
            self.cut_vars.add(self.cuts[name])
        return self.cuts[name]

    def gate(self, kind, operands):
        true = self.true
        if kind == "xor":
            first, second = operands
            if abs(first) == true:
                return second if first == -true else -second
            if abs(second) == true:
                return first if second == -true else -first
            if first == second:
                return -true
            if first == -second:
                return true
            sign = 1
            if first < 0:
                first, sign = -first, -sign
            if second < 0:
                second, sign = -second, -sign
            key = ("xor", (min(first, second), max(first, second)))
            if key not in self.gates:
                output = self.sat.new_var()
                a, b = key[1]
                for clause in ([-output, a, b], [-output, -a, -b], [output, -a, b], [output, a, -b]):
                    self.sat.add_clause(clause)
                self.gates[key] = output
                self.fanin[output] = (a, b)
            return sign * self.gates[key]
        if -true in operands:
            return -true
        operands = sorted(set(operand for operand in operands if operand != true))
        if any(-operand in operands for operand in operands):
            return -true
        if not operands:
            return true
        if len(operands) == 1:
            return operands[0]
        key = ("and", tuple(operands))
        if key not in self.gates:
            output = self.sat.new_var()
            for operand in operands:
                self.sat.add_clause([-output, operand])
            self.sat.add_clause([output] + [-operand for operand in operands])
            self.gates[key] = output
            self.fanin[output] = tuple(abs(operand) for operand in operands)
        return self.gates[key]

    def tree(self, node, inputs):
        kind = node[0]
        if kind == "var":
            return inputs[node[1]]
        if kind == "const":
            return self.true if node[1] else -self.true
        if kind == "not":
            return -self.tree(node[1], inputs)
        if kind == "xor":
            return self.gate("xor", [self.tree(node[1], inputs), self.tree(node[2], inputs)])
        operands = []
        stack = [node]
        while stack:
            item = stack.pop()
            if item[0] == kind:
                stack.extend((item[2], item[1]))
            else:
                operands.append(self.tree(item, inputs))
        if kind == "or":
            return -self.gate("and", [-operand for operand in operands])
        return self.gate("and", operands)

    def net(self, graph, side, root):
        """Literal of a net, built through its combinational fan-in."""
        masters, cells = graph.masters, graph.netlist.cells
        literals = self.literals
        stack = [root]
        while stack:
            net = stack[-1]
            key = (side, net)
            if key in literals:
                stack.pop()
                continue
            source = graph.driver.get(net)
            if net in CONSTANT_NETS:
                literals[key] = self.true if CONSTANT_NETS[net] else -self.true
            elif not source:
                literals[key] = self.cut(f"undriven:{side}:{net}")
            elif not source[0]:
                if net in self.holds:
                    literals[key] = self.true if self.holds[net] else -self.true
                else:
                    literals[key] = self.cut(f"port:{net}")
            else:
                cell = cells[source[0]]
                master = masters[cell.master]
                if master.kind in ("ff", "latch"):
                    state = self.cut(f"state:{cell.name}")
                    first = state if master.positive else -state
                    inputs = {master.state_names[0]: first, master.state_names[1]: -first}
                    literals[key] = self.tree(master.trees[source[1]], inputs)
                elif master.kind != "comb":
                    literals[key] = self.cut(f"free:{cell.name}/{source[1]}")
                else:
                    pending = [cell.pins[pin] for pin in master.inputs if (side, cell.pins[pin]) not in literals]
                    if pending:
                        stack.extend(pending)
                        continue
                    inputs = {pin: literals[(side, cell.pins[pin])] for pin in master.inputs}
                    for pin in master.outputs:
                        output = cell.pins.get(pin)
                        if output is not None and (side, output) not in literals:
                            literals[(side, output)] = self.tree(master.trees[pin], inputs)
            stack.pop()
        return literals[(side, root)]

    def endpoint(self, graph, side, key):
        if key[0] == "port":
            return self.net(graph, side, key[1])
        cell = graph.netlist.cells[key[1]]
        master = graph.masters[cell.master]
        if key[0] == "data":
            inputs = {pin: self.net(graph, side, cell.pins[pin]) for pin in master.next_vars}
            data = self.tree(master.next_tree, inputs)
            return data if master.positive else -data
        return self.net(graph, side, cell.pins[key[2]])

    def cone(self, literals):
        seen = set()
        stack = [abs(literal) for literal in literals]
        while stack:
            variable = stack.pop()
            if variable in seen:
                continue
            seen.add(variable)
            stack.extend(self.fanin.get(variable, ()))
        return seen

    def query(self, first, second, conflict_limit):
        """'equal', 'differ' or 'unknown' for two literals."""
        if first == second:
            return "equal"
        if first == -second:
            return "differ"
        difference = self.gate("xor", [first, second])
        if difference == -self.true:
            return "equal"
        if difference == self.true:
            return "differ"
        enable = self.sat.new_var()
        self.sat.add_clause([-enable, difference])
        relevant = self.cone([difference])
        relevant.add(enable)
        result = self.sat.solve([enable], relevant, conflict_limit)
        if result and self.sat.value(first) == self.sat.value(second):
            raise EcoError("the solver's model does not separate the two nets")
        self.sat.add_clause([-enable])
        if result is None:
            return "unknown"
        if result:
            return "differ"
        self.sat.add_clause([-first, second])
        self.sat.add_clause([first, -second])
        return "equal"


class Equivalence:
    """New nets merged into proven-equal old nets, in the new netlist's topological order."""

    def __init__(self, old_graph, new_graph, old_values, new_values, mask, holds, limits):
        self.old_graph, self.new_graph = old_graph, new_graph
        self.old_values, self.new_values = old_values, new_values
        self.mask = mask
        self.miter = Miter(holds)
        self.limits = limits
        self.stats = Counter()

        # Candidates are keyed on both halves of the patterns, so a reused old net also agrees
        # with the held inputs free, and a scan enable net never stands in for a tie.
        self.by_value = defaultdict(list)
        for net, value in old_values.items():
            if net not in CONSTANT_NETS and net in old_graph.driver:
                self.by_value[value].append(net)
        depth = buffer_depth_function(old_graph, {})
        for nets in self.by_value.values():
            nets.sort(key=lambda net: (depth(net), net))

    def old(self, net):
        return self.miter.net(self.old_graph, "old", net)

    def new(self, net):
        return self.miter.net(self.new_graph, "new", net)

    def merge(self):
        cells, masters = self.new_graph.netlist.cells, self.new_graph.masters
        for name in self.new_graph.order:
            cell = cells[name]
            for pin in masters[cell.master].outputs:
                net = cell.pins.get(pin)
                if net is not None:
                    self._merge_net(net)

    def _merge_net(self, net):
        literal = self.new(net)
        if abs(literal) == self.miter.true or abs(literal) in self.miter.cut_vars:
            self.stats["merged by structure"] += 1
            return
        value = self.new_values[net]
        for sign, candidates in ((1, self.by_value.get(value, ())), (-1, self.by_value.get(self.mask ^ value, ()))):
            targets = []
            for candidate in candidates[:6]:
                target = sign * self.old(candidate)
                if target == literal:
                    self.stats["merged by structure"] += 1
                    return
                if target not in targets:
                    targets.append(target)
            for target in targets[:2]:
                self.stats["merge queries"] += 1
                if self.miter.query(target, literal, self.limits[0]) == "equal":
                    self.miter.literals[("new", net)] = target
                    self.stats["merged by proof"] += 1
                    return
        self.stats["not merged"] += 1

    def endpoint(self, key):
        first = self.miter.endpoint(self.old_graph, "old", key)
        second = self.miter.endpoint(self.new_graph, "new", key)
        return self.miter.query(first, second, self.limits[1])

    def equal_old_nets(self, net, complement=False):
        literal = self.new(net)
        value = self.new_values[net] ^ (self.mask if complement else 0)
        sign = -1 if complement else 1
        return [candidate for candidate in self.by_value.get(value, ())
                if sign * self.old(candidate) == literal]


def classify(old_graph, new_graph, old_values, new_values, mask, held_mask, holds, ignored_ports, limits):
    """Endpoint classes from simulation, then proof of every endpoint that simulation found equal."""
    old_endpoints, old_storage = collect_endpoints(old_graph, old_values, mask, ignored_ports)
    new_endpoints, new_storage = collect_endpoints(new_graph, new_values, mask, ignored_ports)
    common = sorted(set(old_endpoints) & set(new_endpoints))
    equivalence = Equivalence(old_graph, new_graph, old_values, new_values, mask, holds, limits)
    equivalence.merge()
    result = {"common": common, "simulation": [], "proof": [], "unknown": [], "equal": [],
              "old_only": sorted(set(old_storage) - set(new_storage)),
              "new_only": sorted(set(new_storage) - set(old_storage)),
              "old_endpoints": len(old_endpoints), "new_endpoints": len(new_endpoints),
              "equivalence": equivalence}
    for key in common:
        if (old_endpoints[key] ^ new_endpoints[key]) & held_mask:
            result["simulation"].append(key)
            continue
        verdict = equivalence.endpoint(key)
        result[{"equal": "equal", "differ": "proof", "unknown": "unknown"}[verdict]].append(key)
    return result


# Patch computation

def buffer_depth_function(graph, depth_cache):
    """Number of buffers between a net and the first driver that is not a buffer."""
    netlist, masters = graph.netlist, graph.masters

    def buffer_depth(net):
        chain = []
        while net not in depth_cache:
            source = graph.driver.get(net)
            if not source or not source[0]:
                depth_cache[net] = 0
                break
            cell = netlist.cells[source[0]]
            master = masters[cell.master]
            if master.kind != "comb" or len(master.inputs) != 1 or len(master.functions) != 1:
                depth_cache[net] = 0
                break
            function, variables = next(iter(master.functions.values()))
            if function(1, 0) != 0 or function(1, 1) != 1:
                depth_cache[net] = 0
                break
            chain.append(net)
            net = cell.pins[master.inputs[0]]
        depth = depth_cache[net]
        for link in reversed(chain):
            depth += 1
            depth_cache[link] = depth
        return depth_cache[chain[0]] if chain else depth

    return buffer_depth


def fanin_cone(graph, net):
    netlist, masters = graph.netlist, graph.masters
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = graph.driver.get(net)
        if not source or not source[0]:
            continue
        cell = netlist.cells[source[0]]
        master = masters[cell.master]
        if master.kind == "comb":
            stack.extend(cell.pins[pin] for pin in master.inputs)
    return seen


def clock_network(graph):
    """Combinational cells and nets that reach a clock pin."""
    netlist, masters = graph.netlist, graph.masters
    nets = set()
    stack = []
    for cell in netlist.cells.values():
        master = masters[cell.master]
        for pin in master.clock_pins:
            if cell.pins.get(pin) is not None:
                stack.append(cell.pins[pin])
    cells = set()
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        source = graph.driver.get(net)
        if source and source[0]:
            cell = netlist.cells[source[0]]
            master = masters[cell.master]
            if master.kind == "comb":
                cells.add(cell.name)
                stack.extend(cell.pins[pin] for pin in master.inputs)
    return cells, nets


def pick_master(masters, graph, truth):
    """The single-input cell of a truth table that the old netlist uses most."""
    usage = Counter(cell.master for cell in graph.netlist.cells.values())
    choices = []
    for master in masters.values():
        if master.kind != "comb" or len(master.inputs) != 1 or len(master.functions) != 1:
            continue
        function, variables = next(iter(master.functions.values()))
        if (function(1, 0), function(1, 1)) == truth:
            choices.append((-usage[master.name], master.name))
    if not choices:
        raise EcoError(f"no single-input cell with truth table {truth} in the libraries")
    return min(choices)[1]


def pick_tie(masters, graph, level):
    usage = Counter(cell.master for cell in graph.netlist.cells.values())
    choices = []
    for master in masters.values():
        if master.kind == "comb" and not master.inputs and len(master.outputs) == 1:
            function, variables = master.functions[master.outputs[0]]
            if function(1) == level:
                choices.append((-usage[master.name], master.name))
    if not choices:
        raise EcoError(f"no tie cell for {level} in the libraries")
    return min(choices)[1]


class Patch:
    def __init__(self):
        self.new_nets = []
        self.new_cells = {}
        self.rewires = []
        self.removed_cells = []
        self.removed_nets = []
        self.touched_nets = []
        self.reused = {}
        self.buffered = set()
        self.complemented = {}

    def copy(self):
        other = Patch()
        other.__dict__.update(self.__dict__)
        other.new_nets = list(self.new_nets)
        other.new_cells = {name: (master, dict(pins)) for name, (master, pins) in self.new_cells.items()}
        other.rewires = list(self.rewires)
        other.removed_cells = list(self.removed_cells)
        return other

    def apply(self, netlist):
        patched = netlist.copy()
        for name, (master, pins) in self.new_cells.items():
            patched.cells[name] = Cell(name, master, dict(pins))
        for cell, pin, old_net, net in self.rewires:
            patched.cells[cell].pins[pin] = net
        for cell in self.removed_cells:
            del patched.cells[cell]
        return patched


def unique_name(name, prefix, taken):
    base = prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)
    candidate = base
    suffix = 1
    while candidate in taken:
        candidate = f"{base}_{suffix}"
        suffix += 1
    taken.add(candidate)
    return candidate


def compute_patch(old_graph, new_graph, equivalence, changed, options):
    masters = old_graph.masters
    old, new = old_graph.netlist, new_graph.netlist
    patch = Patch()
    taken = old.net_names() | set(old.cells) | set(old.ports)
    clock_cells, clock_nets = clock_network(old_graph)
    changed_ports = {key[1] for key in changed if key[0] == "port"}
    buffer_depth = buffer_depth_function(old_graph, {})
    inverter = pick_master(masters, old_graph, (1, 0))
    buffer = pick_master(masters, old_graph, (0, 1))
    mapping = {}
    copies = {}

    def is_tie(cell_name):
        return not masters[old.cells[cell_name].master].inputs

    def best_old_net(candidates, cone):
        usable = [net for net in candidates if net not in changed_ports]
        if not usable:
            return None

        # Take a net of the endpoint's own old cone first, then the one nearest its driver,
        # so that no new load lands behind a hold or repair buffer; port and clock nets come last.
        return min(usable, key=lambda net: (net in clock_nets, net not in cone,
                                            old_graph.driver[net][0] == "", buffer_depth(net), net))

    def new_driver(net):
        source = new_graph.driver.get(net)
        if not source or not source[0]:
            return None
        return new.cells[source[0]]

    def needs_two_cells(cell):
        for pin in masters[cell.master].inputs:
            source = cell.pins[pin]
            if source not in mapping and not equivalence.equal_old_nets(source):
                return True
        return False

    def copy_cell(cell, pin, net=None):
        if cell.name not in copies:
            name = unique_name(cell.name, options.prefix, taken)
            copies[cell.name] = name
            patch.new_cells[name] = (cell.master, {})
        if net is None:
            net = unique_name(cell.pins[pin], options.prefix, taken)
            patch.new_nets.append(net)
        patch.new_cells[copies[cell.name]][1][pin] = net
        mapping[cell.pins[pin]] = net
        return copies[cell.name]

    def resolve(root, cone, forced_root=None):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in mapping:
                stack.pop()
                continue
            cell = new_driver(net)
            master = masters[cell.master] if cell is not None else None

            # constants come from tie cells only
            if net in CONSTANT_NETS or (master is not None and master.kind == "comb" and not master.inputs):
                level = CONSTANT_NETS.get(net)
                if level is None:
                    level = master.functions[master.outputs[0]][0](1)
                ties = [candidate for candidate in equivalence.equal_old_nets(net)
                        if old_graph.driver[candidate][0] and is_tie(old_graph.driver[candidate][0])] \
                    if net not in CONSTANT_NETS else []
                if ties:
                    mapping[net] = min(ties)
                else:
                    tie = pick_tie(masters, new_graph, level)
                    name = unique_name(f"tie{level}", options.prefix, taken)
                    output = unique_name(f"tie{level}_net", options.prefix, taken)
                    patch.new_nets.append(output)
                    patch.new_cells[name] = (tie, {masters[tie].outputs[0]: output})
                    mapping[net] = output
                stack.pop()
                continue

            # cut point on a proven-equal old net
            if net != forced_root:
                match = best_old_net(equivalence.equal_old_nets(net), cone)
                if match is not None:
                    mapping[net] = match
                    patch.reused[net] = match
                    if buffer_depth(match):
                        patch.buffered.add(match)
                    stack.pop()
                    continue
            if cell is None or master.kind != "comb":
                raise EcoError(f"new net {net} has no proven equal in the old netlist and no gate to copy")
            if cell.master == "<assign>":
                source = cell.pins["A"]
                if source not in mapping:
                    stack.append(source)
                    continue
                mapping[net] = mapping[source]
                stack.pop()
                continue

            # complement with one added inverter, when the copy would take more cells
            if options.complement and net != forced_root:
                match = best_old_net(equivalence.equal_old_nets(net, complement=True), cone)
                if match is not None and needs_two_cells(cell):
                    name = unique_name(f"inv_{net}", options.prefix, taken)
                    output = unique_name(net, options.prefix, taken)
                    patch.new_nets.append(output)
                    patch.new_cells[name] = (inverter, {masters[inverter].inputs[0]: match,
                                                        masters[inverter].outputs[0]: output})
                    patch.complemented[net] = match
                    mapping[net] = output
                    stack.pop()
                    continue

            # copy the new gate
            pending = [cell.pins[pin] for pin in master.inputs if cell.pins[pin] not in mapping]
            if pending:
                stack.extend(pending)
                continue
            pin = new_graph.driver[net][1]
            name = copy_cell(cell, pin, net if net == forced_root else None)
            for input_pin in master.inputs:
                patch.new_cells[name][1][input_pin] = mapping[cell.pins[input_pin]]
            stack.pop()
        return mapping[root]

    for key in changed:
        if key[0] == "clock":
            raise EcoError(f"clock pin {endpoint_label(key)} differs; clock logic is not patched")
        if key[0] == "port":
            port = key[1]
            old_source = old_graph.driver.get(port)
            if not old_source or not old_source[0]:
                raise EcoError(f"changed output {port} has no old driver cell to move")
            cone = fanin_cone(old_graph, port)

            # move the old driver and its other loads off the port net
            moved = unique_name(f"{port}_old", options.prefix, taken)
            patch.new_nets.append(moved)
            patch.rewires.append((old_source[0], old_source[1], port, moved))
            for load_cell, load_pin in sorted(old_graph.loads[port]):
                if load_cell:
                    patch.rewires.append((load_cell, load_pin, port, moved))

            # drive the port from a copy of its new driver, or through a buffer
            new_cell = new_driver(port)
            if new_cell is not None and masters[new_cell.master].kind == "comb" \
                    and not masters[new_cell.master].inputs:
                copy_cell(new_cell, new_graph.driver[port][1], port)
            elif new_cell is not None and masters[new_cell.master].kind == "comb" \
                    and new_cell.master != "<assign>":
                resolve(port, cone, forced_root=port)
            else:
                source = resolve(port, cone)
                name = unique_name(f"buf_{port}", options.prefix, taken)
                patch.new_cells[name] = (buffer, {masters[buffer].inputs[0]: source,
                                                  masters[buffer].outputs[0]: port})
            continue
        cell_name = key[1]
        old_cell = old.cells[cell_name]
        new_cell = new.cells[cell_name]
        if key[0] == "data":
            old_pin, new_pin = masters[old_cell.master].data_pin, masters[new_cell.master].data_pin
        else:
            old_pin = new_pin = key[2]
        old_net = old_cell.pins[old_pin]
        target = new_cell.pins.get(new_pin)
        if target is None:
            raise EcoError(f"{cell_name}/{new_pin} is not connected in the new netlist")
        source = resolve(target, fanin_cone(old_graph, old_net))
        patch.rewires.append((cell_name, old_pin, old_net, source))
    return patch, clock_cells


def sweep(old_graph, patch, clock_cells):
    """Remove the old cells that the rewiring left without loads, and the nets left empty."""
    masters = old_graph.masters
    patched = patch.apply(old_graph.netlist)
    graph = Graph(patched, masters)
    touched = {old_net for cell, pin, old_net, net in patch.rewires}
    work = {cell for cell, pin, old_net, net in patch.rewires}
    work.update(graph.driver[net][0] for net in touched if net in graph.driver and graph.driver[net][0])
    work = sorted(work)
    removed = []
    while work:
        name = work.pop()
        if name in patch.new_cells or name not in patched.cells:
            continue
        cell = patched.cells[name]
        master = masters[cell.master]
        if master.kind != "comb" or not master.inputs or name in clock_cells or cell.master == "<assign>":
            continue
        outputs = [cell.pins[pin] for pin in master.outputs if cell.pins.get(pin) is not None]
        if any(graph.loads.get(net) for net in outputs):
            continue
        removed.append(name)
        for net in outputs:
            graph.driver.pop(net, None)
            touched.add(net)
        for pin in master.inputs:
            net = cell.pins.get(pin)
            if net is None:
                continue
            graph.loads[net].discard((name, pin))
            touched.add(net)
            source = graph.driver.get(net)
            if source and source[0]:
                work.append(source[0])
        del patched.cells[name]
    removed_set = set(removed)
    patch.removed_cells = sorted(removed)

    # drop moves of cells that the sweep removed anyway
    patch.rewires = [entry for entry in patch.rewires if entry[0] not in removed_set]
    for cell, pin, old_net, net in patch.rewires:
        touched.add(net)
    for name, (master, pins) in patch.new_cells.items():
        touched.update(pins.values())
    empty = {net for net in touched
             if net not in graph.driver and not graph.loads.get(net) and net not in patched.ports
             and net not in CONSTANT_NETS}
    unused_new = empty & set(patch.new_nets)
    patch.new_nets = [net for net in patch.new_nets if net not in unused_new]
    patch.removed_nets = sorted(empty - unused_new)
    patch.touched_nets = sorted(net for net in touched if net not in empty and net not in CONSTANT_NETS)


# Self-test damage

def damage(patch, masters, ports):
    """A copy of the patch with one new cell's inputs swapped where that changes its function."""
    for name in sorted(patch.new_cells):
        master_name, pins = patch.new_cells[name]
        master = masters[master_name]
        inputs = [pin for pin in master.inputs if pin in pins]
        for index, first in enumerate(inputs):
            for second in inputs[index + 1:]:
                if pins[first] == pins[second] or symmetric(master, first, second):
                    continue
                broken = patch.copy()
                broken.new_cells[name][1][first] = pins[second]
                broken.new_cells[name][1][second] = pins[first]
                return broken, f"inputs {first} and {second} of {name} ({master_name}) swapped"
    if patch.rewires:
        broken = patch.copy()
        cell, pin, old_net, net = patch.rewires[0]
        others = [entry[3] for entry in patch.rewires[1:] if entry[3] != net]
        others += sorted(port for port, direction in ports.items() if direction == "input" and port != net)
        if others:
            broken.rewires[0] = (cell, pin, old_net, others[0])
            return broken, f"{cell}/{pin} connected to {others[0]} instead of {net}"
    return None, "nothing to damage"


def symmetric(master, first, second):
    for function, variables in master.functions.values():
        if first not in variables or second not in variables:
            if (first in variables) != (second in variables):
                return False
            continue
        i, j = variables.index(first), variables.index(second)
        for assignment in range(1 << len(variables)):
            values = [(assignment >> bit) & 1 for bit in range(len(variables))]
            swapped = list(values)
            swapped[i], swapped[j] = values[j], values[i]
            if function(1, *values) != function(1, *swapped):
                return False
    return True


# Outputs

def tcl_word(name):
    if re.fullmatch(r"[A-Za-z0-9_.]+", name):
        return name
    if any(character in name for character in "{}\\") or name.endswith("\\"):
        raise EcoError(f"name {name} cannot be written as a Tcl word")
    return "{" + name + "}"


def tcl_list(variable, names):
    if not names:
        return [f"set {variable} {{}}"]
    return [f"set {variable} {{"] + [f"    {tcl_word(name)}" for name in names] + ["}"]


def write_tcl(path, patch, arguments):
    lines = [
        "# Generated by scripts/eco_patch.py; do not edit",
        f"# old netlist {arguments.old}",
        f"# new netlist {arguments.new}",
        "",
        "set db [ord::get_db]",
        "set block [[$db getChip] getBlock]",
        "",
        "proc eco_master {name} {",
        "    set master [[ord::get_db] findMaster $name]",
        "    if {$master eq \"NULL\"} { error \"eco: no master $name\" }",
        "    return $master",
        "}",
        "",
        "proc eco_inst {name} {",
        "    set inst [[[[ord::get_db] getChip] getBlock] findInst $name]",
        "    if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }",
        "    return $inst",
        "}",
        "",
        "proc eco_net {name} {",
        "    set net [[[[ord::get_db] getChip] getBlock] findNet $name]",
        "    if {$net eq \"NULL\"} { error \"eco: no net $name\" }",
        "    return $net",
        "}",
        "",
        "proc eco_pin {inst pin} {",
        "    set iterm [[eco_inst $inst] findITerm $pin]",
        "    if {$iterm eq \"NULL\"} { error \"eco: no pin $inst/$pin\" }",
        "    return $iterm",
        "}",
        "",
        "# new nets",
    ]
    for net in patch.new_nets:
        lines.append(f"if {{[odb::dbNet_create $block {tcl_word(net)}] eq \"NULL\"}} "
                     f"{{ error \"eco: cannot create net {net}\" }}")
    lines += ["", "# free the rewired pins"]
    for cell, pin, old_net, net in patch.rewires:
        lines.append(f"[eco_pin {tcl_word(cell)} {pin}] disconnect")
    lines += ["", "# remove dead cells and empty nets"]
    for cell in patch.removed_cells:
        lines.append(f"odb::dbInst_destroy [eco_inst {tcl_word(cell)}]")
    for net in patch.removed_nets:
        lines.append(f"odb::dbNet_destroy [eco_net {tcl_word(net)}]")
    lines += ["", "# new cells, left unplaced"]
    for name in sorted(patch.new_cells):
        master, pins = patch.new_cells[name]
        lines.append(f"if {{[odb::dbInst_create $block [eco_master {master}] {tcl_word(name)}] eq \"NULL\"}} "
                     f"{{ error \"eco: cannot create instance {name}\" }}")
        for pin in sorted(pins):
            lines.append(f"[eco_pin {tcl_word(name)} {pin}] connect [eco_net {tcl_word(pins[pin])}]")
    lines += ["", "# reconnect the rewired pins"]
    for cell, pin, old_net, net in patch.rewires:
        lines.append(f"[eco_pin {tcl_word(cell)} {pin}] connect [eco_net {tcl_word(net)}]")
    lines += [""]
    lines += tcl_list("eco_new_insts", sorted(patch.new_cells))
    lines += tcl_list("eco_removed_insts", patch.removed_cells)
    lines += tcl_list("eco_new_nets", patch.new_nets)
    lines += tcl_list("eco_removed_nets", patch.removed_nets)
    lines += tcl_list("eco_touched_nets", patch.touched_nets)
    lines.append(f"puts \"eco: {len(patch.new_cells)} cells added, {len(patch.removed_cells)} removed, "
                 f"{len(patch.touched_nets)} nets touched\"")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Command line

def parse_holds(items, old, new):
    holds = {}
    for item in items:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise EcoError(f"--hold {item}: the value must be 0 or 1")
        for netlist in (old, new):
            if netlist.ports.get(name) != "input":
                raise EcoError(f"--hold {item}: {netlist.path} has no input {name}")
        holds[name] = int(value)
    return holds


def check_ports(old, new):
    if old.ports != new.ports:
        differing = sorted(set(old.ports.items()) ^ set(new.ports.items()))
        raise EcoError(f"the netlists' ports differ, such as {differing[:4]}")


def verify(old_netlist, new_graph, masters, arguments, holds, label):
    """Fresh simulation and a proof of every endpoint; True only when all are equal."""
    started = time.time()
    old_graph = Graph(old_netlist, masters)
    patterns = arguments.verify_patterns
    old_values, mask, held_mask, old_undriven = simulate(old_graph, arguments.verify_seed, patterns, 0, holds)
    new_values, _, _, new_undriven = simulate(new_graph, arguments.verify_seed, patterns, 0, holds)
    if old_undriven or new_undriven:
        log(f"{label}: nets with loads and no driver: old {len(old_undriven)}, new {len(new_undriven)}, "
            f"such as {(old_undriven + new_undriven)[0]}")
    result = classify(old_graph, new_graph, old_values, new_values, mask, held_mask, holds,
                      arguments.ignore_port, arguments.limits)
    log(f"{label}: seed {arguments.verify_seed}, {patterns} patterns, {len(result['common'])} endpoints; "
        f"{len(result['simulation'])} differ in simulation, {len(result['proof'])} by proof, "
        f"{len(result['unknown'])} unproved, {len(result['equal'])} proved equal, "
        f"{len(result['new_only'])} registers only in the new netlist ({time.time() - started:.1f} s)")
    for kind in ("simulation", "proof", "unknown"):
        for key in result[kind][:10]:
            log(f"  {kind}: {endpoint_label(key)}")
    result["passed"] = not (result["simulation"] or result["proof"] or result["unknown"] or result["new_only"])
    return result


def main():
    parser = argparse.ArgumentParser(description="Compute a functional ECO patch from an old routed "
                                     "netlist to a new synthesized one.")
    parser.add_argument("--old", required=True, help="routed netlist to patch")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files (.lib or .lib.gz)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=0|1",
                        help="input held in functional mode")
    parser.add_argument("--ignore-port", action="append", default=[], metavar="GLOB",
                        help="output ports left out of the comparison, such as scan outputs")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", help="odb script that applies the patch")
    parser.add_argument("--summary", help="JSON summary")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--verify-seed", type=int)
    parser.add_argument("--verify-patterns", type=int, default=16384)
    parser.add_argument("--merge-conflicts", type=int, default=300,
                        help="solver budget for each internal net")
    parser.add_argument("--endpoint-conflicts", type=int, default=20000,
                        help="solver budget for each endpoint")
    parser.add_argument("--no-complement", dest="complement", action="store_false",
                        help="never add an inverter to reuse a complemented old net")
    parser.add_argument("--self-test", action="store_true",
                        help="also show that a damaged patch fails the verification")
    parser.add_argument("--verify-only", action="store_true",
                        help="compare --old with --new and compute no patch")
    arguments = parser.parse_args()
    if arguments.verify_seed is None:
        arguments.verify_seed = arguments.seed + 1
    arguments.limits = (arguments.merge_conflicts, arguments.endpoint_conflicts)
    started = time.time()
    try:
        return run(arguments, started)
    except EcoError as error:
        log(f"ERROR: {error}")
        return 2


def run(arguments, started):
    # read inputs
    masters = read_liberty(arguments.libs)
    log(f"{len(masters) - 1} cells from {len(arguments.libs)} Liberty files")
    old = read_netlist(arguments.old, arguments.top, masters)
    new = read_netlist(arguments.new, arguments.top, masters)
    old_graph = Graph(old, masters)
    new_graph = Graph(new, masters)
    for label, netlist in (("old", old), ("new", new)):
        kinds = Counter(masters[cell.master].kind for cell in netlist.cells.values())
        log(f"{label}: {len(netlist.cells) - netlist.assign_count} cells "
            f"({kinds['ff']} flops, {kinds['latch']} latches, {kinds['free']} clock gates or other state, "
            f"{kinds['comb'] - netlist.assign_count} gates), {netlist.assign_count} assigns, "
            f"{len(netlist.ports)} port bits, {netlist.physical_count} physical-only cells left aside")
    check_ports(old, new)
    holds = parse_holds(arguments.hold, old, new)

    if arguments.verify_only:
        result = verify(old, new_graph, masters, arguments, holds, "verify-only")
        log(f"verify-only: {'PASS' if result['passed'] else 'FAIL'} in {time.time() - started:.1f} s")
        return 0 if result["passed"] else 1

    # classify endpoints
    old_values, mask, held_mask, old_undriven = simulate(old_graph, arguments.seed, arguments.patterns,
                                                         arguments.patterns, holds)
    new_values, _, _, new_undriven = simulate(new_graph, arguments.seed, arguments.patterns,
                                              arguments.patterns, holds)
    log(f"simulated {arguments.patterns} patterns with held inputs and {arguments.patterns} with them "
        f"free (seed {arguments.seed}); undriven loads: old {len(old_undriven)}, new {len(new_undriven)}")
    result = classify(old_graph, new_graph, old_values, new_values, mask, held_mask, holds,
                      arguments.ignore_port, arguments.limits)
    equivalence = result["equivalence"]
    changed = result["simulation"] + result["proof"] + result["unknown"]
    changed.sort()
    log(f"merged new nets: {dict(sorted(equivalence.stats.items()))}")
    log(f"endpoints: old {result['old_endpoints']}, new {result['new_endpoints']}, common {len(result['common'])}; "
        f"changed {len(changed)} ({len(result['simulation'])} by simulation, {len(result['proof'])} only by proof, "
        f"{len(result['unknown'])} unproved and taken as changed), {len(result['equal'])} proved equal")
    log(f"state elements only in old: {len(result['old_only'])}, only in new: {len(result['new_only'])}")
    for name in result["old_only"]:
        log(f"  only in old: {name} ({old.cells[name].master})")
    for name in result["new_only"]:
        log(f"  only in new: {name} ({new.cells[name].master})")
    how = {key: kind for kind in ("simulation", "proof", "unknown") for key in result[kind]}
    for key in changed:
        log(f"  changed ({how[key]}): {endpoint_label(key)}")
    if result["new_only"]:
        raise EcoError("registers of the new netlist are missing in the old one; this patch adds none")

    # cone walk, rewiring and sweep
    patch, clock_cells = compute_patch(old_graph, new_graph, equivalence, changed, arguments)
    sweep(old_graph, patch, clock_cells)
    new_by_master = Counter(master for master, pins in patch.new_cells.values())
    log(f"patch: {len(patch.new_cells)} new cells, {len(patch.new_nets)} new nets, "
        f"{len(patch.reused)} old nets reused, {len(patch.complemented)} through an added inverter, "
        f"{len(patch.rewires)} pins rewired")
    for master, count in sorted(new_by_master.items()):
        log(f"  new {master}: {count}")
    log(f"sweep: {len(patch.removed_cells)} cells removed, {len(patch.removed_nets)} nets emptied, "
        f"{len(patch.touched_nets)} nets touched")
    removed_by_master = Counter(old.cells[name].master for name in patch.removed_cells)
    log(f"removed by master: {dict(sorted(removed_by_master.items()))}")
    log(f"reused old nets behind a buffer: {len(patch.buffered)}")
    for name in patch.removed_cells:
        log(f"  removed: {name} ({old.cells[name].master})")

    # verify the patched model
    check = verify(patch.apply(old), new_graph, masters, arguments, holds, "verify")
    passed = check["passed"]

    self_test = None
    if arguments.self_test:
        broken, description = damage(patch, masters, old.ports)
        if broken is None:
            self_test = {"damage": description, "caught": False}
        else:
            log(f"self-test: {description}")
            broken_check = verify(broken.apply(old), new_graph, masters, arguments, holds, "self-test")
            caught = not broken_check["passed"]
            self_test = {"damage": description, "caught": caught,
                         "differences": [endpoint_label(key) for key in
                                         broken_check["simulation"] + broken_check["proof"]]}
            log(f"self-test: the damaged patch {'fails' if caught else 'PASSES'} the verification")
        passed = passed and self_test["caught"]

    # outputs
    if arguments.tcl:
        write_tcl(arguments.tcl, patch, arguments)
        log(f"wrote {arguments.tcl}")
    elapsed = time.time() - started
    if arguments.summary:
        summary = {
            "generator": "scripts/eco_patch.py",
            "old": arguments.old,
            "new": arguments.new,
            "top": arguments.top,
            "holds": holds,
            "ignored_ports": arguments.ignore_port,
            "seed": arguments.seed,
            "patterns": arguments.patterns,
            "changed_endpoints": {endpoint_label(key): how[key] for key in changed},
            "state_only_in_old": result["old_only"],
            "state_only_in_new": result["new_only"],
            "new_cells": {name: {"master": master, "pins": pins}
                          for name, (master, pins) in sorted(patch.new_cells.items())},
            "new_cells_by_master": dict(sorted(new_by_master.items())),
            "new_nets": patch.new_nets,
            "rewired_pins": [{"pin": f"{cell}/{pin}", "from": old_net, "to": net}
                             for cell, pin, old_net, net in patch.rewires],
            "removed_cells": {name: old.cells[name].master for name in patch.removed_cells},
            "removed_cells_by_master": dict(sorted(removed_by_master.items())),
            "removed_nets": patch.removed_nets,
            "reused_cut_nets": dict(sorted(patch.reused.items())),
            "complemented_nets": dict(sorted(patch.complemented.items())),
            "touched_nets": patch.touched_nets,
            "verification": {"seed": arguments.verify_seed, "patterns": arguments.verify_patterns,
                             "endpoints": len(check["common"]),
                             "differ_in_simulation": [endpoint_label(key) for key in check["simulation"]],
                             "differ_by_proof": [endpoint_label(key) for key in check["proof"]],
                             "unproved": [endpoint_label(key) for key in check["unknown"]],
                             "passed": check["passed"]},
            "self_test": self_test,
            "counts": {
                "endpoints_compared": len(result["common"]),
                "changed_endpoints": len(changed),
                "changed_by_simulation": len(result["simulation"]),
                "changed_only_by_proof": len(result["proof"]),
                "unproved_taken_as_changed": len(result["unknown"]),
                "new_cells": len(patch.new_cells),
                "new_nets": len(patch.new_nets),
                "rewired_pins": len(patch.rewires),
                "removed_cells": len(patch.removed_cells),
                "removed_nets": len(patch.removed_nets),
                "reused_cut_nets": len(patch.reused),
                "reused_nets_behind_a_buffer": len(patch.buffered),
                "touched_nets": len(patch.touched_nets),
            },
            "seconds": round(elapsed, 1),
        }
        with open(arguments.summary, "w") as handle:
            json.dump(summary, handle, indent=2)
            handle.write("\n")
        log(f"wrote {arguments.summary}")
    log(f"{'PASS' if passed else 'FAIL'} in {elapsed:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
