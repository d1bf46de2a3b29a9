#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

from clock_report import table
from project_check import CannotRun

RECT = re.compile(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
LAYER_NAME = re.compile(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+) drawing</name>")


def blockages(path):
    """Hard placement blockages and the routing blockage of each layer, in microns."""
    placement = []
    routing = {}
    section = False
    with open(path) as file:
        for line in file:
            if line.startswith("BLOCKAGES"):
                section = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif section and line.strip().startswith("-"):
                fields = line.split()
                box = RECT.search(line)
                if not box:
                    raise CannotRun(f"{path}: unread blockage line '{line.strip()}'")
                box = tuple(int(value) / 1000 for value in box.groups())
                if fields[1] == "LAYER":
                    routing.setdefault(fields[2], []).append(box)
                elif fields[1] == "PLACEMENT" and "SOFT" not in fields and "PARTIAL" not in fields:
                    placement.append(box)
    if len(placement) != 1:
        raise CannotRun(f"{path}: {len(placement)} hard placement blockages, one notch expected")
    return placement[0], routing


def layer_names(path):
    names = {}
    with open(path) as file:
        for match in LAYER_NAME.finditer(file.read()):
            names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    if not names:
        raise CannotRun(f"{path}: no drawing layers")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--gds", required=True, help="the top's final GDS, lanes merged")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in (args.def_path, args.gds, args.layers):
        if not os.path.isfile(path):
            raise CannotRun(f"no file {path}")

    notch, routing = blockages(args.def_path)
    if not routing:
        raise CannotRun(f"{args.def_path}: no routing blockage in the notch")
    names = layer_names(args.layers)
    layout = db.Layout()
    layout.read(args.gds)
    if layout.top_cells() is None or len(layout.top_cells()) != 1:
        raise CannotRun(f"{args.gds} has no single top cell")
    top = layout.top_cells()[0]
    box = db.Box(*[round(value / layout.dbu) for value in notch])

    # DRAWN SHAPES IN THE NOTCH
    # A pin that ends on the notch edge adds no area. The depth of a piece is its distance from
    # the nearer of the two inside edges.
    inside = {}
    markers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype))
        region = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
        if region.is_empty():
            continue
        if name is None:
            markers.append(f"{info.layer}/{info.datatype}")
            continue
        depth = max(min(piece.bbox().right - box.left, piece.bbox().top - box.bottom) for piece in region.each())
        inside[name] = (region.count(), depth * layout.dbu * 1000)

    rows = [("cells", "", f"{notch[0]:.3f}", f"{notch[1]:.3f}",
             str(sum(count for layer, (count, _) in inside.items() if layer not in routing and not re.fullmatch(r"V\d", layer))))]
    for layer in sorted(routing, key=lambda name: (len(name), name)):
        boxes = routing[layer]
        count, _ = inside.get(layer, (0, 0))
        rows.append((layer, str(len(boxes)), f"{min(box[0] for box in boxes):.3f}",
                     f"{min(box[1] for box in boxes):.3f}", str(count)))
    for layer in sorted(set(inside) - set(routing)):
        if layer in routing or not re.fullmatch(r"V\d", layer):
            continue
        rows.append((layer, "", "", "", str(inside[layer][0])))
    lines = table(("layer", "blockages", "from x (um)", "from y (um)", "drawn pieces inside"), rows)
    if markers:
        lines += ["", f"Marker layers over the notch, not drawn on a mask: {', '.join(markers)}."]

    # No drawn shape may enter the notch. A pin that ends on its edge adds no area.
    faults = [f"{layer} has {count} pieces in the notch, up to {depth:.0f} nm deep"
              for layer, (count, depth) in sorted(inside.items())]
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write(text)
    print(text, end="")
    if faults:
        raise CannotRun("; ".join(faults))


if __name__ == "__main__":
    try:
        main()
    except (CannotRun, OSError, ValueError, KeyError, IndexError, RuntimeError) as error:
        print(f"notch report: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
