"""Reads the block's hand-off LEF as the router does, beside the kit's LEFs, and compares its
size, pins and obstructions with the block's routed layout."""
import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb  # noqa: E402
from openroad import Design, Tech  # noqa: E402
from project_check import CannotRun, read_text, run, section, simple_table  # noqa: E402

MICRON = 1000


def um(value):
    return f"{value / MICRON:.3f}"


def rect_text(rect):
    return "(" + ", ".join(um(value) for value in rect) + ")"


def box_rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[2] > b[0] and a[0] < b[2] and a[3] > b[1] and a[1] < b[3]


def intersect(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def subtract(rect, cut):
    if not overlaps(rect, cut):
        return [rect]
    x0, y0, x1, y1 = rect
    cx0, cy0, cx1, cy1 = cut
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


def subtract_all(rects, cuts):
    for cut in cuts:
        rects = [part for rect in rects for part in subtract(rect, cut)]
    return rects


def shapes(boxes):
    return sorted((box.getTechLayer().getName(), *box_rect(box)) for box in boxes)


def shape_text(items):
    return ", ".join(f"{layer} {rect_text(rect)}" for layer, *rect in items)


def bus_ports(item):
    """A bus written name[first:last] as its bits from first to last"""
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", item)
    if not match:
        return [item]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_spans(settings, width, height):
    """The pin spans of the settings as the floorplan reads them, each with its ports in order"""
    script = pathlib.Path(__file__).with_name("pin_spans.tcl")
    result = subprocess.run(["tclsh", str(script), settings, width, height], capture_output=True, text=True)
    if result.returncode:
        raise CannotRun(f"pin_spans.tcl: {result.stderr.strip() or result.stdout.strip()}")
    spans = []
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[0] == "span":
            edge, offset, pitch, layer, fixed, value, side, first, last = fields[1:10]
            spans.append({"edge": edge, "offset": float(offset), "pitch": float(pitch), "layer": layer,
                          "fixed": fixed, "line": float(value), "side": int(side), "first": float(first),
                          "last": float(last), "ports": []})
        elif fields[0] == "port" and spans:
            spans[-1]["ports"].append(fields[1])
        else:
            raise CannotRun(f"pin_spans.tcl: unread line '{line}'")
    if not spans:
        raise CannotRun(f"{settings} gives no pin spans")
    return spans


def doc_spans(path):
    """Rows of the notes' pin order table: edge, axis, first and last pin, pitch, layer, ports"""
    rows = []
    for cells in simple_table(section(read_text(path), "Pin order")):
        if len(cells) != 5:
            raise CannotRun(f"{path}: the pin order row '{cells[0]}' has {len(cells)} columns")
        edge, pins, pitch, layer, order = cells
        place = re.fullmatch(r"([xy])\s+([\d.]+),\s*([\d.]+)", pins)
        if not place:
            raise CannotRun(f"{path}: unread first and last pin '{pins}' of the {edge} row")
        ports = []
        for match in re.finditer(r"``([^`]+)``(?:\s+to\s+``([^`]+)``)?", order):
            if match.group(2):
                first = re.fullmatch(r"(.+)\[(\d+)\]", match.group(1))
                last = re.fullmatch(r"(.+)\[(\d+)\]", match.group(2))
                if not (first and last and first.group(1) == last.group(1)):
                    raise CannotRun(f"{path}: unread range '{match.group(0)}' of the {edge} row")
                ports += bus_ports(f"{first.group(1)}[{first.group(2)}:{last.group(2)}]")
            else:
                ports += bus_ports(match.group(1))
        rows.append({"edge": edge.replace(" ", "_"), "axis": place.group(1), "first": float(place.group(2)),
                     "last": float(place.group(3)), "pitch": float(pitch), "layer": layer, "ports": ports})
    if not rows:
        raise CannotRun(f"{path}: the pin order table has no rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's hand-off LEF")
    parser.add_argument("--def", dest="layout", required=True, help="the block's routed DEF")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="LEFs of the macros that the DEF places")
    parser.add_argument("--settings", required=True, help="the level's settings, which give its pin spans")
    parser.add_argument("--doc", required=True, help="the integration notes, whose pin order table must agree")
    args = parser.parse_args()

    def check():
        for path in [args.tech, *args.cells, args.lef, *args.macros, args.layout, args.settings, args.doc]:
            if not pathlib.Path(path).is_file():
                raise CannotRun(f"no file {path}")
        tech = Tech()
        tech.readLef(args.tech)
        for path in args.cells:
            tech.readLef(path)
        tech.readLef(args.lef)
        for path in args.macros:
            tech.readLef(path)
        design = Design(tech)
        design.readDef(args.layout)
        block = design.getBlock()
        if block is None:
            raise CannotRun(f"no design read from {args.layout}")
        global MICRON
        MICRON = block.getDbUnitsPerMicron()
        name = block.getName()
        master = tech.getDB().findMaster(name)
        if master is None:
            raise CannotRun(f"{args.lef} defines no macro {name}")
        misses = []

        # SIZE
        die = box_rect(block.getDieArea())
        size = (0, 0, master.getWidth(), master.getHeight())
        if size != die:
            misses.append(f"the macro is {rect_text(size)}, the die {rect_text(die)}")
        if tuple(master.getOrigin()) != (0, 0):
            misses.append(f"the macro's origin is {[um(value) for value in master.getOrigin()]}")

        # PINS
        # The supply pins count too. Equal shapes on equal layers also give the pin order.
        lef_pins = {}
        for mterm in master.getMTerms():
            boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
            lef_pins[mterm.getName()] = (mterm.getIoType(), shapes(boxes))
        matched = 0
        for bterm in block.getBTerms():
            pin = bterm.getName()
            boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            expected = (bterm.getIoType(), shapes(boxes))
            found = lef_pins.pop(pin, None)
            if found is None:
                misses.append(f"pin {pin} is in the layout but not in the LEF")
            elif found[0] != expected[0]:
                misses.append(f"pin {pin} is {found[0]} in the LEF, {expected[0]} in the layout")
            elif found[1] != expected[1]:
                misses.append(f"pin {pin} has the shapes {shape_text(found[1])} in the LEF, "
                              f"{shape_text(expected[1])} in the layout")
            else:
                matched += 1
        for pin in lef_pins:
            misses.append(f"pin {pin} is in the LEF but not in the layout")
        print(f"lef: macro {name}, {um(size[2])} x {um(size[3])} um, die {um(die[2])} x {um(die[3])} um")
        print(f"lef: {matched} of {len(block.getBTerms())} pins match the layout in direction, "
              f"layer and shape")

        # PIN ORDER
        # Each span's pins lie on its edge and layer, the first within one track of the span's
        # offset and each next exactly one pitch further, and the notes' table states the same.
        spans = read_spans(args.settings, um(size[2]), um(size[3]))
        centres = {}
        ordered = 0
        for span in spans:
            layer = tech.getDB().getTech().findLayer(span["layer"])
            if layer is None:
                raise CannotRun(f"the {span['edge']} span's layer {span['layer']} is not in the kit")
            track = layer.getPitch()
            line = round(span["line"] * MICRON)
            previous = None
            for port in span["ports"]:
                mterm = master.findMTerm(port)
                boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()] if mterm else []
                if len(boxes) != 1:
                    misses.append(f"pin {port} of the {span['edge']} span has {len(boxes)} shapes in the LEF")
                    previous = None
                    continue
                box = box_rect(boxes[0])
                if span["fixed"] == "x":
                    edge_side = box[0] if span["side"] > 0 else box[2]
                    along = (box[1] + box[3]) // 2
                else:
                    edge_side = box[1] if span["side"] > 0 else box[3]
                    along = (box[0] + box[2]) // 2
                centres[port] = along
                layer_name = boxes[0].getTechLayer().getName()
                if layer_name != span["layer"] or edge_side != line \
                        or not round(span["first"] * MICRON) <= along <= round(span["last"] * MICRON):
                    misses.append(f"pin {port} is on {layer_name} at {rect_text(box)}, off the {span['edge']} "
                                  f"span on {span['layer']}")
                    previous = None
                    continue
                if port == span["ports"][0]:
                    distance = along - round((span["first"] + span["offset"]) * MICRON)
                    if 0 <= distance < track:
                        ordered += 1
                    else:
                        misses.append(f"pin {port} starts the {span['edge']} span {um(distance)} um from its offset")
                elif previous is not None and along - previous[1] != round(span["pitch"] * MICRON):
                    misses.append(f"pin {port} is out of order on the {span['edge']} edge: {um(along - previous[1])} "
                                  f"um from {previous[0]}, where the span's pitch is {span['pitch']:g} um")
                elif previous is not None:
                    ordered += 1
                previous = (port, along)
        spanned = [port for span in spans for port in span["ports"]]
        signals = [mterm.getName() for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
        for port in sorted(set(signals) - set(spanned)):
            misses.append(f"pin {port} belongs to no pin span")
        for port in sorted({port for port in spanned if spanned.count(port) > 1}):
            misses.append(f"pin {port} is in {spanned.count(port)} spans")
        print(f"lef: {ordered} of {len(signals)} signal pins in the order of {len(spans)} pin spans")

        rows = doc_spans(args.doc)
        before = len(misses)
        if len(rows) != len(spans):
            misses.append(f"the notes' pin order table has {len(rows)} rows, the settings {len(spans)} spans")
        for row, span in zip(rows, spans):
            label = f"the notes' {row['edge'].replace('_', ' ')} row"
            if (row["edge"], row["layer"], row["pitch"]) != (span["edge"], span["layer"], span["pitch"]):
                misses.append(f"{label} gives {row['layer']} at {row['pitch']:g} um, the {span['edge']} span "
                              f"{span['layer']} at {span['pitch']:g} um")
            if row["ports"] != span["ports"]:
                doc, own = next(((doc, own) for doc, own in zip(row["ports"] + ["none"], span["ports"] + ["none"])
                                 if doc != own))
                misses.append(f"{label} lists {len(row['ports'])} pins, the span {len(span['ports'])}, and gives "
                              f"{doc} where the span has {own}")
                continue
            axis = "y" if span["fixed"] == "x" else "x"
            ends = [centres.get(span["ports"][0]), centres.get(span["ports"][-1])]
            stated = [round(row["first"] * MICRON), round(row["last"] * MICRON)]
            if None in ends or row["axis"] != axis or stated != ends:
                misses.append(f"{label} gives {row['axis']} {row['first']:.3f}, {row['last']:.3f}, the LEF's first "
                              f"and last pins lie at {axis} "
                              + ", ".join("none" if end is None else um(end) for end in ends))
        if len(misses) == before:
            print(f"lef: the notes' pin order table agrees with the spans and the LEF in all {len(rows)} rows")

        # OBSTRUCTIONS
        layers = {layer.getName(): layer.getWidth() for layer in tech.getDB().getTech().getLayers()
                  if layer.getType() == "ROUTING"}
        obstructions = {layer: [] for layer in layers}
        for box in master.getObstructions():
            if box.getTechLayer().getName() in layers:
                obstructions[box.getTechLayer().getName()].append(box_rect(box))
        pins = {layer: [] for layer in layers}
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    pins[box.getTechLayer().getName()].append((mterm.getName(), box_rect(box)))

        # The layout keeps its routing blockages free for the block beside it. A hard placement
        # blockage that holds one is that block's area, and pins on its edge are reached from it.
        kept = {layer: [] for layer in layers}
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            kept[box.getTechLayer().getName()].append(box_rect(box))
        areas = [box_rect(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
        for layer, rects in kept.items():
            for rect in rects:
                for obstruction in obstructions[layer]:
                    if overlaps(rect, obstruction):
                        misses.append(f"{layer}: the obstruction {rect_text(obstruction)} enters the routing "
                                      f"blockage {rect_text(rect)} that the layout leaves free")

        # On the pin's layer, nothing may lie between a pin and the routing blockage in front of it.
        facing = 0
        blocked = {}
        strips = {layer: [] for layer in layers}
        for layer, layer_pins in pins.items():
            for pin, (x0, y0, x1, y1) in layer_pins:
                for area in areas:
                    ax0, ay0, ax1, ay1 = area
                    keep = next((rect for rect in kept[layer] if overlaps(rect, area)), None)
                    if keep is None:
                        continue
                    depth = layers[layer]
                    if x1 == ax0 and ay0 <= y0 and y1 <= ay1:
                        probe = (x1, y0, max(keep[0], x1 + depth), y1)
                    elif x0 == ax1 and ay0 <= y0 and y1 <= ay1:
                        probe = (min(keep[2], x0 - depth), y0, x0, y1)
                    elif y1 == ay0 and ax0 <= x0 and x1 <= ax1:
                        probe = (x0, y1, x1, max(keep[1], y1 + depth))
                    elif y0 == ay1 and ax0 <= x0 and x1 <= ax1:
                        probe = (x0, min(keep[3], y0 - depth), x1, y0)
                    else:
                        continue
                    facing += 1
                    strips[layer].append((pin, probe))
                    if any(overlaps(probe, rect) for rect in obstructions[layer]):
                        blocked.setdefault((layer, area), []).append(pin)
        for (layer, area), names in blocked.items():
            misses.append(f"{layer}: {len(names)} pins face the area {rect_text(area)} through an obstruction "
                          f"({', '.join(names[:3])}{' ...' if len(names) > 3 else ''})")

        # Every shape that the layout draws on a routing layer must lie under an obstruction or a
        # pin of that layer. Only the parts of the die that the obstructions leave open are searched.
        open_areas = {layer: subtract_all([die], obstructions[layer]) for layer in layers}
        open_bounds = {layer: (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects),
                               max(r[3] for r in rects)) for layer, rects in open_areas.items() if rects}
        uncovered = []
        extensions = []
        searched = 0
        pin_nets = {bterm.getName(): bterm.getNet().getName() for bterm in block.getBTerms() if bterm.getNet()}

        # Shapes of the layout inside a keep-out area are reported, since the block beside it
        # must keep clear of them where the abstract covers them.
        inside = {}

        def shape(layer, rect, owner):
            nonlocal searched
            searched += 1
            for area in areas:
                if overlaps(rect, area):
                    part = intersect(rect, area)
                    depth = min(part[2] - area[0], part[3] - area[1], area[2] - part[0], area[3] - part[1])
                    inside.setdefault(owner, set()).add(layer)
                    inside[(owner, "depth")] = max(inside.get((owner, "depth"), 0), depth)
            if layer not in open_bounds or not overlaps(rect, open_bounds[layer]):
                return
            rest = [intersect(rect, area) for area in open_areas[layer] if overlaps(rect, area)]
            rest = subtract_all(rest, [pin_rect for _, pin_rect in pins[layer]])

            # A wire of a pin's own net may end in the open strip in front of that pin, where only
            # the chip's wire to the same pin can reach.
            own = [strip for pin, strip in strips[layer] if owner == f"net {pin_nets.get(pin)}"]
            if rest and own and not subtract_all(rest, own):
                extensions.append(f"{owner} on {layer} at {rect_text(rest[0])}")
                return
            if rest:
                uncovered.append(f"{layer}: {owner} has the shape {rect_text(rest[0])} outside the obstructions "
                                 f"and pins")

        def via_shapes(via, x, y, owner):
            for box in via.getBoxes():
                layer = box.getTechLayer().getName()
                if layer in layers:
                    shape(layer, (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y), owner)

        master_layers = {}
        for inst in block.getInsts():
            cell = inst.getMaster()
            if cell.getName() not in master_layers:
                boxes = list(cell.getObstructions())
                boxes += [box for mterm in cell.getMTerms() for mpin in mterm.getMPins()
                          for box in mpin.getGeometry()]
                master_layers[cell.getName()] = {box.getTechLayer().getName() for box in boxes} & set(layers)
            for layer in master_layers[cell.getName()]:
                shape(layer, box_rect(inst.getBBox()), f"instance {inst.getName()}")

        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        for net in block.getNets():
            owner = f"net {net.getName()}"
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if sbox.isVia():
                        via = sbox.getTechVia() or sbox.getBlockVia()
                        via_shapes(via, *sbox.getViaXY(), owner)
                    else:
                        shape(sbox.getTechLayer().getName(), box_rect(sbox), owner)
            wire = net.getWire()
            if wire is None:
                continue
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    item = path_shape.shape
                    if item.isVia():
                        via = item.getTechVia() or item.getVia()
                        via_shapes(via, *item.getViaXY(), owner)
                    else:
                        shape(path_shape.layer.getName(), box_rect(item), owner)
        if extensions:
            print(f"lef: shapes that end in the open strip in front of their own net's pin: "
                  f"{', '.join(extensions[:4])}{' ...' if len(extensions) > 4 else ''}")
        misses += uncovered[:20]
        if len(uncovered) > 20:
            misses.append(f"and {len(uncovered) - 20} more shapes outside the obstructions and pins")
        owners = sorted(owner for owner in inside if isinstance(owner, str))
        if owners:
            depth = max(inside[(owner, "depth")] for owner in owners)
            print(f"lef: {len(owners)} owners of layout shapes enter a keep-out area on "
                  f"{', '.join(sorted(set().union(*(inside[owner] for owner in owners))))}, up to "
                  f"{um(depth)} um deep ({', '.join(owners[:4])})")
        covered = [layer for layer, rects in obstructions.items() if rects]
        print(f"lef: obstructions on {len(covered)} of {len(layers)} routing layers, "
              f"{facing} pins face a kept area, {searched} layout shapes searched")
        return misses

    run("lef", check)


if __name__ == "__main__":
    main()
