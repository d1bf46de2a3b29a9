#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import namedtuple

import klayout.db as db
import klayout.lay as lay
import numpy


class Fault(Exception):
    pass


Component = namedtuple("Component", "name master x y width height orient")


# LEF AND DEF
def read_masters(paths):
    """Size of each master, and the mean x of its signal pin shapes."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Fault(f"no LEF {path}")
        macro = pin = None
        supply = False
        shapes = []
        with open(path) as file:
            for line in file:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro, shapes = fields[1], []
                elif macro is None:
                    continue
                elif fields[0] == "SIZE":
                    masters[macro] = [float(fields[1]), float(fields[3]), None]
                elif fields[0] == "PIN":
                    pin, supply = fields[1], False
                elif fields[0] == "USE" and pin:
                    supply = fields[1].rstrip(";") in ("POWER", "GROUND")
                elif fields[0] == "RECT" and pin and not supply:
                    shapes.append((float(fields[1]) + float(fields[3])) / 2)
                elif fields[0] == "END" and fields[1:2] == [pin]:
                    pin = None
                elif fields[0] == "END" and fields[1:2] == [macro]:
                    if macro in masters and shapes:
                        masters[macro][2] = sum(shapes) / len(shapes)
                    macro = None
    if not masters:
        raise Fault("the LEFs hold no macro sizes")
    return masters


COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
RECT = re.compile(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
REGION = re.compile(r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
POINT = re.compile(r"\( (-?\d+) (-?\d+) \)")


class Design:
    def __init__(self, path, masters):
        if not os.path.isfile(path):
            raise Fault(f"no DEF {path}")
        self.components = []
        self.blockages = []              # (kind, box in um)
        self.regions = []
        self.pins = []                   # (name, x, y)
        self.die = None
        section = None
        pin = None
        unit = 1000.0
        with open(path) as file:
            for line in file:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "UNITS":
                    unit = float(fields[3])
                elif fields[0] == "DIEAREA":
                    points = [(int(x) / unit, int(y) / unit) for x, y in POINT.findall(line)]
                    if len(points) != 2:
                        raise Fault(f"{path}: the die is not a rectangle")
                    self.die = (*points[0], *points[1])
                elif fields[0] in ("COMPONENTS", "BLOCKAGES", "REGIONS", "PINS"):
                    section = fields[0]
                elif fields[0] == "END" and fields[1:2] == [section]:
                    section = None
                elif fields[0] in ("SPECIALNETS", "NETS"):
                    break
                elif section == "COMPONENTS" and fields[0] == "-":
                    match = COMPONENT.match(line)
                    if not match:
                        if "UNPLACED" in line:
                            raise Fault(f"{path}: {fields[1]} is not placed")
                        raise Fault(f"{path}: unread component line '{line.strip()}'")
                    name, master, _, x, y, orient = match.groups()
                    if master not in masters:
                        raise Fault(f"{path}: no LEF gives the size of {master}")
                    width, height = masters[master][:2]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    self.components.append(Component(name.replace("\\", ""), master, int(x) / unit,
                                                     int(y) / unit, width, height, orient))
                elif section == "BLOCKAGES" and fields[0] == "-":
                    match = RECT.search(line)
                    if not match:
                        raise Fault(f"{path}: unread blockage line '{line.strip()}'")
                    box = tuple(int(value) / unit for value in match.groups())
                    if fields[1] == "PLACEMENT":
                        kind = "soft" if "SOFT" in fields or "PARTIAL" in fields else "hard"
                    else:
                        kind = f"layer {fields[2]}"
                    self.blockages.append((kind, box))
                elif section == "REGIONS" and fields[0] == "-":
                    match = REGION.match(line)
                    if not match:
                        raise Fault(f"{path}: unread region line '{line.strip()}'")
                    name, *box = match.groups()
                    self.regions.append((name, tuple(int(value) / unit for value in box)))
                elif section == "PINS":
                    if fields[0] == "-":
                        pin = None if "SPECIAL" in fields else fields[1].replace("\\", "")
                    elif pin and fields[0] == "+" and fields[1] in ("PLACED", "FIXED"):
                        x, y = POINT.search(line).groups()
                        self.pins.append((pin, int(x) / unit, int(y) / unit))
        if self.die is None or not self.components:
            raise Fault(f"{path}: no die or no components")


# DRAWING
class Picture:
    """Shapes on numbered layers of a scratch layout, each layer with its own style."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.text_generator = db.TextGenerator.default_generator()

    def layer(self, fill, frame, pattern=0, width=1):
        index = len(self.styles) + 1
        self.styles.append((index, fill, frame, pattern, width))
        return self.layout.layer(index, 0)

    def box(self, layer, x0, y0, x1, y1):
        self.cell.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def polygon(self, layer, points):
        self.cell.shapes(layer).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))

    def text(self, layer, string, x, y, height, anchor="centre"):
        region = self.text_generator.text(string.upper(), self.layout.dbu, height)
        box = region.bbox()
        dx = round(x / self.layout.dbu) - {"centre": box.center().x, "left": box.left, "right": box.right}[anchor]
        dy = round(y / self.layout.dbu) - box.center().y
        self.cell.shapes(layer).insert(region.moved(dx, dy))

    def text_width(self, string, height):
        return self.text_generator.text(string.upper(), self.layout.dbu, height).bbox().width() * self.layout.dbu

    def save(self, path, width, area):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("grid-show-ruler", "false"), ("text-visible", "false")):
            view.set_config(key, value)
        view.clear_layers()
        for index, fill, frame, pattern, line_width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{index}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        x0, y0, x1, y1 = area
        height = round(width * (y1 - y0) / (x1 - x0))
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        view.save_image_with_options(path, width, height, 0, 2, 0, db.DBox(x0, y0, x1, y1), False)
        if not os.path.isfile(path):
            raise Fault(f"no picture written to {path}")
        print(f"pictures: {path}, {width} x {height} pixels")


ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
DENSITY_COLOURS = [0xedf8e9, 0xc7e9c0, 0xa1d99b, 0x74c476, 0x31a354]
DENSITY_STEPS = [0.2, 0.4, 0.6, 0.8]
SMALL_BIN = 4.32
DETAIL_BIN = 2.16
UNPLACEABLE = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class Floorplan:
    def __init__(self, design, args, masters):
        self.design = design
        if args.sram not in masters:
            raise Fault(f"no LEF gives {args.sram}")
        self.pin_x = masters[args.sram][2]
        self.srams = [part for part in design.components if part.master == args.sram]
        self.blocks = [part for part in design.components if part.master == args.block]
        self.cells = [part for part in design.components if part.master not in (args.sram, args.block)
                      and not UNPLACEABLE.match(part.master)]
        if not self.srams or not self.blocks:
            raise Fault(f"the DEF holds {len(self.srams)} {args.sram} and {len(self.blocks)} {args.block}")
        self.groups = {}
        for pattern_label in args.group:
            pattern, label = pattern_label.split("=", 1)
            members = [part for part in self.srams if fnmatch.fnmatchcase(part.name, pattern)]
            if not members:
                raise Fault(f"no {args.sram} matches {pattern}")
            self.groups[label] = members
        grouped = sum(len(members) for members in self.groups.values())
        if grouped != len(self.srams):
            raise Fault(f"{grouped} of {len(self.srams)} SRAMs fall in a group")
        self.notches = [box for kind, box in design.blockages if kind == "hard"]
        self.soft = [box for kind, box in design.blockages if kind == "soft"]
        if not self.notches:
            raise Fault("the DEF has no hard placement blockage for the notch")

    def outline(self):
        """The die less the notch."""
        x0, y0, x1, y1 = self.design.die
        region = db.Region(db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))
        for box in self.notches:
            region -= db.Region(db.Box(*[round(value * 1000) for value in box]))
        return [[(point.x / 1000, point.y / 1000) for point in polygon.each_point_hull()]
                for polygon in region.each()]

    def density(self, step):
        x0, y0, x1, y1 = self.design.die
        columns = int(numpy.ceil((x1 - x0) / step))
        rows = int(numpy.ceil((y1 - y0) / step))
        area = numpy.zeros((columns, rows))
        for part in self.cells:
            column = min(int((part.x + part.width / 2 - x0) / step), columns - 1)
            row = min(int((part.y + part.height / 2 - y0) / step), rows - 1)
            area[column, row] += part.width * part.height
        return area / (step * step)

    def draw_base(self, picture, density_step, text_height, lane_detail):
        for points in self.outline():
            picture.polygon(picture.layer(0xffffff, 0x404040, 1, 2), points)

        density = self.density(density_step)
        x0, y0 = self.design.die[:2]
        levels = numpy.digitize(density, DENSITY_STEPS)
        layers = [picture.layer(colour, colour, 0, 0) for colour in DENSITY_COLOURS]
        for column, row in zip(*numpy.nonzero(density > 0)):
            picture.box(layers[levels[column, row]], x0 + column * density_step, y0 + row * density_step,
                        x0 + (column + 1) * density_step, y0 + (row + 1) * density_step)

        notch = picture.layer(0x909090, 0x404040, 9, 2)
        for box in self.notches:
            picture.box(notch, *box)

        sram = picture.layer(0x4a6fa5, 0x1f3350, 0, 1)
        pin_edge = picture.layer(0x1f3350, 0x1f3350, 0, 0)
        for part in self.srams:
            picture.box(sram, *corners(part))
            if self.pin_x is not None:
                west = (self.pin_x < part.width / 2) != (part.orient in ("FN", "S"))
                edge = part.x if west else part.x + part.width - 1.0
                picture.box(pin_edge, edge, part.y, edge + 1.0, part.y + part.height)

        lane = picture.layer(0xfbe3c8, 0xc0392b, 0, 3)
        label = picture.layer(0x202020, 0x202020, 0, 0)
        for part in self.blocks:
            picture.box(lane, *corners(part))
            x = part.x + part.width / 2
            y = part.y + part.height / 2
            picture.text(label, lane_title(part), x, y + (text_height if lane_detail else 0), text_height)
            if lane_detail:
                picture.text(label, ORIENTATIONS.get(part.orient, part.orient), x, y - text_height,
                             text_height * 0.8)
        return label

    def group_labels(self, picture, text_height):
        plate = picture.layer(0xffffff, 0x1f3350, 0, 1)
        text = picture.layer(0x1f3350, 0x1f3350, 0, 0)
        for label, members in self.groups.items():
            bottom = min(part.y for part in members)
            width = picture.text_width(label, text_height)
            # Groups of two rows take the label on the lower row, to keep the strip between
            # them in view.
            lowest = [part for part in members if part.y == bottom]
            x = (min(part.x for part in lowest) + max(part.x + part.width for part in lowest)) / 2
            y = bottom + lowest[0].height / 2
            picture.box(plate, x - width / 2 - text_height / 2, y - text_height, x + width / 2 + text_height / 2,
                        y + text_height)
            picture.text(text, label, x, y, text_height)

    def notch_label(self, picture, layer, text_height, lines):
        for box in self.notches:
            centre_x = (box[0] + box[2]) / 2
            centre_y = (box[1] + box[3]) / 2
            for index, line in enumerate(lines):
                offset = (len(lines) - 1) / 2 - index
                picture.text(layer, line, centre_x, centre_y + offset * 1.6 * text_height, text_height)


