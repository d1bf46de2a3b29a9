import argparse
import csv
import fnmatch
import os
import pathlib
import re
import tempfile

import numpy

from project_check import PHYSICAL, CannotRun, read_text, run

COLUMNS = ("instance", "master", "function", "cluster", "x_um", "y_um", "orientation", "use")
SPARE = re.compile(r"spare_c(\d+)_([a-z_]+?)(\d*)$")
MASTER = re.compile(r"(SDF\w*?|INV|BUF|NAND2|NOR2|AOI\d+|OAI\d+|XOR2|XNOR2|TIELO|TIEHI)x\w*?_ASAP7_75t_(\w+)$")
LVT = "L"
SIDEWAYS = ("E", "W", "FE", "FW")

# Function of each master family, and the group that counts towards a cluster's functions
FUNCTIONS = {"INV": ("inverter", "inverter"), "BUF": ("buffer", "buffer"), "NAND2": ("NAND2", "NAND2"),
             "NOR2": ("NOR2", "NOR2"), "AOI": (None, "AOI or OAI"), "OAI": (None, "AOI or OAI"),
             "XOR2": ("XOR2", "XOR or XNOR"), "XNOR2": ("XNOR2", "XOR or XNOR"), "TIELO": ("tie low", "tie"),
             "TIEHI": ("tie high", "tie"), "SDF": ("scan flop", "flop")}

# Master family that each kind in a spare's name stands for
KINDS = {"flop": "SDF", "inv": "INV", "buf": "BUF", "nand": "NAND2", "nor": "NOR2", "aoi": "AOI", "oai": "OAI",
         "xor": "XOR2", "xnor": "XNOR2", "tie_lo": "TIELO", "tie_hi": "TIEHI"}
KIND_ORDER = list(KINDS)


def family(base):
    if base.startswith("SDF"):
        return "SDF"
    return re.sub(r"\d+$", "", base) if base.startswith(("AOI", "OAI")) else base


def function_of(master):
    """(function, group, flavour) of a spare's master, or None for a master of no spare function"""
    match = MASTER.fullmatch(master)
    if not match:
        return None
    base, flavour = match.groups()
    function, group = FUNCTIONS[family(base)]
    return function or base, group, flavour


# LEF
def read_cells(paths):
    """Sizes, classes and pins of every macro, and the sizes of the sites"""
    cells = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"width": None, "height": None, "class": "", "pins": {}}
                cells[words[1]] = macro
            elif words[0] == "SITE" and len(words) > 1 and macro is None:
                site = words[1]
            elif words[0] == "PIN" and macro is not None and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = ["INPUT", "SIGNAL"]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif site is not None and words[1] == site:
                    site = None
                elif macro is not None and cells.get(words[1]) is macro:
                    macro = None
            elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                size = (float(words[1]), float(words[3]))
                if macro is not None:
                    macro["width"], macro["height"] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "CLASS" and macro is not None and pin is None and len(words) > 1:
                macro["class"] = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin][0] = words[1]
            elif words[0] == "USE" and pin is not None:
                macro["pins"][pin][1] = words[1]
    cells = {name: cell for name, cell in cells.items() if cell["width"] is not None}
    if not cells:
        raise CannotRun(f"no macro in {' '.join(map(str, paths))}")
    return cells, sites


# DEF
def def_section(text, name, path):
    match = re.search(r"^" + name + r"\s+(\d+)\s*;(.*?)^END " + name, text, re.S | re.M)
    if not match:
        raise CannotRun(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


def def_connections(section):
    """{net: [(instance, pin)]} of a NETS or SPECIALNETS section, wildcards left out"""
    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*[^()\s]+\s+[^()\s]+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)",
                             section, re.M):
        pins = re.findall(r"\(\s*([^()\s]+)\s+([^()\s]+)", match.group(2))
        nets[match.group(1)] = [pin for pin in pins if pin[0] != "*"]
    return nets


