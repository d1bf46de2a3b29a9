#!/usr/bin/env python3
"""Prints a design file whose RTL, bench and model are the patched copies in a source folder, with the
bench runs that the change adds. With --frozen-rtl the RTL stays the frozen one, for the bench's fault
run."""
import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("sources")
parser.add_argument("runs", nargs="*")
parser.add_argument("--frozen-rtl", action="store_true")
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
design["model"] = moved(design["model"])
design["bench"]["plusargs"] += args.runs
print(json.dumps(design, indent=2))