def corners(part):
    return part.x, part.y, part.x + part.width, part.y + part.height


def lane_title(part):
    index = re.findall(r"\[(\d+)\]", part.name)
    return f"lane {index[0]}" if index else part.name


def margin_area(die, left, bottom, right, top):
    return (die[0] - left, die[1] - bottom, die[2] + right, die[3] + top)


def draw_small(plan, path, width):
    picture = Picture()
    label = plan.draw_base(picture, SMALL_BIN, 10.0, False)
    plan.group_labels(picture, 6.0)
    plan.notch_label(picture, label, 10.0, ["notch"])
    picture.save(path, width, margin_area(plan.design.die, 3, 3, 3, 3))


PIN_GROUPS = [("prior_*", 0x8e44ad), ("s_axi_*", 0x16a085), ("axi_clk", 0x16a085), ("cur_*", 0xd35400),
              ("core_*", 0xd35400), ("scan_*", 0xd35400), ("out_*", 0xc0392b)]


def draw_placement(plan, path, width):
    picture = Picture()
    label = plan.draw_base(picture, DETAIL_BIN, 6.0, True)
    plan.group_labels(picture, 4.0)
    plan.notch_label(picture, label, 6.0, ["notch", "fusion block"])

    soft = picture.layer(0xffffff, 0x606060, 1, 1)
    for box in plan.soft:
        picture.box(soft, *box)
    fence = picture.layer(0xffffff, 0x000000, 1, 2)
    for name, box in plan.design.regions:
        picture.box(fence, *box)

    x0, y0, x1, y1 = plan.design.die
    for box in plan.notches:
        if box[2] == x1 and box[3] == y1:
            picture.text(label, f"inside corner {box[0]:.3f}, {box[1]:.3f}", box[0] + 2, box[1] + 4, 3.0,
                         anchor="left")

    # Pins as short ticks on the edge, coloured by interface
    layers = {}
    for name, x, y in plan.design.pins:
        colour = next((colour for pattern, colour in PIN_GROUPS if fnmatch.fnmatchcase(name, pattern)), 0x404040)
        if colour not in layers:
            layers[colour] = picture.layer(colour, colour, 0, 0)
        picture.box(layers[colour], x - 0.6, y - 0.6, x + 0.6, y + 0.6)

    # Legend below the die
    entries = [(0x4a6fa5, "sram"), (0xfbe3c8, "lane")] + \
        [(colour, f"cells {int(low * 100)}-{int(high * 100)}%") for colour, low, high in
         zip(DENSITY_COLOURS, [0] + DENSITY_STEPS, DENSITY_STEPS + [1])]
    entries += [(0x8e44ad, "prior pins"), (0x16a085, "axi pins"), (0xd35400, "cur, clock, scan pins"),
                (0xc0392b, "out pins")]
    x = x0
    y = y0 - 8
    for colour, text in entries:
        step = 8.5 + picture.text_width(text, 2.6)
        if x + step > x1:
            x = x0
            y -= 6
        swatch = picture.layer(colour, 0x404040, 0, 1)
        picture.box(swatch, x, y - 1.5, x + 3, y + 1.5)
        picture.text(label, text, x + 4.5, y, 2.6, anchor="left")
        x += step
    y -= 6
    picture.text(label, f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, cell area in bins of {DETAIL_BIN} um", x0, y,
                 2.6, anchor="left")
    picture.save(path, width, margin_area(plan.design.die, 3, y0 - y + 5, 3, 3))


