#!/usr/bin/env python3
"""Buffer causes of a routed layout: steps, net groups, wires and layers."""

import argparse
import bisect
import gzip
import math
import re
import statistics
import sys
from collections import defaultdict

# Step of a cell: the stage database that it first stays in, and within a
# stage the name that the step gives its cells
STEPS = [
    ("synthesis", "synthesis", r"1_synth", r".*"),
    ("floorplan", "floorplan", r"2_.*floorplan.*", r".*"),
    ("port_buffers", "port buffering", r"3_[23]_place_(iop|gp)", r"^(input|output)\d+$"),
    ("place_gp_repair", "design repair in timing-driven global placement", r"3_3_place_gp", r"^rebuffer\d+$"),
    ("scan_stitch", "scan stitching after global placement", r"3_3_place_gp", r"^scan_(in|out)_buffer"),
    ("place_slew", "design repair at placement: slew, capacitance, fanout", r"3_4_place_resized", r"^load_slew\d+$"),
    ("place_length", "design repair at placement: wire length", r"3_4_place_resized", r"^(max_length|wire)\d+$"),
    ("place_setup", "setup repair at placement", r"3_4_place_resized", r"^(rebuffer|split|clone|remap)\d+$"),
    ("cts_case_ports", "design repair of scan enable and test mode before the tree",
     r"4_1_cts", r"^(load_slew|max_length)\d+$"),
    ("cts_tree", "clock tree", r"4_1_cts", r"^clk(buf|load|inv)"),
    ("cts_hooks", "post-CTS hooks", r"4_1_cts",
     r"^(memory_clock|memory_tap|scan_clock|scan_clkbuf|apb_tree_delay|offset_(early|late)|hold_select_|scan_end_|wire\d+$)"),
    ("cts_setup", "setup repair after the tree", r"4_1_cts", r"^(rebuffer|split|clone|remap)\d+$"),
    ("cts_hold", "hold repair after the tree", r"4_1_cts", r"^hold\d+$"),
    ("grt_slew", "design repair at global routing: slew, capacitance, fanout", r"5_1_grt", r"^load_slew\d+$"),
    ("grt_length", "design repair at global routing: wire length", r"5_1_grt", r"^(max_length|wire)\d+$"),
    ("grt_setup", "setup repair at global routing", r"5_1_grt", r"^(rebuffer|split|clone|remap)\d+$"),
    ("grt_hold", "hold repair at global routing", r"5_1_grt", r"^hold\d+$"),
    ("route_design", "design repair after detailed routing", r"5_2_route", r"^(load_slew|max_length|wire)\d+$"),
    ("route_setup", "setup repair after detailed routing", r"5_2_route", r"^(rebuffer|split|clone|remap)\d+$"),
    ("route_hold", "hold repair after detailed routing", r"5_2_route", r"^hold\d+$"),
    ("route_pads", "hold pads after detailed routing", r"5_2_route", r"^hold_pad\d*$"),
    ("final_pads", "hold pads after the hold trim", r"6_final", r"^hold_pad\d*$"),
]

GROUPS = [
    ("fabric", "fabric link"),
    ("bank", "bank data and addresses"),
    ("port", "port words"),
    ("header", "header and retry"),
    ("enable", "clock-gate enables"),
    ("scan", "scan enable and chains"),
    ("reset", "resets"),
    ("constant", "constants"),
    ("clock", "clock tree"),
    ("phy", "PHY and sideband ports"),
    ("other", "other"),
]

SPAN_BINS = [50, 100, 200, 400, 800]
LONG_SPAN_UM = 200.0
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def fail(message):
    print(f"buffer_causes: FAIL {message}")
    sys.exit(1)


def read_table(path):
    header = []
    rows = []
    try:
        with open(path) as table:
            columns = None
            for line in table:
                line = line.rstrip("\n")
                if line.startswith("#"):
                    header.append(line[2:])
                elif columns is None:
                    columns = line.split("\t")
                else:
                    fields = line.split("\t")
                    if len(fields) != len(columns):
                        fail(f"{path}: unparsed line: {line}")
                    rows.append(dict(zip(columns, fields)))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if columns is None:
        fail(f"{path} has no table")
    return header, rows


