#!/usr/bin/env python3
# Hold need of each string of hold cells, over modes and corners

import argparse
import collections
import statistics
import sys

COLUMNS = ["head", "cells", "area", "class", "sink", "delay", "slack", "mode", "corner", "check"]
CLASSES = {
    "scan": "scan hops",
    "early": "early offset group",
    "select": "bank select pads",
    "functional": "functional paths",
}


def say(message):
    print(f"hold_needs: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


# One table of a mode at a corner: {head: (class, cells, area)}, {(head, sink): (check, delay, slack)}, where
# check is hold for a timed load, constant for a pin that the mode holds at 0 or 1, unchecked for one with no
# pin behind it that has a check, and none otherwise
def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"missing table {path}: {error.strerror}")
    cell_area = None
    strings = {}
    loads = {}
    scene = None
    header = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("# standard_cell_area "):
            try:
                cell_area = float(line.split()[2])
            except (IndexError, ValueError):
                fail(f"{where}: unparsed line {line!r}")
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header:
            if fields != COLUMNS:
                fail(f"{where}: unexpected header {line!r}")
            header = True
            continue
        if len(fields) != len(COLUMNS):
            fail(f"{where}: unparsed line {line!r}")
        head, cells, area, kind, sink, delay, slack, mode, corner, check = fields
        if kind not in CLASSES:
            fail(f"{where}: unknown class {kind}")
        if scene is None:
            scene = (mode, corner)
        elif scene != (mode, corner):
            fail(f"{where}: {mode} {corner} in the table of {scene[0]} {scene[1]}")
        try:
            string = (kind, int(cells), float(area))
            if check == "hold":
                timing = (check, float(delay), float(slack))
            elif check in ("constant", "unchecked", "none") and delay == slack == "-":
                timing = (check, None, None)
            else:
                raise ValueError
        except ValueError:
            fail(f"{where}: unparsed line {line!r}")
        if strings.setdefault(head, string) != string:
            fail(f"{where}: {head} differs from its earlier lines")
        if (head, sink) in loads:
            fail(f"{where}: {head} lists {sink} twice")
        if check == "hold" and timing[1] <= 0:
            fail(f"{where}: {head} adds no delay on its path through {sink}")
        loads[(head, sink)] = timing
    if not header or cell_area is None or scene is None:
        fail(f"{path} is incomplete: no header, standard-cell area or rows")
    return scene, cell_area, strings, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--tables", nargs="+", required=True)
    parser.add_argument("--margin", type=float, required=True, help="repair margin, ps")
    parser.add_argument("--out", required=True, help="merged table of strings")
    parser.add_argument("--removable", help="file that gets the cells of every string that keeps the margin "
                                            "without it, one a line")
    args = parser.parse_args()

    # Read the tables and check that they describe one layout
    tables = [read_table(path) for path in args.tables]
    scenes = [table[0] for table in tables]
    if len(set(scenes)) != len(scenes):
        fail(f"a mode and corner is given twice: {scenes}")
    _, cell_area, strings, loads = tables[0]
    for (mode, corner), area, other_strings, other_loads in tables[1:]:
        if abs(area - cell_area) > 0.01 or other_strings != strings or other_loads.keys() != loads.keys():
            fail(f"the table of {mode} {corner} holds other strings, loads or cell area than that of "
                 f"{scenes[0][0]} {scenes[0][1]}")
    say(f"{len(strings)} strings, {len(loads)} loads, {len(tables)} modes and corners: "
        + ", ".join(f"{mode} {corner}" for mode, corner in scenes))

    # Each load must be timed in some mode, unless every mode holds it constant or finds no check behind it,
    # and a mode must time it at every corner or at none
    modes = sorted({mode for mode, _ in scenes})
    untimed = []
    for key in loads:
        states = set()
        for mode in modes:
            checks = {table[3][key][0] for table in tables if table[0][0] == mode}
            if len(checks) > 1:
                fail(f"{key[1]}, load of {key[0]}, is {' at one corner and '.join(sorted(checks))} "
                     f"at another in {mode}")
            states |= checks
        if "hold" not in states and "none" in states:
            untimed.append(key)
    if untimed:
        for head, sink in untimed[:10]:
            say(f"untimed load {sink} of {head} ({strings[head][0]})")
        fail(f"{len(untimed)} loads have no early path in any mode, though a check lies behind them")

    # Worst need of each string over its loads, modes and corners
    worst = {}
    for (mode, corner), _, _, table_loads in tables:
        for (head, sink), (check, delay, slack) in table_loads.items():
            if check != "hold":
                continue
            need = delay - slack
            if head not in worst or need > worst[head][0]:
                worst[head] = (need, mode, corner, sink, delay, slack)

    # Strings, with the share of their delay that the margin still asks for; a string whose loads are
    # constant or reach no check pads no path and has no need
    rows = []
    for head, (kind, cells, area) in strings.items():
        if head in worst:
            need, mode, corner, sink, delay, slack = worst[head]
            share = min(1.0, max(0.0, (need + args.margin) / delay))
        else:
            need, mode, corner, sink, delay, slack, share = None, "-", "-", "-", None, None, 0.0
        rows.append((head, kind, cells, area, need, mode, corner, sink, delay, slack, share * area))
    rows.sort(key=lambda row: (list(CLASSES).index(row[1]), row[4] is None, -(row[4] or 0), row[0]))

    def number(value):
        return "-" if value is None else f"{value:.2f}"

    with open(args.out, "w") as output:
        output.write(f"# hold_needs.py: strings of {args.level}, need and asked area "
                     f"at a {args.margin:g} ps margin\n")
        output.write("\t".join(["head", "class", "cells", "area", "need", "mode", "corner", "sink", "delay",
                                "slack", "asked"]) + "\n")
        for head, kind, cells, area, need, mode, corner, sink, delay, slack, asked in rows:
            output.write(f"{head}\t{kind}\t{cells}\t{area:.4f}\t{number(need)}\t{mode}\t{corner}\t{sink}\t"
                         f"{number(delay)}\t{number(slack)}\t{asked:.4f}\n")
    say(f"wrote {args.out}")

    # Summary by class
    say(f"standard cells {cell_area:.2f} um2, margin {args.margin:g} ps; needs in ps, each string's worst")
    say(f"{'class':<20} {'strings':>7} {'cells':>6} {'area um2':>9} {'share':>6}  {'binding':<10} "
        f"{'median':>7} {'worst':>7} {'asked um2':>9} {'removable':>9} {'no path':>8}")
    figures = []
    groups = [(kind, label, [row for row in rows if row[1] == kind]) for kind, label in CLASSES.items()]
    for kind, label, members in groups + [(None, "all strings", rows)]:
        timed = [row for row in members if row[4] is not None]
        needs = [row[4] for row in timed]
        area = sum(row[3] for row in members)
        cells = sum(row[2] for row in members)
        asked = sum(row[10] for row in members)
        removable = sum(row[3] for row in timed if row[4] < -args.margin)
        pathless = sum(row[3] for row in members if row[4] is None)
        binding = collections.Counter(f"{row[5]} {row[6]}" for row in timed).most_common(1)
        say(f"{label:<20} {len(members):>7} {cells:>6} {area:>9.2f} {100 * area / cell_area:>5.2f}%  "
            f"{binding[0][0] if binding else '-':<10} {number(statistics.median(needs) if needs else None):>7} "
            f"{number(max(needs, default=None)):>7} {asked:>9.2f} {removable:>9.2f} {pathless:>8.2f}")
        prefix = f"{kind}_" if kind else ""
        if kind:
            figures += [(f"{prefix}strings", f"{len(members)}"), (f"{prefix}cells", f"{cells}"),
                        (f"{prefix}area", f"{area:.2f}")]
        figures += [(f"{prefix}asked_area", f"{asked:.2f}"), (f"{prefix}removable_area", f"{removable:.2f}"),
                    (f"{prefix}pathless_area", f"{pathless:.2f}")]
    for name, value in figures:
        print(f"FIGURE {args.level}_hold_{name} {value}")

    # Cells of the strings that keep the margin without them
    if args.removable:
        members = {}
        with open(args.tables[0] + ".members") as text:
            for line in text:
                fields = line.split()
                if fields:
                    members[fields[0]] = fields[1:]
        # Leave the bank select pads, which the offsets set fixed
        removable = [row for row in rows if row[4] is not None and row[4] < -args.margin and row[1] != "select"]
        missing = [row[0] for row in removable if len(members.get(row[0], [])) != row[2]]
        if missing:
            fail(f"{len(missing)} strings have no or other cells in the members list, first {missing[0]}")
        with open(args.removable, "w") as output:
            for row in removable:
                output.write("".join(f"{cell}\n" for cell in members[row[0]]))
        say(f"{len(removable)} strings of {sum(row[2] for row in removable)} cells keep the margin without "
            f"them, listed in {args.removable}")

if __name__ == "__main__":
    main()
