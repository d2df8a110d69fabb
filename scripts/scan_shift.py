#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<mark>[()\[\]{},;:.=#])
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<operator>\$?[A-Za-z_][A-Za-z0-9_$]*|[-+*/%&|^~!<>?@']+)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


def say(message):
    print(f"scan_shift: {message}", flush=True)


class Unparsed(Exception):
    pass


# Verilog netlist reader, for flat or hierarchical gate netlists and the
# port lists of RTL modules

def tokens(text):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unparsed(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "directive", "attribute"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        found.append((kind, value))
    return found


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(32))]
    width, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        value = bin(int(digits))[2:]
    else:
        value = "".join(
            (c * step) if c in "xz?" else bin(int(c, 16))[2:].zfill(step) for c in digits)
    width = int(width) if width else len(value)
    value = value.rjust(width, "0")[-width:]
    return [f"1'b{c}" for c in value]


class Module:
    def __init__(self, name):
        self.name = name
        self.order = []
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self):
        return [(name, self.ports[name], self.bits(name)) for name in self.order]


class Reader:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise Unparsed(f"expected {expected!r}, found {item[1]!r}")
        self.index += 1
        return item[1]

    def skip_to(self, mark):
        depth = 0
        while self.peek()[0] != "end":
            value = self.take()
            if value == mark and depth == 0:
                return
            if value in ("(", "[", "{"):
                depth += 1
            elif value in (")", "]", "}"):
                depth -= 1
        raise Unparsed(f"no {mark!r} before the end")

    def number(self):
        kind, value = self.peek()
        if kind != "number":
            raise Unparsed(f"expected a number, found {value!r}")
        self.take()
        return int(value)

    def optional_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low


def declaration(reader, module, direction):
    while reader.peek()[1] in ("wire", "reg", "logic", "signed", "tri"):
        reader.take()
    width = reader.optional_range()
    names = []
    while True:
        kind, name = reader.peek()
        if kind not in ("name", "escaped"):
            break
        reader.take()
        names.append(name)
        if width:
            module.ranges[name] = width
        if direction:
            module.ports[name] = direction
            if name not in module.order:
                module.order.append(name)
        if reader.peek()[1] != ",":
            break
        following = reader.peek(1)
        if following[1] in DIRECTIONS or following[0] not in ("name", "escaped"):
            break
        reader.take(",")
    return names


def expression(reader, module):
    kind, value = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits += expression(reader, module)
            if reader.peek()[1] == ",":
                reader.take(",")
                continue
            reader.take("}")
            return bits
    if kind == "number":
        reader.take()
        return constant_bits(value)
    if kind not in ("name", "escaped"):
        raise Unparsed(f"cannot read the expression at {value!r}")
    reader.take()
    if reader.peek()[1] != "[":
        return module.bits(value)
    reader.take("[")
    high = reader.number()
    if reader.peek()[1] == ":":
        reader.take(":")
        low = reader.number()
        reader.take("]")
        step = -1 if high >= low else 1
        return [f"{value}[{index}]" for index in range(high, low + step, step)]
    reader.take("]")
    return [f"{value}[{high}]"]


def read_module(reader, module, header_only):
    if reader.peek()[1] == "#":
        reader.take("#")
        reader.take("(")
        reader.skip_to(")")
    if reader.peek()[1] == "(":
        reader.take("(")
        while reader.peek()[1] != ")":
            kind, value = reader.peek()
            if value in DIRECTIONS:
                reader.take()
                declaration(reader, module, value)
            elif kind in ("name", "escaped"):
                reader.take()
                module.order.append(value)
            if reader.peek()[1] == ",":
                reader.take(",")
            elif reader.peek()[1] != ")":
                raise Unparsed(f"module {module.name}: cannot read the port list at {reader.peek()[1]!r}")
        reader.take(")")
    reader.take(";")

    # Declarations and instances up to endmodule
    while True:
        kind, value = reader.peek()
        if kind == "end":
            raise Unparsed(f"module {module.name} has no endmodule")
        if value == "endmodule":
            reader.take()
            return
        if value in DIRECTIONS or (value in ("wire", "reg", "logic", "tri", "supply0", "supply1")
                                   and not header_only):
            reader.take()
            declaration(reader, module, value if value in DIRECTIONS else None)
            reader.skip_to(";")
        elif header_only or value in ("always", "initial", "function", "task", "generate", "localparam",
                                      "parameter", "integer", "genvar", "specify", "primitive", "for", "if"):
            skip_statement(reader)
        elif value == "assign":
            reader.take()
            while True:
                left = expression(reader, module)
                reader.take("=")
                right = expression(reader, module)
                if len(left) != len(right):
                    right = right[-len(left):] if len(right) > len(left) else \
                        ["1'b0"] * (len(left) - len(right)) + right
                module.assigns += list(zip(left, right))
                if reader.peek()[1] == ",":
                    reader.take(",")
                    continue
                break
            reader.take(";")
        elif kind in ("name", "escaped"):
            cell = reader.take()
            if reader.peek()[1] == "#":
                reader.take("#")
                reader.take("(")
                reader.skip_to(")")
            name = reader.take()
            reader.take("(")
            pins = {}
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                pins[pin] = [] if reader.peek()[1] == ")" else expression(reader, module)
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances[name] = (cell, pins)
        else:
            raise Unparsed(f"module {module.name}: cannot read the statement at {value!r}")