# Layer resistance (kohm/um) and capacitance (fF/um), and the estimate's wire
def read_rc(paths):
    layers = {}
    signal = None
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in text.splitlines():
            words = line.split("#")[0].split()
            if len(words) < 2:
                continue
            options = {}
            for index, word in enumerate(words[1:], 1):
                if re.fullmatch(r"-[A-Za-z_]+", word):
                    following = words[index + 1] if index + 1 < len(words) else ""
                    options[word] = "" if re.fullmatch(r"-[A-Za-z_]+", following) else following
            if words[0] == "set_layer_rc" and "-layer" in options:
                layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
            elif words[0] == "set_wire_rc" and "-clock" not in words:
                if "-layer" in options:
                    signal = ("layer " + options["-layer"], None)
                else:
                    signal = ("set_wire_rc", (float(options["-resistance"]), float(options["-capacitance"])))
    if not layers or signal is None:
        fail(f"no layer or signal wire values in {', '.join(paths)}")
    if signal[1] is None:
        name = signal[0].split()[1]
        signal = (signal[0], layers[name])
    return layers, signal


def liberty_cell(path, cell):
    try:
        with gzip.open(path, "rt") if path.endswith(".gz") else open(path) as library:
            text = library.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"{cell} is not in {path}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    capacitance = re.search(r"pin \(A\)\s*\{[^}]*?capacitance : ([0-9.]+)", body, re.S)
    if not capacitance:
        fail(f"no input capacitance for {cell}")
    tables = {}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                          r"\s*values \(([^;]+)\);", body)
        if not match:
            fail(f"no {kind} table for {cell}")
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = re.findall(r"\"([^\"]+)\"", match.group(3))
        values = [[float(value) for value in row.split(",")] for row in rows]
        tables[kind] = (slews, loads, values)
    return float(capacitance.group(1)), tables


def lookup(table, slew, load):
    slews, loads, values = table

    def bracket(axis, value):
        index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, u = bracket(slews, slew)
    j, v = bracket(loads, load)
    return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i + 1][j]
            + (1 - u) * v * values[i][j + 1] + u * v * values[i + 1][j + 1])


# Delay-optimal spacing of a repeated wire: the cell's own tables for the
# driver, Elmore for the wire, and the far-end slew fed to the next stage
def repeater_spacing(cell, r, c):
    capacitance, tables = cell

    def stage(length):
        slew = 20.0
        for _ in range(30):
            load = c * length + capacitance
            tau = r * length * (c * length / 2 + capacitance)
            near = (lookup(tables["rise_transition"], slew, load) + lookup(tables["fall_transition"], slew, load)) / 2
            slew = math.sqrt(near ** 2 + (2.2 * tau) ** 2)
        delay = (lookup(tables["cell_rise"], slew, load) + lookup(tables["cell_fall"], slew, load)) / 2
        delay += 0.38 * r * c * length ** 2 + 0.69 * r * length * capacitance
        return delay / length, slew

    best = min(range(5, 3001, 5), key=lambda length: stage(length)[0])
    per_um, slew = stage(best)
    flat = max(length for length in range(best, 3001, 5) if stage(length)[0] <= 1.05 * per_um)
    return best, per_um * 1000, slew, flat


