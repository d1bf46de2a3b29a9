"""Tables of the worst setup and hold paths of each level from the timer's JSON path reports."""
import argparse
import json
import sys

SRAM = "fakeram_256x64"
BLOCK = "bfa_lane"
PICO = 1e12


def fail(message):
    sys.exit(f"worst_paths: {message}")


def load(file, delay):
    try:
        checks = json.load(open(file))["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read {file}: {error}")
    paths = []
    for check in checks:
        try:
            points = [(point["pin"], point["instance"], point["cell"], float(point["arrival"]), point.get("net", ""))
                      for point in check["source_path"]]
            clock_points = [(point["pin"], point["instance"], point["cell"], float(point["arrival"]),
                             point.get("net", "")) for point in check.get("source_clock_path", [])]
            path = {
                "type": check["path_type"],
                "start": check["startpoint"],
                "end": check["endpoint"],
                "slack": float(check["slack"]) * PICO,
                "launch": check.get("source_clock") or "-",
                "capture": check.get("target_clock") or "-",
                "points": points,
                "clock_points": clock_points,
            }
        except (KeyError, TypeError, ValueError) as error:
            fail(f"unparsed path in {file}: {error}")
        if not points:
            fail(f"a path with no points in {file}")
        if path["type"] != delay:
            fail(f"{file} holds a {path['type']} path where {delay} paths were asked for")
        paths.append(path)
    if not paths:
        fail(f"no path in {file}")
    return sorted(paths, key=lambda path: path["slack"])


# Where a point lies: a lane's timing view, a pin inside a lane copy of the flat netlist, or the
# level itself.
def domain(point):
    pin, instance, cell, arrival, net = point
    if cell == BLOCK and instance:
        return instance
    if "/" in instance:
        return instance.split("/")[0]
    return "top"


def places(path):
    points = path["points"]
    tags = []
    if not points[0][1]:
        tags.append("in")
    if not points[-1][1]:
        tags.append("out")
    if points[0][2] == SRAM:
        tags.append("sram>")
    if points[-1][2] == SRAM:
        tags.append(">sram")
    domains = [domain(point) for point in points]
    if len(set(domains)) > 1:
        tags.append(f"{domains[0]}>{domains[-1]}")
    return ",".join(tags) or "-"


# The largest single step: a cell arc between two pins of one instance, else a wire.
def largest(path):
    points = path["points"]
    clock_points = path["clock_points"]
    if clock_points and points[0][1] and clock_points[-1][1] == points[0][1]:
        points = [clock_points[-1]] + points
    best = None
    for before, after in zip(points, points[1:]):
        delay = (after[3] - before[3]) * PICO
        if after[1] and after[1] == before[1]:
            what = f"cell {after[1]} ({after[2]})"
        else:
            what = f"wire {after[4] or after[0]}"
        if best is None or delay > best[0]:
            best = (delay, what)
    if best is None:
        return "-"
    return f"{best[0]:.1f} {best[1]}"


def table(title, paths, count):
    header = ("slack_ps", "launch", "capture", "start", "end", "at", "largest_ps")
    rows = [(f"{path['slack']:.1f}", path["launch"], path["capture"], path["start"], path["end"],
             places(path), largest(path)) for path in paths[:count]]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header) - 1)]
    lines = [f"== {title}"]
    for row in [header] + rows:
        cells = [text.rjust(widths[0]) if column == 0 else text.ljust(widths[column])
                 for column, text in enumerate(row[:-1])]
        lines.append("  ".join(cells + [row[-1]]))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--out", required=True)
    parser.add_argument("--section", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "CHECK", "CORNER", "JSON"),
                        help="CHECK is setup or hold")
    arguments = parser.parse_args()

    tables = []
    for level, check, corner, file in arguments.section:
        if check not in ("setup", "hold"):
            fail(f"unknown check {check}")
        paths = load(file, "max" if check == "setup" else "min")
        tables.append(table(f"{level} {check}, func {corner}, {min(len(paths), arguments.count)} worst of "
                            f"{len(paths)} reported", paths, arguments.count))
    text = "\n\n".join(tables) + "\n"
    open(arguments.out, "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
