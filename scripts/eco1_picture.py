#!/usr/bin/env python3
"""Draws the corner of revision 1's top that the change wired: cells, the used and free spares, and
the wires that the change added."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from drc_windows import def_wiring
from spare_table import Layout, box_of, read_cells

CELLS, SPARES, USED, WIRES = 1, 2, 3, 4
STYLES = ((CELLS, 0xe8e8e8, 0xb0b0b0, 0), (SPARES, 0xffe0b0, 0xe08000, 0), (USED, 0xe04040, 0x901010, 0),
          (WIRES, 0x1060e0, 0x1060e0, 0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="release 1.2's final DEF")
    parser.add_argument("--final", required=True, help="revision 1's final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, default=(0.0, 0.0, 32.0, 12.0))
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    x0, y0, x1, y1 = args.area
    layout = Layout(args.final, connections=False)
    cells, _ = read_cells(args.lef)
    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("corner")
    layers = {index: picture.layer(index, 0) for index, *_ in STYLES}

    drawn = used = 0
    for name, (master, x, y, orientation) in layout.components.items():
        if x is None or master not in cells or re.match(r"^(FILLER|DECAP|TAPCELL)", master):
            continue
        box = box_of(cells, master, layout.um(x), layout.um(y), orientation)
        if box[2] < x0 or box[0] > x1 or box[3] < y0 or box[1] > y1:
            continue
        kind = USED if name in args.used else SPARES if name.startswith("spare_") else CELLS
        used += kind == USED
        top.shapes(layers[kind]).insert(db.DBox(*box))
        drawn += 1
    if used != len(args.used):
        sys.exit(f"eco1_picture: {used} of the {len(args.used)} used spares lie in the area")

    before, _ = def_wiring(args.start)
    after, unit = def_wiring(args.final)
    segments = 0
    for net, routing in after.items():
        if before.get(net) == routing:
            continue
        old = {" ".join(segment.split()) for segment in re.split(r"\bNEW\b", before.get(net, ""))}
        for segment in re.split(r"\bNEW\b", routing):
            if " ".join(segment.split()) in old:
                continue
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment):
                x = points[-1][0] if x == "*" else int(x) / unit
                y = points[-1][1] if y == "*" else int(y) / unit
                points.append((x, y))
            if len(points) == 2:
                path = db.DPath([db.DPoint(*point) for point in points], 0.05)
                top.shapes(layers[WIRES]).insert(path)
                segments += 1
            elif len(points) == 1:
                x, y = points[0]
                top.shapes(layers[WIRES]).insert(db.DBox(x - 0.03, y - 0.03, x + 0.03, y + 0.03))
                segments += 1

    view = lay.LayoutView()
    view.show_layout(picture, False)
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false")):
        view.set_config(key, value)
    view.clear_layers()
    for index, fill, frame, pattern in STYLES:
        node = lay.LayerPropertiesNode()
        node.source = f"{index}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    height = round(args.width * (y1 - y0) / (x1 - x0))
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, db.DBox(x0, y0, x1, y1), False)
    print(f"eco1_picture: {drawn} cells, {used} used spares and {segments} new wire and via pieces in "
          f"({x0}, {y0}) to ({x1}, {y1}) um, written to {args.out}")


if __name__ == "__main__":
    main()
