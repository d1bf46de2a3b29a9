"""Writes a copy of a block's abstract whose obstructions leave free the strip between each pin on a
keep-out edge and the routing blockage of its layer in front of it."""
import argparse
import re
import sys

from project_check import Def, read_text


def subtract(rect, cut):
    x0, y0, x1, y1 = rect
    cx0, cy0, cx1, cy1 = cut
    if not (x1 > cx0 and x0 < cx1 and y1 > cy0 and y0 < cy1):
        return [rect]
    parts = []
    if cy0 > y0:
        parts.append((x0, y0, x1, cy0))
    if cy1 < y1:
        parts.append((x0, cy1, x1, y1))
    low, high = max(y0, cy0), min(y1, cy1)
    if cx0 > x0:
        parts.append((x0, low, cx0, high))
    if cx1 < x1:
        parts.append((cx1, low, x1, high))
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("lef")
    parser.add_argument("out")
    args = parser.parse_args()

    layout = Def(args.layout)
    micron = layout.micron
    text = read_text(args.layout)
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    kept = {}
    for match in re.finditer(r"-\s+LAYER\s+(\w+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section.group(1) if section else ""):
        kept.setdefault(match.group(1), []).append(tuple(int(value) for value in match.groups()[1:]))
    areas = [tuple(round(value * micron) for value in rect) for rect in layout.placement_blockages]
    if not kept:
        sys.exit(f"lef_pin_strips: {args.layout} has no routing blockage")

    lef = read_text(args.lef)
    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", lef, re.S | re.M):
        layer = None
        for line in pin.group(2).splitlines():
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                pins.append((layer, tuple(round(float(value) * micron) for value in fields[1:5])))
    obstruction = re.search(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*\n)", lef, re.S | re.M)
    if not pins or not obstruction:
        sys.exit(f"lef_pin_strips: {args.lef} has no pins or no obstructions")

    # STRIPS BEFORE THE PINS
    cuts = {}
    opened = 0
    for layer, (x0, y0, x1, y1) in pins:
        for ax0, ay0, ax1, ay1 in areas:
            for kx0, ky0, kx1, ky1 in kept.get(layer, []):
                if not (kx1 > ax0 and kx0 < ax1 and ky1 > ay0 and ky0 < ay1):
                    continue
                if x1 == ax0 and ay0 <= y0 and y1 <= ay1 and kx0 > x1:
                    cuts.setdefault(layer, []).append((x1, y0, kx0, y1))
                elif x0 == ax1 and ay0 <= y0 and y1 <= ay1 and kx1 < x0:
                    cuts.setdefault(layer, []).append((kx1, y0, x0, y1))
                elif y1 == ay0 and ax0 <= x0 and x1 <= ax1 and ky0 > y1:
                    cuts.setdefault(layer, []).append((x0, y1, x1, ky0))
                elif y0 == ay1 and ax0 <= x0 and x1 <= ax1 and ky1 < y0:
                    cuts.setdefault(layer, []).append((x0, ky1, x1, y0))
                else:
                    continue
                opened += 1

    # OBSTRUCTIONS
    lines = []
    layer = None
    rects = {}
    order = []
    for line in obstruction.group(2).splitlines():
        fields = line.replace(";", " ").split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
            order.append(layer)
            rects[layer] = []
        elif fields[:1] == ["RECT"] and layer:
            rects[layer].append(tuple(round(float(value) * micron) for value in fields[1:5]))
        else:
            sys.exit(f"lef_pin_strips: unread obstruction line '{line.strip()}' in {args.lef}")
    for layer in order:
        lines.append(f"    LAYER {layer} ;")
        pieces = rects[layer]
        for cut in cuts.get(layer, []):
            pieces = [part for piece in pieces for part in subtract(piece, cut)]
        for x0, y0, x1, y1 in pieces:
            lines.append("     RECT  " + " ".join(f"{value / micron:g}" for value in (x0, y0, x1, y1)) + " ;")
    body = "\n".join(lines) + "\n"
    result = lef[:obstruction.start(2)] + body + lef[obstruction.end(2):]
    with open(args.out, "w") as file:
        file.write(result)
    if not opened:
        sys.exit(f"lef_pin_strips: no pin of {args.lef} faces a routing blockage")
    print(f"lef_pin_strips: opened the strips in front of {opened} pins, wrote {args.out}")


if __name__ == "__main__":
    main()