class Layout:
    def __init__(self, path, connections=True):
        text = read_text(path)
        self.path = path
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        if not (units and design):
            raise CannotRun(f"{path} has no design name or units")
        self.micron = int(units.group(1))
        self.design = design.group(1)
        self.rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                               r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M)

        count, section = def_section(text, "COMPONENTS", path)
        self.components = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section, re.M):
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
            if place:
                x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
                self.components[match.group(1)] = (match.group(2), x, y, orientation)
            else:
                self.components[match.group(1)] = (match.group(2), None, None, None)
        if len(self.components) != count:
            raise CannotRun(f"{path} lists {count} components, {len(self.components)} read")
        if not connections:
            return
        self.nets = def_connections(def_section(text, "NETS", path)[1])
        self.special = def_connections(def_section(text, "SPECIALNETS", path)[1])

    def um(self, value):
        return value / self.micron

    def places(self):
        return len(str(self.micron)) - 1

    def spares(self):
        """{instance: (cluster, kind, master, x, y, orientation)} of every spare, x and y in DEF units"""
        spares = {}
        for name, (master, x, y, orientation) in self.components.items():
            if not name.startswith("spare_"):
                continue
            match = SPARE.fullmatch(name)
            cluster = int(match.group(1)) if match else None
            kind = match.group(2) if match else None
            spares[name] = (cluster, kind, master, x, y, orientation)
        return spares


# CHECKS
def box_of(cells, master, x, y, orientation):
    width, height = cells[master]["width"], cells[master]["height"]
    if orientation in SIDEWAYS:
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def farthest_point(rows, boxes, step):
    """The row point farthest from its nearest cluster box, sampled at the bottom, middle and top
    of every row and at the step along it"""
    boxes = numpy.array(boxes)
    worst = (-1.0, None)
    for x0, y0, x1, y1 in rows:
        xs = numpy.append(numpy.arange(x0, x1, step), x1)
        dx = numpy.maximum(numpy.maximum(boxes[:, 0][None, :] - xs[:, None], xs[:, None] - boxes[:, 2][None, :]), 0)
        for y in (y0, (y0 + y1) / 2, y1):
            dy = numpy.maximum(numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0)
            nearest = numpy.hypot(dx, dy[None, :]).min(axis=1)
            index = int(nearest.argmax())
            if nearest[index] > worst[0]:
                worst = (float(nearest[index]), (float(xs[index]), y))
    return worst


