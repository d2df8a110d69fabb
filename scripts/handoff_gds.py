#!/usr/bin/env python3
# Hand-off layout read-back

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not found:
        sys.exit(f"gds: FAIL no SIZE for {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, help="the level's abstract, for the outline")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("CELL", "LEF"),
                        help="a hardened block that the layout must hold in full")
    parser.add_argument("--allow-empty", nargs="*", default=[],
                        help="cells that may stand without shapes, as patterns")
    args = parser.parse_args()

    failures = []
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        print(f"gds: FAIL {args.gds} cannot be read: {error}")
        return 1
    print(f"gds: read {args.gds}, {layout.cells()} cells, {len(layout.layer_indexes())} layers, dbu {layout.dbu} um")

    # One top cell, of the abstract's size
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells are {tops}, not {args.top}")
    top = layout.cell(args.top)
    if top is not None:
        box = top.dbbox()
        width, height = lef_size(args.lef, args.top)
        print(f"gds: {args.top} spans {box.width():.3f} x {box.height():.3f} um, the abstract {width:.3f} x {height:.3f} um")
        if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001 or box.left != 0 or box.bottom != 0:
            failures.append(f"{args.top} spans {box}, not the abstract's 0 0 {width} {height}")

    # Every cell that the layout places has shapes of its own
    empty = []
    for cell in layout.each_cell():
        if cell.is_empty() or cell.bbox().empty():
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
                print(f"gds: {cell.name} has no shapes, as allowed")
            else:
                empty.append(cell.name)
    if empty:
        failures.append(f"{len(empty)} cells without shapes: {' '.join(sorted(empty)[:10])}")

    # Hardened blocks in full, with as many copies as the top places
    for name, lef in args.block:
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name}")
            continue
        width, height = lef_size(lef, name)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        copies = sum(1 for _ in top.each_inst() if _.cell.name == name) if top is not None else 0
        print(f"gds: {name}, {copies} copies, {shapes} shapes of its own, {cell.child_cells()} cells under it, "
              f"{cell.dbbox().width():.3f} x {cell.dbbox().height():.3f} um")
        if shapes == 0 or cell.child_cells() == 0:
            failures.append(f"{name} is empty")
        if abs(cell.dbbox().width() - width) > 0.001 or abs(cell.dbbox().height() - height) > 0.001:
            failures.append(f"{name} spans {cell.dbbox()}, not its abstract's {width} x {height}")
        if copies == 0:
            failures.append(f"{args.top} places no {name}")

    for failure in failures:
        print(f"gds: FAIL {failure}")
    if failures:
        return 1
    print(f"gds: {args.gds} read back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
