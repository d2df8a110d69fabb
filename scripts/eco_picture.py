#!/usr/bin/env python3
"""Picture of an ECO on a routed layout: the GDS with the cells that the ECO
added marked over it.

    eco_picture.py --gds 6_final.gds --def 6_final.def --start START.def \
        --lef CELLS.lef ... --out runs/port_link_eco1_routed.png

Cells of the final DEF that the start DEF lacks (fill and taps aside, by
--skip) are drawn as filled boxes on a marker layer over the layout. The
script fails when no cell is new, so a start equal to the final layout gives
no picture.
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARK_LAYER = (999, 0)
# Layers shown under the marks: M4 and M5, which show the routing's texture
# without the fill and rails that cover the rows
SHOWN_LAYERS = {(40, 0): 0x9ab0d0, (50, 0): 0xd0c090}


def lef_sizes(paths):
    """Cell width and height in um from the LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def def_cells(path):
    """Placed instances of a DEF."""
    units = None
    cells = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = component.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                cells.append((name, master, int(x), int(y), orient))
    if units is None:
        sys.exit("eco_picture: FAIL the DEF gives no distance units")
    return units, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--skip", action="append", default=["FILLER", "ECO_FILL_", "TAP"],
                        help="instance name prefixes left unmarked (fill and taps)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, cells = def_cells(args.def_file)
    _, before = def_cells(args.start)
    old = {name for name, *_ in before}
    cells = [cell for cell in cells if cell[0] not in old and not cell[0].startswith(tuple(args.skip))]
    if not cells:
        sys.exit("eco_picture: FAIL no cell of the final layout is new against the start")
    missing = sorted({master for _, master, *_ in cells if master not in sizes})
    if missing:
        sys.exit(f"eco_picture: FAIL no LEF size for {', '.join(missing)}")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    mark = layout.layer(*MARK_LAYER)
    for _, master, x, y, orient in cells:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = x / units
        bottom = y / units
        top.shapes(mark).insert(db.Box(int(round(left / dbu)), int(round(bottom / dbu)),
                                       int(round((left + width) / dbu)), int(round((bottom + height) / dbu))))

    view = lay.LayoutView()
    index = view.show_layout(layout, True)
    view.active_cellview_index = index
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.add_missing_layers()
    # Show two routing layers faintly, hide the rest and mark the ECO's cells
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current()
        if (props.source_layer, props.source_datatype) == MARK_LAYER:
            props.fill_color = 0xd01010
            props.frame_color = 0xd01010
            props.dither_pattern = 0
            props.transparent = False
        elif (props.source_layer, props.source_datatype) in SHOWN_LAYERS:
            color = SHOWN_LAYERS[(props.source_layer, props.source_datatype)]
            props.fill_color = color
            props.frame_color = color
            props.dither_pattern = 1
            props.transparent = True
        else:
            props.visible = False
        view.set_layer_properties(iterator, props)
        iterator.next()
    view.zoom_fit()
    bbox = top.dbbox()
    height = max(1, int(args.width * bbox.height() / bbox.width()))
    view.save_image(args.out, args.width, height)
    print(f"eco_picture: wrote {args.out} with {len(cells)} cells marked")


if __name__ == "__main__":
    main()