def skip_statement(reader):
    depth = 0
    keywords = {"begin": 1, "end": -1, "case": 1, "endcase": -1, "fork": 1, "join": -1,
                "function": 1, "endfunction": -1, "task": 1, "endtask": -1,
                "generate": 1, "endgenerate": -1, "specify": 1, "endspecify": -1}
    while True:
        kind, value = reader.peek()
        if kind == "end" or (value == "endmodule" and depth <= 0):
            return
        reader.take()
        depth += keywords.get(value, 0)
        if value == ";" and depth <= 0:
            return


def read_verilog(path, modules, header_only=False):
    with open(path, errors="replace") as source:
        reader = Reader(tokens(source.read()))
    while reader.peek()[0] != "end":
        value = reader.take()
        if value in ("module", "macromodule"):
            module = Module(reader.take())
            try:
                read_module(reader, module, header_only)
            except Unparsed as error:
                raise Unparsed(f"{path}: {error}") from None
            modules[module.name] = module
    return modules


# Chains traced from the netlist

class Level:
    """A netlist with its cells' pin directions, and every net's driver."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        for module in modules.values():
            drivers = {}
            for name, direction, bits in module.port_bits():
                if direction == "input":
                    for bit in bits:
                        drivers[bit] = ("port", bit)
            for left, right in module.assigns:
                drivers[left] = ("assign", right)
            for name, (cell, pins) in module.instances.items():
                for pin, bits in pins.items():
                    direction = self.pin_direction(cell, pin)
                    if direction != "output":
                        continue
                    for offset, bit in enumerate(reversed(bits)):
                        drivers[bit] = ("instance", name, pin, offset)
            self.drivers[module.name] = drivers

    def pin_direction(self, cell, pin):
        known = self.modules.get(cell) or self.cells.get(cell)
        if known is None:
            raise Unparsed(f"no model of cell {cell}")
        if pin not in known.ports:
            raise Unparsed(f"cell {cell} has no pin {pin}")
        return known.ports[pin]

    def trace(self, top, port_bit):
        """Walk back from an output port bit to the scan input that feeds it."""
        stack = []
        module = self.modules[top]
        net = port_bit
        prefix = ""
        flops = []
        inversions = 0
        lockups = 0
        for _ in range(1000000):
            driver = self.drivers[module.name].get(net)
            if driver is None:
                raise Unparsed(f"{prefix}{net} has no driver")
            if driver[0] == "port":
                if not stack:
                    return net, list(reversed(flops)), inversions, lockups
                name, index = port_name(net)
                offset = index - min(module.ranges.get(name, (0, 0)))
                module, instance, prefix = stack.pop()
                bits = module.instances[instance][1].get(name)
                if not bits:
                    raise Unparsed(f"{prefix}{instance} leaves its pin {name} open")
                net = list(reversed(bits))[offset]
                continue
            if driver[0] == "assign":
                net = driver[1]
                if net.startswith("1'b"):
                    raise Unparsed(f"{prefix}chain ends on the constant {net}")
                continue
            _, instance, pin, offset = driver
            cell, pins = module.instances[instance]
            if cell in self.modules:
                stack.append((module, instance, prefix))
                prefix = f"{prefix}{instance}/"
                module = self.modules[cell]
                net = module.bits(pin)[::-1][offset]
                continue
            if re.match(r"(BUF|HB)", cell):
                net = pins["A"][0]
            elif re.match(r"(INV|CKINV)", cell):
                net = pins["A"][0]
                inversions += 1
            elif re.match(r"D[HL]L", cell):
                net = pins["D"][0]
                lockups += 1
            elif cell.startswith("SDF") and pin == "QN":
                flops.append(prefix + instance)
                inversions += 1
                net = pins["SI"][0]
            else:
                raise Unparsed(f"{prefix}{net} on the chain is driven by {cell} {prefix}{instance}")
            if net.startswith("1'b"):
                raise Unparsed(f"{prefix}chain ends on the constant {net}")
        raise Unparsed(f"chain through {port_bit} does not end")

    def scan_flops(self, top, prefix=""):
        found = []
        for name, (cell, pins) in self.modules[top].instances.items():
            if cell in self.modules:
                found += self.scan_flops(cell, f"{prefix}{name}/")
            elif cell.startswith("SDF"):
                found.append(prefix + name)
        return found


def port_name(bit):
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if match:
        return match.group(1), int(match.group(2))
    return bit, 0


def read_stitch_report(path, prefix=""):
    if not os.path.exists(path):
        raise Unparsed(f"the chain report {path} is missing")
    chains = {}
    with open(path) as report:
        for line in report:
            match = re.fullmatch(r"chain (\d+) flops (\d+) lockups (\d+) first (\S+) last (\S+)\s*", line)
            if not match:
                raise Unparsed(f"{path}: cannot read {line.strip()!r}")
            number, length, lockups, first, last = match.groups()
            unescape = lambda name: prefix + name.replace("\\", "")
            chains[int(number)] = dict(length=int(length), lockups=int(lockups),
                                       first=unescape(first), last=unescape(last))
    return chains


# Cell models from the kit's Liberty, and the clock gate that Liberty leaves out

CLOCK_GATE = """
module {name} (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def cell_models(libraries, folder, needed, physical=()):
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(folder, "models.ys")
    models = os.path.join(folder, "cells.v")
    with open(script, "w") as text:
        for library in libraries:
            if library.endswith(".gz"):
                plain = os.path.join(folder, os.path.basename(library)[:-3])
                subprocess.run(f"zcat {shlex.quote(library)} > {shlex.quote(plain)}", shell=True, check=True)
                library = plain
            text.write(f"read_liberty -ignore_miss_func {library}\n")
        text.write(f"write_verilog -noattr {models}\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode:
        raise Unparsed(f"cell models: {result.stderr.strip()[-400:]}")
    cells = read_verilog(models, {}, header_only=True)
    with open(models, "a") as text:
        for name in sorted(needed):
            if name.startswith("ICG") and name not in cells:
                text.write(CLOCK_GATE.format(name=name))
            elif name in physical and name not in cells:
                text.write(f"\nmodule {name};\nendmodule\n")
    return models, read_verilog(models, {}, header_only=True)


# Testbench, patterns and expected bits

def write_bench(folder, top, ports, cycles):
    width = len(ports["scan_in"][1])
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
             "  reg scan_clock = 1'b0;",
             f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
             f"  reg [{width - 1}:0] scan_input = {width}'b0;",
             f"  wire [{width - 1}:0] scan_output;",
             "  integer cycle;", "",
             f"  {top} dut ("]
    connections = []
    for name, (direction, bits) in ports.items():
        if name == "scan_clk":
            value = "scan_clock"
        elif name in ("test_mode", "scan_en") or name.endswith("_rst_n"):
            value = f"{len(bits)}'b" + "1" * len(bits)
        elif name == "scan_in":
            value = "scan_input"
        elif name == "scan_out":
            value = "scan_output"
        elif direction == "input":
            value = f"{len(bits)}'b0"
        else:
            value = ""
        connections.append(f"    .{escape(name)}({value})")
    lines += [",\n".join(connections), "  );", "",
              "  initial begin",
              '    $readmemb("patterns.mem", pattern);',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_input = pattern[cycle];",
              "      #5 scan_clock = 1'b1;",
              '      #1 $display("shift %0d %b", cycle, scan_output);',
              "      #4 scan_clock = 1'b0;",
              "    end",
              '    $display("shift done");',
              "    $finish;",
              "  end", "", "endmodule", ""]
    path = os.path.join(folder, "scan_shift_tb.v")
    with open(path, "w") as bench:
        bench.write("\n".join(lines))
    return path


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def chain_pattern(length, margin, generator):
    """Fill, a walking one, a random block, and a flush; the one sits at index `walk`."""
    span = length + margin
    bits = [0] * span
    walk = len(bits)
    bits += [1] + [0] * span
    bits += [generator.randint(0, 1) for _ in range(span)]
    bits += [0] * span
    return bits, walk


def read_level(args):
    """Read the netlists and build the models; return the level, its sources and the models file."""
    for path in [args.netlist] + args.libraries + args.models:
        if not os.path.exists(path):
            raise Unparsed(f"missing input {path}")
    say(f"reading {args.netlist}")
    modules = read_verilog(args.netlist, {})
    if args.level not in modules:
        raise Unparsed(f"{args.netlist} has no module {args.level}")
    sources = [args.netlist]
    if any(cell == args.partition for cell, _ in modules[args.level].instances.values()):
        if not args.partition_netlist or not os.path.exists(args.partition_netlist):
            raise Unparsed(f"the partition's netlist is missing ({args.partition_netlist})")
        say(f"reading {args.partition_netlist}")
        read_verilog(args.partition_netlist, modules)
        sources.append(args.partition_netlist)

    # Cells that connect nothing are physical only and get empty models
    needed = set()
    connected = set()
    for module in modules.values():
        needed |= {cell for cell, _ in module.instances.values()}
        connected |= {cell for cell, pins in module.instances.values() if pins}
    needed -= set(modules)
    say(f"building cell models from {len(args.libraries)} Liberty files")
    models, cells = cell_models(args.libraries, os.path.join(args.out, "models"), needed,
                                physical=needed - connected)
    cells.update(read_verilog_all(args.models))
    missing = sorted(needed - set(cells))
    if missing:
        raise Unparsed(f"no model for {len(missing)} cells: {' '.join(missing[:8])}")
    return Level(modules, cells), sources, models


def expected_chains(args, top):
    """Chains as the stitcher reported them, the partition's under each copy's scan bits."""
    expected = {}
    if args.report:
        expected.update(read_stitch_report(args.report))
    else:
        say("no chain report of the stitcher, so the lengths come from the netlist alone")
    for instance, (cell, pins) in top.instances.items():
        if cell != args.partition:
            continue
        if not args.partition_report:
            raise Unparsed("the partition's chain report is missing")
        port = int(re.search(r"(\d+)$", instance).group(1))
        for chain, entry in read_stitch_report(args.partition_report, f"{instance}/").items():
            expected[4 * port + 4 + chain] = entry
    return expected


def trace_chains(level, name, chain_count, expected):
    """Trace every chain and hold it to the report; return the chains and the faults."""
    top = level.modules[name]
    chains = []
    problems = []
    seen = {}
    for index in range(chain_count):
        out_bit = f"scan_out[{index}]" if "scan_out" in top.ranges else "scan_out"
        source, flops, inversions, lockups = level.trace(name, out_bit)
        chains.append(dict(index=index, flops=flops, inversions=inversions, lockups=lockups))
        for flop in flops:
            if flop in seen:
                problems.append(f"{flop} sits on chains {seen[flop]} and {index}")
            seen[flop] = index
        if source != f"scan_in[{index}]":
            problems.append(f"chain {index} starts at {source}, not at scan_in[{index}]")
    unchained = sorted(set(level.scan_flops(name)) - set(seen))
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, for example {unchained[0]}")
    for chain in chains:
        entry = expected.get(chain["index"])
        if entry is None:
            if expected:
                problems.append(f"chain {chain['index']} is missing from the chain report")
            continue
        flops = chain["flops"]
        found = (len(flops), flops[0] if flops else "", flops[-1] if flops else "")
        wanted = (entry["length"], entry["first"], entry["last"])
        if found != wanted:
            problems.append(f"chain {chain['index']} has {found[0]} flops from {found[1]} to {found[2]}, "
                            f"the report {wanted[0]} from {wanted[1]} to {wanted[2]}")
    for index in sorted(expected):
        if index >= chain_count:
            problems.append(f"chain {index} of the report has no scan output")
    say(f"{chain_count} chains, {len(seen)} scan flops, "
        f"{sum(chain['lockups'] for chain in chains)} lockup latches traced")
    return chains, problems


def simulate(args, ports, plans, sources, models):
    """Shift every chain's pattern at once; return the scan outputs of each cycle, bit 0 first."""
    chain_count = len(plans)
    cycles = len(plans[0]["bits"])
    with open(os.path.join(args.out, "patterns.mem"), "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(str(plans[index]["bits"][cycle]) for index in reversed(range(chain_count))))
            memory.write("\n")
    bench = write_bench(args.out, args.level, ports, cycles)
    files = [os.path.abspath(path) for path in [bench, models] + sources + args.models]
    command = shlex.split(args.simulator) + files + ["--top", "scan_shift_tb"]
    with open(os.path.join(args.out, "command.txt"), "w") as text:
        text.write(" ".join(shlex.quote(word) for word in command) + "\n")
    say(f"shifting {cycles} cycles on scan_clk at 100 MHz")
    result = subprocess.run(command, cwd=args.out, capture_output=True, text=True)
    with open(os.path.join(args.out, "simulation.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    seen = {}
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"shift (\d+) ([01xzXZ]+)", line.strip())
        if match:
            seen[int(match.group(1))] = match.group(2)[::-1].lower()
    if result.returncode or "shift done" not in result.stdout:
        raise Unparsed(f"the simulation stopped (exit {result.returncode}); see {args.out}/simulation.log")
    if len(seen) != cycles:
        raise Unparsed(f"the simulation printed {len(seen)} of {cycles} cycles")
    return seen


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--partition", default="port_link", help="module of the hardened partition")
    parser.add_argument("--partition-netlist", help="the partition's netlist, for the top")
    parser.add_argument("--report", help="the stitcher's chain report of the level")
    parser.add_argument("--partition-report", help="the stitcher's chain report of the partition")
    parser.add_argument("--libraries", nargs="+", required=True, help="Liberty of the standard cells")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=64)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        level, sources, models = read_level(args)
        top = level.modules[args.level]
        ports = {name: (direction, bits) for name, direction, bits in top.port_bits()}
        for name in ("scan_in", "scan_out", "scan_clk", "scan_en", "test_mode"):
            if name not in ports:
                raise Unparsed(f"{args.level} has no port {name}")
        chain_count = len(ports["scan_out"][1])
        expected = expected_chains(args, top)
        chains, problems = trace_chains(level, args.level, chain_count, expected)

        # Lay out each chain's pattern, all as long as the longest chain needs
        generator = random.Random(args.seed)
        plans = []
        for chain in chains:
            length = expected.get(chain["index"], {}).get("length", len(chain["flops"]))
            bits, walk = chain_pattern(length, args.margin, generator)
            plans.append(dict(length=length, bits=bits, walk=walk, invert=chain["inversions"] % 2))
        cycles = max(len(plan["bits"]) for plan in plans) + max(plan["length"] for plan in plans)
        for plan in plans:
            plan["bits"] += [0] * (cycles - len(plan["bits"]))
        seen = simulate(args, ports, plans, sources, models)
    except Unparsed as error:
        say(f"FAIL {error}")
        print("FIGURE scan_chains_failed unparsed")
        return 1

    # Check every bit of every chain from the cycle its first pattern bit arrives
    failed = 0
    print(f"{'chain':>5} {'flops':>6} {'traced':>6} {'lockups':>7} {'inverts':>7} {'shifted':>7} {'wrong':>6}  result")
    for chain, plan in zip(chains, plans):
        index = chain["index"]
        delay = plan["length"] - 1
        wrong = 0
        first_wrong = None
        for cycle in range(delay, cycles):
            want = str(plan["bits"][cycle - delay] ^ plan["invert"])
            got = seen[cycle][index]
            if got != want:
                wrong += 1
                if first_wrong is None:
                    first_wrong = (cycle, want, got)
        arrival = [cycle for cycle in range(plan["walk"], cycles) if seen[cycle][index] == str(1 ^ plan["invert"])]
        shifted = arrival[0] - plan["walk"] + 1 if arrival else "-"
        result = "PASS" if wrong == 0 else "FAIL"
        print(f"{index:>5} {plan['length']:>6} {len(chain['flops']):>6} {chain['lockups']:>7} "
              f"{'yes' if plan['invert'] else 'no':>7} {shifted:>7} {wrong:>6}  {result}")
        if wrong:
            failed += 1
            cycle, want, got = first_wrong
            say(f"chain {index}: first wrong bit at cycle {cycle}, expected {want}, seen {got}")
    for problem in problems:
        say(f"FAIL {problem}")
    total = sum(plan["length"] for plan in plans)
    print(f"FIGURE scan_chains {chain_count}")
    print(f"FIGURE scan_flops {total}")
    print(f"FIGURE scan_chains_failed {failed}")
    if failed or problems:
        say(f"FAIL {failed} of {chain_count} chains shift wrong bits, {len(problems)} structural faults")
        return 1
    say(f"PASS {chain_count} chains, {total} flops, every bit seen at every scan output")
    return 0


def read_verilog_all(paths):
    modules = {}
    for path in paths:
        read_verilog(path, modules, header_only=True)
    return modules


if __name__ == "__main__":
    sys.exit(main())
