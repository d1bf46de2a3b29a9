#!/usr/bin/env python3
"""Prints a design file whose RTL, bench and model are the patched copies in a source folder, with the
bench runs that the change adds. With --frozen-rtl the RTL stays the frozen one, for the bench's fault
run. With --period-ps the design is a speed grade's: core_clk takes that period, axi_clk twice it, and
every bench run is given the period (+period_ns), so that the power check runs the workload at the
constraints' period."""
import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("sources")
parser.add_argument("runs", nargs="*")
parser.add_argument("--frozen-rtl", action="store_true")
parser.add_argument("--period-ps", type=int)
args = parser.parse_args()

design = json.loads(pathlib.Path(args.design).read_text())
sources = args.sources.rstrip("/")
patched = pathlib.Path(sources)


def moved(name):
    copy = patched / name
    if not copy.is_file():
        sys.exit(f"eco_design: {copy} does not exist")
    return f"{sources}/{name}"


if not args.frozen_rtl:
    design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
if design.get("model") is not None:
    design["model"] = moved(design["model"])
design["bench"]["plusargs"] += args.runs
if args.period_ps is not None:
    if args.period_ps <= 0:
        sys.exit(f"eco_design: {args.period_ps} is not a period")
    periods = {"core_clk": args.period_ps / 1000, "axi_clk": 2 * args.period_ps / 1000}
    for clock in design["clocks"]:
        if clock["port"] not in periods:
            sys.exit(f"eco_design: no grade period for the clock {clock['port']}")
        clock["period_ns"] = clock["target_ns"] = round(periods[clock["port"]], 6)
    runs = design["bench"]["plusargs"]
    if any("+period_ns=" in run for run in runs):
        sys.exit("eco_design: a bench run already sets +period_ns")
    design["bench"]["plusargs"] = [f"{run} +period_ns={args.period_ps / 1000:g}" for run in runs]
print(json.dumps(design, indent=2))
