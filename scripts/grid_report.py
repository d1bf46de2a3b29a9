#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

from clock_report import table
from project_check import CannotRun

PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+) .*\+ SPECIAL")
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def supply_pins(path):
    """Shapes of each supply pin, in microns and die coordinates: {net: [(layer, box)]}."""
    pins = defaultdict(list)
    net = None
    shapes = []
    in_pins = ended = False
    with open(path) as file:
        for line in file:
            if line.startswith("PINS"):
                in_pins = True
                continue
            if line.startswith("END PINS"):
                ended = True
                break
            if not in_pins:
                continue
            match = PIN.match(line)
            if match:
                net, shapes = match.group(2), []
                continue
            if line.lstrip().startswith("- "):
                net = None
                continue
            if net is None:
                continue
            shape = SHAPE.search(line)
            if shape:
                shapes.append((shape.group(1), [int(value) for value in shape.groups()[1:]]))
            place = PLACED.search(line)
            if place:
                if place.group(3) != "N":
                    raise CannotRun(f"{path}: pin of {net} in orientation {place.group(3)}")
                x, y = int(place.group(1)), int(place.group(2))
                for layer, (x0, y0, x1, y1) in shapes:
                    pins[net].append((layer, ((x + x0) / 1000, (y + y0) / 1000, (x + x1) / 1000, (y + y1) / 1000)))
                shapes = []
    if not ended:
        raise CannotRun(f"{path}: no complete PINS section")
    if not pins:
        raise CannotRun(f"{path}: no supply pins")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.def_path):
        raise CannotRun(f"no file {args.def_path}")

    # Straps of one net, layer, width and length form a row of the table.
    rows = []
    for net, shapes in sorted(supply_pins(args.def_path).items()):
        groups = defaultdict(list)
        for layer, (x0, y0, x1, y1) in shapes:
            vertical = y1 - y0 > x1 - x0
            width = round(x1 - x0 if vertical else y1 - y0, 3)
            span = (y0, y1) if vertical else (x0, x1)
            groups[(layer, vertical, width, span)].append((x0 + x1) / 2 if vertical else (y0 + y1) / 2)
        for (layer, vertical, width, span), centres in sorted(groups.items(), key=lambda item: min(item[1])):
            centres.sort()
            steps = {round(second - first, 3) for first, second in zip(centres, centres[1:])}
            pitch = f"{steps.pop():.3f}" if len(steps) == 1 else ("-" if not steps else "varied")
            across, along = ("x", "y") if vertical else ("y", "x")
            rows.append((net, layer, str(len(centres)), f"{width:.3f}", pitch,
                         f"{across} {centres[0]:.3f} to {centres[-1]:.3f}", f"{along} {span[0]:.3f} to {span[1]:.3f}"))
    lines = table(("net", "layer", "straps", "width (um)", "pitch (um)", "centres (um)", "extent (um)"), rows)
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write(text)
    print(text, end="")


if __name__ == "__main__":
    try:
        main()
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        print(f"grid report: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