def step_of(stage, name):
    base = name.split("/")[-1]
    for key, _, stage_pattern, name_pattern in STEPS:
        if re.fullmatch(stage_pattern, stage) and re.search(name_pattern, base):
            return key
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--repeaters", nargs="+", default=["BUFx4_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"])
    parser.add_argument("--rc", nargs="+", required=True, help="setRC files, the later ones overriding")
    parser.add_argument("--design", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, cells = read_table(args.cells)
    _, nets = read_table(args.nets)
    stages = next((line.split()[1:] for line in header if line.startswith("stages ")), None)
    if not stages:
        fail(f"{args.cells} names no stages")
    rules = [line[len("rule "):] for line in header if line.startswith("rule ")]
    pins = [line[len("pins "):] for line in header if line.startswith("pins ")]
    group_keys = [key for key, _ in GROUPS]
    step_keys = [key for key, _, _, _ in STEPS]
    lines = []
    figures = []

    def out(text=""):
        print(text)
        lines.append(text)

    # Attribute every cell to a step
    unknown = defaultdict(list)
    by_name = defaultdict(lambda: defaultdict(int))
    for cell in cells:
        if cell["group"] not in group_keys:
            fail(f"{cell['name']} has no known group ({cell['group']})")
        cell["step"] = step_of(cell["stage"], cell["name"])
        base = re.sub(r"_*\d.*$", "", cell["name"].split("/")[-1]) or "(numbered)"
        by_name[cell["stage"]][base] += 1
        if cell["step"] is None:
            unknown[cell["stage"]].append(cell["name"])
    if unknown:
        for stage, names in unknown.items():
            print(f"buffer_causes: {len(names)} cells first in {stage} match no step, for example {', '.join(names[:5])}")
        fail(f"{sum(len(names) for names in unknown.values())} cells cannot be attributed to a step")

    # Wires by group and layer
    layers_rc, (estimate_kind, estimate_rc) = read_rc(args.rc)
    wire = defaultdict(float)
    over = defaultdict(float)
    layer_wire = defaultdict(lambda: defaultdict(float))
    long_wire = defaultdict(lambda: defaultdict(float))
    unrouted = 0
    for net in nets:
        weight = float(net["weight"])
        length = float(net["length_um"])
        wire[net["group"]] += weight * length
        over[net["group"]] += weight * float(net["over_blocks_um"])
        if net["routed"] != "1":
            unrouted += 1
        if net["layers_um"] == "-":
            continue
        for item in net["layers_um"].split(","):
            layer, value = item.split("=")
            layer_wire[net["group"]][layer] += weight * float(value)
            if float(net["span_um"]) >= LONG_SPAN_UM:
                long_wire[net["group"]][layer] += weight * float(value)

    def effective_rc(layers):
        routed = {layer: value for layer, value in layers.items() if layer in layers_rc}
        total = sum(routed.values())
        if total <= 0:
            return None
        return (sum(value * layers_rc[layer][0] for layer, value in routed.items()) / total,
                sum(value * layers_rc[layer][1] for layer, value in routed.items()) / total)

    # Repeater spacing from the library and the layers
    library = {name: liberty_cell(args.liberty, name) for name in args.repeaters}
    reference = library[args.repeaters[0]]
    out(f"Buffer causes of {args.design}".rstrip())
    out()
    out(f"Repeater spacing for least delay per length at the slow corner ({args.liberty.split('/')[-1]})")
    out(f"{'wire':<24} {'r ohm/um':>9} {'c fF/um':>8}" + "".join(f" {name:>26}" for name in args.repeaters))
    out(f"{'':<24} {'':>9} {'':>8}" + "".join(f" {'um (5% flat to), ps/mm':>26}" for _ in args.repeaters))
    spacing_rows = [(layer, layers_rc[layer]) for layer in ("M2", "M3", "M4", "M5", "M6", "M7") if layer in layers_rc]
    spacing_rows.append((f"estimate ({estimate_kind})", estimate_rc))
    for label, (r, c) in spacing_rows:
        text = f"{label:<24} {r * 1000:>9.1f} {c:>8.3f}"
        for name in args.repeaters:
            best, per_mm, _, flat = repeater_spacing(library[name], r, c)
            text += f" {f'{best} ({flat}), {per_mm:.0f}':>26}"
            key = label.split()[0]
            figures.append(f"FIGURE buffer_causes_repeater_spacing_um.{name}.{key} {best}")
        out(text)
    out()

    # Distance that a tree's group needs repeaters for, at the spacing that
    # the layers of the group's long trees give
    spacing = {}
    for key in group_keys:
        rc = effective_rc(long_wire[key]) or effective_rc(layer_wire[key]) or estimate_rc
        spacing[key] = repeater_spacing(reference, *rc)[0]
    spans = defaultdict(float)
    fanout = defaultdict(int)
    for cell in cells:
        tree_key = (cell["tree"], cell["group"])
        spans[tree_key] = max(spans[tree_key], float(cell["span_um"]))
        fanout[tree_key] = max(fanout[tree_key], int(cell["sinks"]))
    need = defaultdict(int)
    trees = defaultdict(int)
    sinks = defaultdict(int)
    for (tree, group), span in spans.items():
        need[group] += max(0, math.ceil(span / spacing[group]) - 1)
        trees[group] += 1
        sinks[group] += fanout[(tree, group)]

    # Groups
    out("Group of a repeater, by the first rule that holds:")
    for rule in rules:
        out(f"  {rule}")
    out("Pins and ports of the groups:")
    for rule in pins:
        out(f"  {rule}")
    out()
    kinds = ("buffer", "inverter", "delay")
    out("By group. Wire is what the repeaters drive, and the first net of each tree shared among the repeaters on it;")
    out("'over' is its share over hard blocks. A tree is a group's part of a tree of repeaters, and its sinks are the")
    out(f"group's final sinks. 'need' counts the repeaters that each tree's span asks for at the spacing of {args.repeaters[0]}")
    out(f"on the layers of the group's trees of {LONG_SPAN_UM:.0f} um and more.")
    out(f"{'group':<24} {'cells':>6} {'buf':>6} {'inv':>4} {'delay':>6} {'um2':>8} {'wire mm':>8} {'per mm':>7}"
        f" {'over':>5} {'trees':>6} {'sinks/tree':>10} {'spacing':>7} {'need':>6} {'excess':>7}")
    totals = defaultdict(float)
    span_rows = []
    for key, label in GROUPS:
        members = [cell for cell in cells if cell["group"] == key]
        if not members:
            continue
        count = len(members)
        area = sum(float(cell["area_um2"]) for cell in members)
        kind_counts = [sum(1 for cell in members if cell["kind"] == kind) for kind in kinds]
        member_spans = [float(cell["span_um"]) for cell in members]
        bins = [0] * (len(SPAN_BINS) + 1)
        for span in member_spans:
            bins[bisect.bisect_right(SPAN_BINS, span)] += 1
        span_rows.append((label, bins, statistics.median(member_spans), max(member_spans)))
        per_mm = count / (wire[key] / 1000) if wire[key] > 0 else float("nan")
        over_share = 100 * over[key] / wire[key] if wire[key] > 0 else 0.0
        out(f"{label:<24} {count:>6} {kind_counts[0]:>6} {kind_counts[1]:>4} {kind_counts[2]:>6} {area:>8.1f}"
            f" {wire[key] / 1000:>8.1f} {per_mm:>7.1f} {over_share:>4.0f}% {trees[key]:>6}"
            f" {sinks[key] / trees[key]:>10.1f} {spacing[key]:>7} {need[key]:>6} {count - need[key]:>7}")
        figures.append(f"FIGURE buffer_causes_group_cells.{key} {count}")
        figures.append(f"FIGURE buffer_causes_group_area_um2.{key} {area:.2f}")
        figures.append(f"FIGURE buffer_causes_group_wire_um.{key} {wire[key]:.1f}")
        figures.append(f"FIGURE buffer_causes_group_per_mm.{key} {per_mm:.2f}")
        figures.append(f"FIGURE buffer_causes_group_distance_need.{key} {need[key]}")
        for name, value in (("cells", count), ("area", area), ("wire", wire[key]), ("need", need[key]),
                            ("trees", trees[key]), ("sinks", sinks[key])):
            totals[name] += value
        for index, kind in enumerate(kinds):
            totals[kind] += kind_counts[index]
    out(f"{'total':<24} {int(totals['cells']):>6} {int(totals['buffer']):>6} {int(totals['inverter']):>4}"
        f" {int(totals['delay']):>6} {totals['area']:>8.1f} {totals['wire'] / 1000:>8.1f}"
        f" {totals['cells'] / (totals['wire'] / 1000):>7.1f} {'':>5} {int(totals['trees']):>6}"
        f" {totals['sinks'] / totals['trees']:>10.1f} {'':>7} {int(totals['need']):>6}"
        f" {int(totals['cells'] - totals['need']):>7}")
    out(f"Wire is the routed length of the odb wires; {unrouted} of {len(nets)} nets had none and count their pins'"
        " half perimeter.")
    figures.append(f"FIGURE buffer_causes_total_cells {int(totals['cells'])}")
    figures.append(f"FIGURE buffer_causes_total_area_um2 {totals['area']:.2f}")
    figures.append(f"FIGURE buffer_causes_total_wire_um {totals['wire']:.1f}")
    out()

    out("Span from a tree's start to the cell's farthest final sink (Manhattan, um), cells by group")
    edges = [0] + SPAN_BINS
    out(f"{'group':<24}" + "".join(f" {f'{low}-{high}':>8}" for low, high in zip(edges, SPAN_BINS))
        + f" {f'{SPAN_BINS[-1]}+':>8} {'median':>7} {'max':>7}")
    for label, bins, median, longest in span_rows:
        out(f"{label:<24}" + "".join(f" {value:>8}" for value in bins) + f" {median:>7.0f} {longest:>7.0f}")
    out()

    # Where the other group's trees start
    starts = defaultdict(int)
    for cell in cells:
        if cell["group"] == "other":
            start = cell["tree_start"]
            if re.match(r"_\d+_/", start):
                start = "logic with flat names"
            elif "/" not in start:
                start = re.sub(r"[\[_].*", "", start) + "_* ports"
            else:
                start = re.sub(r"(\\\[\d+\\\]|\d+)$", "*", re.split(r"[./]", start)[0])
            starts[start] += 1
    if starts:
        out("Other, by where the tree starts: " + ", ".join(
            f"{name} {count}" for name, count in sorted(starts.items(), key=lambda item: -item[1])))
        out()

    # Steps against groups
    present = [key for key in group_keys if any(cell["group"] == key for cell in cells)]
    matrix = defaultdict(lambda: defaultdict(int))
    area = defaultdict(float)
    delay = defaultdict(int)
    at_block = defaultdict(int)
    for cell in cells:
        matrix[cell["step"]][cell["group"]] += 1
        area[cell["step"]] += float(cell["area_um2"])
        delay[cell["step"]] += cell["kind"] == "delay"
        at_block[cell["step"]] += cell["at_block"] == "1"
    short = {"fabric": "fabric", "bank": "bank", "port": "port", "header": "header", "enable": "enable",
             "scan": "scan", "reset": "reset", "constant": "const", "clock": "clock", "phy": "phy", "other": "other"}
    out("By step: the stage database that a cell first stays in, and the name that the step gives it. 'delay' counts")
    out("delay cells, and 'blocks' the cells whose input or output net runs over or into a hard block.")
    out(f"{'step':<62} {'cells':>6} {'um2':>7} {'delay':>6} {'blocks':>6}" + "".join(f" {short[key]:>6}" for key in present))
    for key, label, _, _ in STEPS:
        count = sum(matrix[key].values())
        out(f"{label:<62} {count:>6} {area[key]:>7.1f} {delay[key]:>6} {at_block[key]:>6}"
            + "".join(f" {matrix[key][group]:>6}" for group in present))
        figures.append(f"FIGURE buffer_causes_step_cells.{key} {count}")
        figures.append(f"FIGURE buffer_causes_step_area_um2.{key} {area[key]:.2f}")
        for group in present:
            if matrix[key][group]:
                figures.append(f"FIGURE buffer_causes_cells.{key}.{group} {matrix[key][group]}")
    out()
    out("Names by stage (base names without their numbers)")
    for stage in stages:
        if by_name[stage]:
            names = sorted(by_name[stage].items(), key=lambda item: -item[1])
            out(f"  {stage:<20} " + ", ".join(f"{name} {count}" for name, count in names))
    out()

    # Layers of the groups' wires, all nets and long nets
    r_estimate, c_estimate = estimate_rc
    out(f"Layers of the groups' wires, in percent of the routed length; 'long' counts the nets of trees that span")
    out(f"{LONG_SPAN_UM:.0f} um or more. r and c are the layer mix's, against the estimate's.")
    out(f"The estimate before routing prices signal wires as {estimate_kind}: r {r_estimate * 1000:.1f} ohm/um,"
        f" c {c_estimate:.3f} fF/um.")
    out(f"{'group':<24} {'nets':<5} {'mm':>7}" + "".join(f" {layer:>5}" for layer in ROUTING_LAYERS[:7])
        + f" {'r':>6} {'c':>6} {'r/est':>6}")
    for key, label in GROUPS:
        for kind, layers in (("all", layer_wire[key]), ("long", long_wire[key])):
            total = sum(value for layer, value in layers.items() if layer in ROUTING_LAYERS)
            if total <= 0:
                continue
            rc = effective_rc(layers)
            out(f"{label if kind == 'all' else '':<24} {kind:<5} {total / 1000:>7.1f}"
                + "".join(f" {100 * layers.get(layer, 0) / total:>5.1f}" for layer in ROUTING_LAYERS[:7])
                + f" {rc[0] * 1000:>6.1f} {rc[1]:>6.3f} {rc[0] / r_estimate:>6.2f}")
            for layer in ROUTING_LAYERS[:7]:
                if layers.get(layer):
                    figures.append(f"FIGURE buffer_causes_layer_pct.{kind}.{key}.{layer} {100 * layers[layer] / total:.1f}")
    out()

    for figure in figures:
        print(figure)
    try:
        with open(args.out, "w") as report:
            report.write("\n".join(lines + figures) + "\n")
    except OSError as error:
        fail(f"cannot write {args.out}: {error}")
    print(f"buffer_causes: wrote {args.out}")


if __name__ == "__main__":
    main()