def check_level(layout, cells, sites, limits):
    misses = []
    spares = layout.spares()
    if not spares:
        return [], [f"{layout.design}: no spare cell in {layout.path}"]
    used = {name for name in spares if any(fnmatch.fnmatchcase(name, pattern) for pattern in limits.used)}
    for pattern in limits.used:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in spares):
            misses.append(f"the used spare {pattern} is no spare of {layout.design}")

    for master in {master for master, *_ in layout.components.values()}:
        if master not in cells:
            raise CannotRun(f"no LEF gives the size of {master}")

    # ROWS
    rows = []
    for site, x, y, _, across, up, step_x, step_y in layout.rows:
        if site not in sites:
            raise CannotRun(f"no LEF gives the size of the site {site}")
        width, height = sites[site]
        step_x = layout.um(int(step_x)) if step_x and int(step_x) else width
        step_y = layout.um(int(step_y)) if step_y and int(step_y) else height
        x0, y0 = layout.um(int(x)), layout.um(int(y))
        rows.append((x0, y0, x0 + (int(across) - 1) * step_x + width, y0 + (int(up) - 1) * step_y + height))
    if not rows:
        raise CannotRun(f"{layout.path} has no rows")
    row_spans = {}
    for x0, y0, x1, _ in rows:
        row_spans.setdefault(round(y0, 4), []).append((x0, x1))

    # MACROS AND BLOCKS
    blocks = []
    for name, (master, x, y, orientation) in layout.components.items():
        if cells[master]["class"] == "BLOCK" and x is not None:
            blocks.append((name, box_of(cells, master, layout.um(x), layout.um(y), orientation)))

    # EACH SPARE
    table = []
    clusters = {}
    spare_area = 0.0
    for name, (cluster, kind, master, x, y, orientation) in spares.items():
        if cluster is None:
            misses.append(f"{name} is named as no cluster's spare")
            continue
        if x is None:
            misses.append(f"{name} is not placed")
            continue
        function = function_of(master)
        if function is None:
            misses.append(f"{name} ({master}) is of no spare function")
            continue
        if kind not in KINDS:
            misses.append(f"{name} is of no spare kind")
            continue
        base = MASTER.fullmatch(master).group(1)
        if family(base) != KINDS[kind]:
            misses.append(f"{name} ({master}) is not a {KINDS[kind]} cell")
        if function[2] != LVT:
            misses.append(f"{name} ({master}) is not LVT")
        box = box_of(cells, master, layout.um(x), layout.um(y), orientation)
        if name not in used:
            spare_area += (box[2] - box[0]) * (box[3] - box[1])
        if not any(x0 <= box[0] + 1e-6 and box[2] <= x1 + 1e-6 for x0, x1 in row_spans.get(round(box[1], 4), [])):
            misses.append(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) lies on no row")
        for block, block_box in blocks:
            if overlaps(box, block_box):
                misses.append(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) lies under {block}")
        clusters.setdefault(cluster, []).append((name, kind, master, function, box))
        table.append({"instance": name, "master": master, "function": function[0], "cluster": cluster,
                      "x_um": f"{layout.um(x):.{layout.places()}f}", "y_um": f"{layout.um(y):.{layout.places()}f}",
                      "orientation": orientation, "use": "used" if name in used else "free"})

    # PINS
    # Every pin of a spare on the ordinary nets and on the rails
    pin_nets = {}
    for nets, rail in ((layout.nets, False), (layout.special, True)):
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance in spares:
                    pin_nets.setdefault((instance, pin), []).append((net, rail))
    pins_of = {}
    for instance, pin in pin_nets:
        pins_of.setdefault(instance, set()).add(pin)

    # CONTENTS AND TIES
    # A cluster that gave cells to a change keeps only its free ones, so its contents are
    # reported and not held to the rule.
    for cluster, members in sorted(clusters.items()):
        label = f"cluster {cluster:03d}"
        groups = [function[1] for name, _, _, function, _ in members if name not in used]
        gates = [group for group in groups if group not in ("flop", "tie")]
        taken = sorted(name for name, *_ in members if name in used)
        if taken:
            print(f"spares: {label}: {len(taken)} used ({', '.join(taken)}), {len(gates)} gates and "
                  f"{groups.count('flop')} scan flops free")
        elif "flop" not in groups:
            misses.append(f"{label} holds no scan flop")
        if not taken and len(gates) < limits.gates:
            misses.append(f"{label} holds {len(gates)} gates, fewer than {limits.gates}")
        if not taken and len(set(gates)) < limits.functions:
            misses.append(f"{label} holds gates of {len(set(gates))} functions, fewer than {limits.functions}")

        own = {name for name, spare in spares.items() if spare[0] == cluster}
        tie_nets = {}
        for name, kind, master, function, _ in members:
            if function[1] != "tie":
                continue
            for pin, (direction, _) in cells[master]["pins"].items():
                if direction == "OUTPUT":
                    for net, rail in pin_nets.get((name, pin), []):
                        if not rail:
                            tie_nets.setdefault(net, []).append(name)
        if not tie_nets:
            misses.append(f"{label} has no tie net")
        for net, drivers in sorted(tie_nets.items()):
            if len(drivers) > 1:
                misses.append(f"{net} of {label} is driven by {len(drivers)} tie cells")
            for instance, pin in layout.nets.get(net, []):
                if instance in drivers:
                    continue
                if instance not in own:
                    misses.append(f"{net} of {label} also holds {instance} {pin}, outside the cluster")
                    continue
                master = layout.components[instance][0]
                direction = cells[master]["pins"].get(pin, ("", ""))[0]
                if direction != "INPUT" or (function_of(master) or ("", "tie"))[1] == "tie":
                    misses.append(f"{net} of {label} also holds {instance} {pin}, which is no spare input")

        for name, kind, master, function, _ in members:
            if function[1] == "tie":
                continue
            if name in used:
                wired = [pin for pin, (direction, use) in cells[master]["pins"].items()
                         if use not in ("POWER", "GROUND") and any(
                             not rail and net not in tie_nets for net, rail in pin_nets.get((name, pin), []))]
                if not wired:
                    misses.append(f"{name} is listed as used, but every pin is on a tie net or open")
                continue
            for pin, (direction, use) in cells[master]["pins"].items():
                if use in ("POWER", "GROUND"):
                    continue
                nets = pin_nets.get((name, pin), [])
                what = "clock " if use == "CLOCK" else ""
                if direction == "OUTPUT":
                    for net, _ in nets:
                        misses.append(f"{name} {pin} drives {net}, where spare outputs stay open")
                    continue
                if not nets:
                    misses.append(f"{name} {what}{pin} is on no net")
                for net, rail in nets:
                    if rail:
                        misses.append(f"{name} {what}{pin} is on the rail {net}")
                    elif net not in tie_nets:
                        misses.append(f"{name} {what}{pin} is on {net}, not on a tie net of its own cluster")
            for pin in sorted(pins_of.get(name, set()) - set(cells[master]["pins"])):
                misses.append(f"{name} has no pin {pin}, which {pin_nets[(name, pin)][0][0]} holds")

    # COVERAGE AND SHARE
    boxes = []
    for members in clusters.values():
        member_boxes = [box for name, *_, box in members if name not in used]
        if not member_boxes:
            continue
        boxes.append((min(box[0] for box in member_boxes), min(box[1] for box in member_boxes),
                      max(box[2] for box in member_boxes), max(box[3] for box in member_boxes)))
    if not boxes:
        return table, misses + [f"{layout.design}: no spare cluster"]
    step = min(width for width, _ in sites.values())
    distance, point = farthest_point(rows, boxes, step)
    if distance > limits.reach:
        misses.append(f"the row point at ({point[0]:.3f}, {point[1]:.3f}) lies {distance:.2f} um from the nearest "
                      f"cluster, over {limits.reach:g} um")

    cell_area = 0.0
    for master, *_ in layout.components.values():
        if cells[master]["class"] == "CORE" and not PHYSICAL.match(master):
            cell_area += cells[master]["width"] * cells[master]["height"]
    share = 100 * spare_area / cell_area if cell_area else 0.0
    if share < limits.share:
        misses.append(f"spares take {share:.2f}% of the standard-cell area, under {limits.share:g}%")

    whole = [members for members in clusters.values() if not any(name in used for name, *_ in members)]
    flops = min(sum(function[1] == "flop" for *_, function, _ in members) for members in whole)
    gates = min(sum(function[1] not in ("flop", "tie") for *_, function, _ in members) for members in whole)
    kinds = min(len({function[1] for *_, function, _ in members} - {"flop", "tie"}) for members in whole)
    print(f"spares: {layout.design}: {len(clusters)} clusters, {len(table)} spares ({len(used)} used), "
          f"{spare_area:.2f} um2 of free spares in {cell_area:.2f} um2 standard-cell area, {share:.2f}%")
    print(f"spares: {layout.design}: farthest row point {distance:.2f} um from a cluster, at "
          f"({point[0]:.3f}, {point[1]:.3f}), over {len(rows)} rows")
    print(f"spares: {layout.design}: fewest in a whole cluster: scan flops {flops}, gates {gates}, "
          f"gate functions {kinds}")

    table.sort(key=lambda row: (row["cluster"], KIND_ORDER.index(SPARE.fullmatch(row["instance"]).group(2)),
                                row["instance"]))
    return table, misses