# CONGESTION
CONGESTION_STEPS = [0.7, 0.8, 0.9, 1.0]
CONGESTION_COLOURS = [None, 0xfff3b0, 0xfdd17a, 0xf39c4a, 0xd35400]
OVERFLOW_COLOUR = 0xe00000
VIOLATION = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
BBOX = re.compile(r"^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def read_grid(path):
    if not os.path.isfile(path):
        raise Fault(f"no congestion map {path}")
    cells = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[0] == "gcell" and len(fields) == 9:
                cells.append([float(value) for value in fields[1:]])
            elif fields[0] not in ("grid", "layers"):
                raise Fault(f"{path}: unread line '{line.strip()}'")
    if not cells:
        raise Fault(f"{path}: no gcells")
    return numpy.array(cells)


def read_overflow(path):
    """Overflowed gcells of the router's congestion report, with their direction."""
    if not os.path.isfile(path):
        raise Fault(f"no congestion report {path}")
    entries = []
    direction = None
    with open(path) as file:
        for line in file:
            text = line.strip()
            match = VIOLATION.match(text)
            if match:
                direction = match.group(1)
            elif text.startswith("bbox"):
                box = BBOX.match(text)
                if not box or direction is None:
                    raise Fault(f"{path}: unread line '{text}'")
                entries.append((direction, tuple(float(value) for value in box.groups())))
                direction = None
            elif text and not text.startswith(("srcs:", "comment:")):
                raise Fault(f"{path}: unread line '{text}'")
    return entries


def draw_congestion(plan, grid, overflow, path, width):
    picture = Picture()
    for points in plan.outline():
        picture.polygon(picture.layer(0xffffff, 0x404040, 1, 2), points)

    # Gcells by the share of their tracks in use, taking the busier direction
    ratios = numpy.maximum(numpy.divide(grid[:, 5], grid[:, 4], out=numpy.zeros(len(grid)), where=grid[:, 4] > 0),
                           numpy.divide(grid[:, 7], grid[:, 6], out=numpy.zeros(len(grid)), where=grid[:, 6] > 0))
    levels = numpy.digitize(ratios, CONGESTION_STEPS)
    layers = [picture.layer(colour, colour, 0, 0) if colour else None for colour in CONGESTION_COLOURS]
    over = picture.layer(OVERFLOW_COLOUR, OVERFLOW_COLOUR, 0, 0)
    for cell, level, ratio in zip(grid, levels, ratios):
        if ratio > 1.0:
            picture.box(over, *cell[:4])
        elif layers[level] is not None:
            picture.box(layers[level], *cell[:4])

    blank = picture.layer(0xffffff, 0xffffff, 0, 0)
    notch = picture.layer(0x909090, 0x404040, 9, 2)
    for box in plan.notches:
        picture.box(blank, *box)
        picture.box(notch, *box)
    macro = picture.layer(0xe4e4e4, 0x808080, 0, 1)
    for part in plan.srams + plan.blocks:
        picture.box(macro, *corners(part))
    label = picture.layer(0x404040, 0x404040, 0, 0)
    for part in plan.blocks:
        picture.text(label, lane_title(part), part.x + part.width / 2, part.y + part.height / 2, 6.0)

    # Overflowed gcells of the report, ringed so that they show at this size
    ring = picture.layer(0xffffff, OVERFLOW_COLOUR, 1, 3)
    for direction, (bx0, by0, bx1, by1) in overflow:
        cx, cy = (bx0 + bx1) / 2, (by0 + by1) / 2
        picture.box(ring, cx - 2.5, cy - 2.5, cx + 2.5, cy + 2.5)

    x0, y0, x1, y1 = plan.design.die
    entries = [(colour, f"{int(low * 100)}-{int(high * 100)}% of tracks") for colour, low, high in
               zip(CONGESTION_COLOURS[1:4], CONGESTION_STEPS[:3], CONGESTION_STEPS[1:])]
    entries += [(CONGESTION_COLOURS[4], "full")]
    x = x0
    y = y0 - 8
    for colour, text in entries:
        picture.box(picture.layer(colour, 0x404040, 0, 1), x, y - 1.5, x + 3, y + 1.5)
        picture.text(label, text, x + 4.5, y, 2.6, anchor="left")
        x += 8.5 + picture.text_width(text, 2.6)
    picture.box(ring, x, y - 1.5, x + 3, y + 1.5)
    picture.text(label, f"overflowed gcell, {len(overflow)} in the router's report", x + 4.5, y, 2.6, anchor="left")
    picture.save(path, width, margin_area(plan.design.die, 3, 13, 3, 3))
    print(f"pictures: {int((ratios > 1.0).sum())} gcells over capacity in the map, "
          f"{len(overflow)} overflowed gcells in the report")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sram", required=True, help="SRAM master")
    parser.add_argument("--block", required=True, help="master of the hardened lanes")
    parser.add_argument("--group", action="append", default=[], help="PATTERN=LABEL of an SRAM group")
    parser.add_argument("--small", help="floorplan picture for the README")
    parser.add_argument("--small-width", type=int, default=600)
    parser.add_argument("--placement", help="placement picture for the floorplan note")
    parser.add_argument("--placement-width", type=int, default=1400)
    parser.add_argument("--congestion", help="congestion picture")
    parser.add_argument("--congestion-map", help="gcell capacity and usage of the router's database")
    parser.add_argument("--congestion-report", help="the router's report of overflowed gcells")
    args = parser.parse_args()

    masters = read_masters(args.lef)
    plan = Floorplan(Design(args.def_path, masters), args, masters)
    print(f"pictures: {len(plan.cells)} cells, {len(plan.srams)} SRAMs, {len(plan.blocks)} lanes, "
          f"{len(plan.notches)} notch")
    if args.small:
        draw_small(plan, args.small, args.small_width)
    if args.placement:
        draw_placement(plan, args.placement, args.placement_width)
    if args.congestion:
        if not args.congestion_map or not args.congestion_report:
            raise Fault("the congestion picture needs the congestion map and the router's report")
        draw_congestion(plan, read_grid(args.congestion_map), read_overflow(args.congestion_report),
                        args.congestion, args.placement_width)


if __name__ == "__main__":
    try:
        main()
    except (Fault, OSError, ValueError, IndexError) as error:
        print(f"pictures: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
