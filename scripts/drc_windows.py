"""Union of the DRC deck's window draws over the die, and what the never-drawn windows hold."""
import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 1.0
HALO_UM = 1.2
UNDRAWN_LAYERS = {235, 31}


def fail(text):
    sys.exit(f"drc_windows: {text}")


def window_of(path, columns, rows, width, height):
    # A window's clip holds every shape that touches the window and a small halo round it, so
    # the spread of its small shapes gives the window.
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.bbox()
            if box.width() * layout.dbu < SMALL_UM and box.height() * layout.dbu < SMALL_UM:
                xs.append(box.center().x * layout.dbu)
                ys.append(box.center().y * layout.dbu)
    if len(xs) < 20:
        fail(f"{path} holds {len(xs)} small shapes, too few to place its window")
    step_x, step_y = width / columns, height / rows
    counts = {}
    for x, y in zip(xs, ys):
        for column in range(int((x - HALO_UM) / step_x), int((x + HALO_UM) / step_x) + 1):
            for row in range(int((y - HALO_UM) / step_y), int((y + HALO_UM) / step_y) + 1):
                if 0 <= column < columns and 0 <= row < rows:
                    counts[column, row] = counts.get((column, row), 0) + 1
    # A clip with few shapes, such as one at the notch, can fit two windows equally; the caller
    # settles it.
    best = max(counts.values())
    if best < 0.9 * len(xs):
        return []
    fits = sorted(key for key, count in counts.items() if count == best)
    if len(fits) == 1:
        return fits
    # When all the small shapes lie in the halos of two windows, the clip is that of the window
    # whose inside holds none of them: the other window's clip would also hold shapes from the
    # rest of its inside. Pins on a notch edge give such clips.
    inside = {}
    for column, row in fits:
        inside[column, row] = sum(1 for x, y in zip(xs, ys)
                                  if column * step_x <= x < (column + 1) * step_x
                                  and row * step_y <= y < (row + 1) * step_y)
    empty = [key for key in fits if inside[key] == 0]
    return empty if len(empty) == 1 else fits


def draw(folder, columns, rows, width, height):
    report = folder / "report.json"
    if not report.exists():
        fail(f"{report} does not exist")
    check = json.loads(report.read_text())["checks"].get("drc")
    if not check:
        fail(f"{report} has no drc check")
    figures = check.get("figures", {})
    if "drc_violations" not in figures:
        fail(f"{report} has no drc_violations figure")
    gds_files = sorted((folder / "drc").glob("window*.gds"))
    if not gds_files:
        fail(f"{folder}/drc holds no windows")
    # A draw holds each window once, so a clip that fits two windows takes the one that no other
    # clip holds. A clip that can't be placed so, such as one holding a single cell between two
    # macros, or one whose shapes no window and its halo gather, is left out of the union, which
    # is then a lower bound.
    candidates = {path: window_of(path, columns, rows, width, height) for path in gds_files}
    windows = set()
    unplaced = []
    for path, fits in candidates.items():
        if len(fits) == 1:
            if fits[0] in windows:
                unplaced.append(path.name)
            windows.add(fits[0])
    for path, fits in candidates.items():
        if not fits:
            unplaced.append(path.name)
        elif len(fits) > 1:
            free = [window for window in fits if window not in windows]
            if len(free) != 1:
                unplaced.append(path.name)
                continue
            windows.add(free[0])
    if len(windows) + len(unplaced) != len(gds_files):
        fail(f"{folder}: {len(gds_files)} clips, {len(windows)} windows and {len(unplaced)} unplaced")
    failed = [item["name"] for item in check.get("items", []) if item.get("status") != "pass"]
    return {
        "status": check["status"],
        "violations": int(figures["drc_violations"]["value"]),
        "failed_items": failed,
        "windows": windows,
        "unplaced": unplaced,
    }


def def_wiring(path):
    """{net: routing text} of a DEF's NETS section, and its distance unit"""
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if not units or start < 0 or end < 0:
        fail(f"{path} has no NETS section or no units")
    nets = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        name, _, body = entry.partition(" ")
        routing = body.partition("+ ROUTED")[2]
        nets[name] = routing
    return nets, int(units.group(1))