def write_table(path, design, table):
    path = pathlib.Path(path)
    handle, temporary = tempfile.mkstemp(dir=path.parent, prefix=path.name + ".")
    with os.fdopen(handle, "w", newline="") as file:
        file.write(f"# spare cells of {design}, generated by scripts/spare_table.py from the final DEF\n")
        writer = csv.DictWriter(file, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(table)
    os.chmod(temporary, 0o644)
    # Replaced in one step, so that a reader beside a second run never sees half a table.
    os.replace(temporary, path)


# READ-BACK
def read_table(path):
    lines = [line for line in read_text(path).splitlines() if line and not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not lines or tuple(csv.reader(lines[:1]).__next__()) != COLUMNS:
        raise CannotRun(f"{path} does not have the columns {', '.join(COLUMNS)}")
    return rows


def read_back(def_path, table_path):
    misses = []
    layout = Layout(def_path, connections=False)
    spares = layout.spares()
    places = layout.places()
    label = pathlib.Path(table_path).name
    listed = set()
    for row in read_table(table_path):
        name = row["instance"]
        if name in listed:
            misses.append(f"{label}: {name} is listed twice")
            continue
        listed.add(name)
        if name not in spares:
            misses.append(f"{label}: {name} is not a spare of the DEF")
            continue
        cluster, _, master, x, y, orientation = spares[name]
        if x is None:
            misses.append(f"{label}: {name} is not placed in the DEF")
            continue
        function = function_of(master)
        own = {"master": master, "function": function[0] if function else "", "cluster": str(cluster),
               "x_um": f"{layout.um(x):.{places}f}", "y_um": f"{layout.um(y):.{places}f}",
               "orientation": orientation}
        if row["master"] != own["master"]:
            misses.append(f"{label}: {name} is a {row['master']} in the table, a {master} in the DEF")
        if (row["x_um"], row["y_um"], row["orientation"]) != (own["x_um"], own["y_um"], own["orientation"]):
            misses.append(f"{label}: {name} is at ({row['x_um']}, {row['y_um']}) {row['orientation']} in the table, "
                          f"at ({own['x_um']}, {own['y_um']}) {orientation} in the DEF")
        if row["use"] not in ("free", "used"):
            misses.append(f"{label}: {name} is of the use {row['use']!r}, neither free nor used")
        for key in ("function", "cluster"):
            if row[key] != own[key]:
                misses.append(f"{label}: {name} gives the {key} {row[key]}, the DEF {own[key]}")
    for name in sorted(set(spares) - listed):
        misses.append(f"{label}: {name} of the DEF is not in the table")
    print(f"spares: {label}: {len(listed)} rows against the {len(spares)} spares of {layout.design}'s final DEF")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", help="a level's final DEF")
    parser.add_argument("--lef", nargs="+", help="LEFs of the kit's cells and of the level's macros and blocks")
    parser.add_argument("--out", help="the spare-cell table, as CSV")
    parser.add_argument("--readback", nargs=2, action="append", default=[], metavar=("DEF", "TABLE"),
                        help="a collected table that must give the spares of the DEF")
    parser.add_argument("--reach", type=float, default=15.0, help="farthest row point from a cluster, um")
    parser.add_argument("--share", type=float, default=1.0, help="least spare share of the cell area, %%")
    parser.add_argument("--gates", type=int, default=10, help="least gates a cluster")
    parser.add_argument("--functions", type=int, default=5, help="least gate functions a cluster")
    parser.add_argument("--used", nargs="+", default=[], help="spares that a change wired, as names or patterns")
    args = parser.parse_args()
    if not (args.layout or args.readback) or (args.layout and not args.lef):
        parser.error("give --def with --lef, or --readback")

    def check():
        misses = []
        if args.layout:
            layout = Layout(args.layout)
            cells, sites = read_cells(args.lef)
            table, misses = check_level(layout, cells, sites, args)
            if args.out and not misses:
                write_table(args.out, layout.design, table)
                print(f"spares: wrote {args.out}")
            elif args.out:
                pathlib.Path(args.out).unlink(missing_ok=True)
        for def_path, table_path in args.readback:
            misses += read_back(def_path, table_path)
        return misses

    run("spares", check)


if __name__ == "__main__":
    main()
