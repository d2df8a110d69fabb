#!/usr/bin/env python3
"""Routed clock path from a top pin to a partition pin"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def fail(message):
    print(f"clock_path: FAIL {message}")
    sys.exit(1)


# Read every instance's connections from the routed netlist
def read_netlist(path):
    text = open(path).read()
    body = text[text.find(");") + 2:]
    instances = {}
    drivers = {}
    loads = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*)\)\s*$", re.S)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "inout", "wire", "assign", "endmodule", "module")):
            continue
        match = pattern.match(statement)
        if not match:
            continue
        cell, name, connections = match.groups()
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\?[^\s()]+(?:\[\d+\])?)\s*\)", connections))
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net] = loads.get(net, 0) + 1
    return instances, drivers, loads


# Sum each net's routed length by layer from the DEF
def read_routes(path, nets, units_hint=None):
    wanted = set(nets)
    lengths = {}
    units = units_hint
    in_nets = False
    current = None
    layer = None
    last = None
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in wanted else None
                if current:
                    lengths[current] = {}
                layer = None
                last = None
            if current is None:
                continue
            tokens = stripped.replace("(", " ( ").replace(")", " ) ").split()
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[index + 1]
                    last = None
                    index += 2
                    continue
                if token in ("RECT", "VIRTUAL"):
                    last = None
                if token == "(" and layer and re.match(r"^(-?\d+|\*)$", tokens[index + 1]):
                    x, y = tokens[index + 1], tokens[index + 2]
                    point = (
                        int(x) if x != "*" else last[0],
                        int(y) if y != "*" else last[1],
                    )
                    if last is not None and layer:
                        step = abs(point[0] - last[0]) + abs(point[1] - last[1])
                        lengths[current][layer] = lengths[current].get(layer, 0) + step
                    last = point
                    index = tokens.index(")", index) + 1
                    continue
                index += 1
    if units is None:
        fail(f"no distance units in {path}")
    return {net: {layer: value / units for layer, value in by_layer.items()} for net, by_layer in lengths.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--port", default="core_clk")
    parser.add_argument("--sinks", nargs="+", required=True, help="instance/pin of each partition clock pin")
    args = parser.parse_args()

    print(f"clock_path: reading {args.netlist}")
    instances, drivers, loads = read_netlist(args.netlist)

    # Walk back from each partition pin to the top's port
    paths = {}
    for sink in args.sinks:
        instance, pin = sink.rsplit("/", 1)
        if instance not in instances or pin not in instances[instance][1]:
            fail(f"no pin {sink} in the netlist")
        net = instances[instance][1][pin]
        path = []
        while net != args.port:
            if net not in drivers:
                fail(f"net {net} on the way to {sink} has no driver and is not {args.port}")
            name, output = drivers[net]
            cell, pins = instances[name]
            inputs = [p for p in pins if p not in OUTPUT_PINS]
            if len(inputs) != 1:
                fail(f"{name} ({cell}) on the path to {sink} has inputs {inputs}, not a single clock input")
            path.append((net, name, cell))
            net = pins[inputs[0]]
            if len(path) > 64:
                fail(f"path to {sink} is longer than 64 cells")
        path.append((args.port, None, None))
        paths[sink] = list(reversed(path))

    nets = {net for path in paths.values() for net, _, _ in path}
    print(f"clock_path: reading routes of {len(nets)} nets from {args.def_file}")
    routes = read_routes(args.def_file, nets)

    # Report each path, cells and wire by layer
    summary = []
    for sink, path in paths.items():
        total = 0.0
        by_layer = {}
        print(f"\n{args.port} -> {sink}")
        print(f"  {'driver':32s} {'cell':22s} {'net':28s} {'loads':>5s} {'net um':>7s}  by layer")
        for net, name, cell in path:
            if net not in routes:
                fail(f"net {net} has no routing in the DEF")
            wire = routes[net]
            length = sum(wire.values())
            total += length
            for layer, value in wire.items():
                by_layer[layer] = by_layer.get(layer, 0.0) + value
            layers = " ".join(f"{layer}:{value:.1f}" for layer, value in sorted(wire.items()))
            driver = name if name else f"port {args.port}"
            print(f"  {driver:32s} {cell or '-':22s} {net:28s} {loads.get(net, 0):5d} {length:7.1f}  {layers}")
        cells = [cell for _, _, cell in path if cell]
        print(f"  {len(cells)} cells ({', '.join(sorted(set(cells)))}), {total:.1f} um of routed net: "
              + ", ".join(f"{layer} {value:.1f}" for layer, value in sorted(by_layer.items())))
        summary.append((total, sink, len(cells), set(cells)))

    total, sink, count, cells = max(summary)
    print(f"\nclock_path: longest {sink}: {count} cells, {total:.1f} um")
    kinds = {re.sub(r"x\w+$", "", cell) for cell in cells}
    print(f"FIGURE clock_path_um {total:.1f}")
    print(f"FIGURE clock_path_cells {count}")
    if kinds - {"BUF", "INV"}:
        print(f"clock_path: the path holds cells other than buffers and inverters: {sorted(kinds)}")
        sys.exit(1)
    print("clock_path: PASS every path is buffers and inverters only")


if __name__ == "__main__":
    main()
