"""Reads the block's hand-off LEF as the router does, beside the kit's LEFs, and compares its
size, pins and obstructions with the block's routed layout."""
import argparse
import os
import pathlib
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb  # noqa: E402
from openroad import Design, Tech  # noqa: E402
from project_check import CannotRun, run  # noqa: E402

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's hand-off LEF")
    parser.add_argument("--def", dest="layout", required=True, help="the block's routed DEF")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="LEFs of the macros that the DEF places")
    args = parser.parse_args()

    def check():
        for path in [args.tech, *args.cells, args.lef, *args.macros, args.layout]:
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
                misses.append(f"pin {pin} has the shapes {found[1]} in the LEF, {expected[1]} in the layout")
            else:
                matched += 1
        for pin in lef_pins:
            misses.append(f"pin {pin} is in the LEF but not in the layout")
        print(f"lef: macro {name}, {um(size[2])} x {um(size[3])} um, die {um(die[2])} x {um(die[3])} um")
        print(f"lef: {matched} of {len(block.getBTerms())} pins match the layout in direction, "
              f"layer and shape")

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
        searched = 0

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
