#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import statistics
import sys

from flat_check import read_session
from ir_sum import digest
from project_check import CannotRun

PIN = re.compile(r"^\s*- (\S+) \+ NET")
LAYER = re.compile(r"\+ LAYER (\S+)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
PORT_SKEW = re.compile(r"^([\d.]+) ns \(at most [\d.]+\), .* mean ([\d.]+);")


def clock_pins(path, clocks):
    """Edge, place and layer of each clock port in a DEF."""
    pins = {}
    die = None
    name = layer = None
    with open(path) as file:
        for line in file:
            if line.startswith("DIEAREA"):
                die = [int(value) / 1000 for value in re.findall(r"-?\d+", line)]
            elif line.startswith("END PINS"):
                break
            match = PIN.match(line)
            if match:
                name, layer = match.group(1), None
                continue
            if name in clocks:
                layer = (LAYER.search(line) or [None, layer])[1] if "LAYER" in line else layer
                place = PLACED.search(line)
                if place:
                    pins[name] = (int(place.group(1)) / 1000, int(place.group(2)) / 1000, layer)
    if die is None:
        raise CannotRun(f"{path}: no die area")
    missing = [clock for clock in clocks if clock not in pins or pins[clock][2] is None]
    if missing:
        raise CannotRun(f"{path}: no placed pin for {', '.join(missing)}")
    placed = {}
    for clock, (x, y, layer) in pins.items():
        distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
        placed[clock] = (min(distances, key=distances.get), x, y, layer)
    return placed


def signoff_figures(path, layout):
    """Mean arrival and port register spread of each clock and corner, from a sign-off report
    that must be of the layout given."""
    report = json.loads(pathlib.Path(path).read_text())
    if digest(layout) not in report.get("inputs", {}).values():
        raise CannotRun(f"{path} is not a report of {layout}")
    figures = report.get("figures", {})
    items = {item["name"]: item["text"] for item in report.get("checks", {}).get("clocks", {}).get("items", [])}
    means = {}
    spreads = {}
    for key, value in figures.items():
        match = re.fullmatch(r"clock_arrival_(\w+)_func_(SS|TT|FF)_ns", key)
        if match:
            means[match.groups()] = value * 1000
    for name, text in items.items():
        match = re.fullmatch(r"port_skew/func/(SS|TT|FF)/(\w+)", name)
        if match:
            figure = PORT_SKEW.match(text)
            if not figure:
                raise CannotRun(f"{path}: unread clock item '{name}: {text}'")
            spreads[(match.group(2), match.group(1))] = float(figure.group(1)) * 1000
    if not means or "clock_skew_ns" not in figures:
        raise CannotRun(f"{path}: no clock arrivals")
    return means, spreads, figures["clock_skew_ns"] * 1000, report.get("verdict")


def macro_instances(path, master):
    names = set()
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == master:
                names.add(fields[1].lstrip("\\"))
    if not names:
        raise CannotRun(f"{path} holds no {master}")
    return names


def table(header, rows):
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--macro", required=True, help="SRAM master, whose clock pins are shown apart")
    parser.add_argument("--out", required=True)
    parser.add_argument("sessions", nargs="+", help="flat timing sessions, func_CORNER.txt")
    args = parser.parse_args()

    for path in [args.def_path, args.report, args.netlist]:
        if not os.path.isfile(path):
            raise CannotRun(f"no file {path}")
    means, spreads, signoff_skew, verdict = signoff_figures(args.report, args.def_path)
    macros = macro_instances(args.netlist, args.macro)

    # FLAT SESSIONS
    rows = []
    clocks = []
    for path in args.sessions:
        corner = re.fullmatch(r"func_(SS|TT|FF)", pathlib.Path(path).stem)
        if not corner:
            raise CannotRun(f"{path} is not a functional session of a corner")
        corner = corner.group(1)
        figures, registers, unread = read_session(path)
        for clock, count in unread.items():
            if count:
                raise CannotRun(f"{path}: {count} registers of {clock} have no arrival")
        for clock in sorted({entry[0] for entry in registers}, key=lambda name: name != "core_clk"):
            if clock not in clocks:
                clocks.append(clock)
            times = [entry[3] for entry in registers if entry[0] == clock and entry[4] not in macros]
            srams = [entry[3] for entry in registers if entry[0] == clock and entry[4] in macros]
            if (clock, corner) not in means or (clock, corner) not in spreads:
                raise CannotRun(f"{args.report}: no {clock} figures at {corner}")
            rows.append((f"``{clock}``", corner, f"{len(times):,}", f"{min(times):.1f}",
                         f"{statistics.fmean(times):.1f}", f"{max(times):.1f}", f"{max(times) - min(times):.1f}",
                         f"{min(srams):.1f} to {max(srams):.1f}" if srams else "none",
                         f"{means[(clock, corner)]:.1f}", f"{spreads[(clock, corner)]:.1f}"))
    rows.sort(key=lambda row: (clocks.index(row[0].strip("`")), ["SS", "TT", "FF"].index(row[1])))

    # TABLES
    pins = clock_pins(args.def_path, clocks)
    lines = table(("port", "edge", "x (um)", "y (um)", "layer"),
                  [(f"``{clock}``", pins[clock][0], f"{pins[clock][1]:.3f}", f"{pins[clock][2]:.3f}",
                    pins[clock][3]) for clock in clocks])
    lines.append("")
    lines += table(("clock", "corner", "flops", "min (ps)", "mean (ps)", "max (ps)", "spread (ps)",
                    "SRAMs (ps)", "sign-off mean", "port registers"), rows)
    lines += ["", f"Sign-off verdict {verdict}, clock skew {signoff_skew:.1f} ps."]
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write(text)
    print(text, end="")


if __name__ == "__main__":
    try:
        main()
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        print(f"clock report: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