def changed_windows(start, final, columns, rows, width, height):
    """Windows that the changed or new wires of final (against start) cross, by net"""
    before, _ = def_wiring(start)
    after, unit = def_wiring(final)
    step_x, step_y = width / columns, height / rows
    windows = {}
    for net, routing in after.items():
        if before.get(net) == routing:
            continue
        # Only the wires and vias that the start lacks, so a branch added to a net leaves the
        # net's old wires out.
        old = {" ".join(segment.split()) for segment in re.split(r"\bNEW\b", before.get(net, ""))}
        for segment in re.split(r"\bNEW\b", routing):
            if " ".join(segment.split()) in old:
                continue
            # A star repeats the coordinate of the point before it.
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment):
                if "*" in (x, y) and not points:
                    fail(f"{final}: net {net} starts a wire at a repeated coordinate")
                x = points[-1][0] if x == "*" else float(x) / unit
                y = points[-1][1] if y == "*" else float(y) / unit
                points.append((x, y))
            if not points:
                continue
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            for column in range(int(min(xs) / step_x), int(max(xs) / step_x) + 1):
                for row in range(int(min(ys) / step_y), int(max(ys) / step_y) + 1):
                    windows.setdefault((column, row), set()).add(net)
    return windows


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def contents(layout, top, box, macros, sizes):
    # Cells and macros that the window touches, and whether it holds a drawn shape. The outline
    # and the placement blockages that the stream writes are no mask layers. The SRAMs are empty
    # cells in the GDS, so their outlines come from their LEF.
    held = {}
    for instance in top.each_overlapping_inst(box):
        name = instance.cell.name
        if name.startswith("VIA") or name in sizes:
            continue
        kind = "standard cells" if "ASAP7" in name else name
        held[kind] = held.get(kind, 0) + 1
    for name, outline in macros:
        if outline.overlaps(box):
            held[name] = held.get(name, 0) + 1
    shapes = 0
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer in UNDRAWN_LAYERS:
            continue
        if not top.begin_shapes_rec_touching(layer, box).at_end():
            shapes += 1
    return held, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro drawn empty")
    parser.add_argument("--changed", nargs=2, metavar=("START_DEF", "FINAL_DEF"),
                        help="list which windows crossed by wires changed since START_DEF were drawn")
    parser.add_argument("draws", nargs="+", help="sign-off output folders, one for each draw")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.dbbox()
    width, height = die.width(), die.height()
    sizes = macro_sizes(args.macro_lef)
    macros = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name in sizes:
            outline = db.DBox(0, 0, *sizes[name]).to_itype(layout.dbu).transformed(instance.cplx_trans)
            macros.append((name, outline))
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)

    draws = {}
    for folder in args.draws:
        draws[folder] = draw(Path(folder), columns, rows, width, height)
    union = set().union(*(result["windows"] for result in draws.values()))

    lines = [f"die {width:.3f} x {height:.3f} um, {columns} x {rows} = {columns * rows} windows", ""]
    lines.append(f"{'draw':40} {'windows':>7} {'new':>5} {'union':>5} {'unplaced':>8} {'judged':>6}  status")
    seen = set()
    for folder, result in draws.items():
        new = result["windows"] - seen
        seen |= result["windows"]
        lines.append(f"{folder:40} {len(result['windows']):7d} {len(new):5d} {len(seen):5d} "
                     f"{len(result['unplaced']):8d} "
                     f"{result['violations']:6d}  {result['status']}"
                     + (f" ({', '.join(result['failed_items'])})" if result["failed_items"] else ""))
    lines.append("")

    never = []
    empty = 0
    for column in range(columns):
        for row in range(rows):
            if (column, row) in union:
                continue
            box = db.DBox(column * width / columns, row * height / rows,
                          (column + 1) * width / columns, (row + 1) * height / rows).to_itype(layout.dbu)
            held, shapes = contents(layout, top, box, macros, sizes)
            if not shapes:
                empty += 1
                continue
            never.append(((column, row), held))
    unplaced = sum(len(result["unplaced"]) for result in draws.values())
    lines.append(f"windows drawn at least once: {len(union)} of {columns * rows}, "
                 f"not counting {unplaced} clips whose window could not be told")
    for folder, result in draws.items():
        if result["unplaced"]:
            lines.append(f"  unplaced in {folder}: {', '.join(result['unplaced'])}")
    lines.append(f"never drawn and empty: {empty}")
    lines.append(f"never drawn and holding shapes: {len(never)}")
    kinds = {}
    for _, held in never:
        for kind in held:
            kinds[kind] = kinds.get(kind, 0) + 1
    for kind, count in sorted(kinds.items(), key=lambda pair: -pair[1]):
        lines.append(f"  {count:4d} of them touch {kind}")
    only_grid = sum(1 for _, held in never if not held)
    lines.append(f"  {only_grid:4d} of them hold wires and grid only")
    lines.append("")
    lines.append("never-drawn windows holding shapes (column, row: x0 y0 um):")
    for (column, row), held in never:
        lines.append(f"  {column:2d},{row:2d}: {column * width / columns:7.2f} {row * height / rows:7.2f}  "
                     + ", ".join(f"{kind} {count}" for kind, count in sorted(held.items())))
    if args.changed:
        crossed = changed_windows(*args.changed, columns, rows, width, height)
        if not crossed:
            fail(f"no wire of {args.changed[1]} differs from {args.changed[0]}")
        nets = set().union(*crossed.values())
        lines.append("")
        lines.append(f"windows crossed by the wires of {len(nets)} nets changed since {args.changed[0]}: "
                     f"{len(crossed)}, of which {len(set(crossed) & union)} drawn")
        for window in sorted(crossed):
            drawn_by = [folder for folder, result in draws.items() if window in result["windows"]]
            lines.append(f"  {window[0]:2d},{window[1]:2d}: {len(crossed[window]):3d} nets, "
                         + (f"drawn by {', '.join(drawn_by)}" if drawn_by else "never drawn"))
    judged = sum(result["violations"] for result in draws.values())
    lines.append("")
    lines.append(f"judged markers over all draws: {judged}")
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text)
    if judged or any(result["status"] != "pass" for result in draws.values()):
        sys.exit(1)


if __name__ == "__main__":
    main()
