#!/usr/bin/env python3
"""Prints a design file whose RTL, bench and model are the patched copies in a source folder, with the
bench runs that the change adds."""
import json
import pathlib
import sys

design = json.loads(pathlib.Path(sys.argv[1]).read_text())
sources = sys.argv[2].rstrip("/")
runs = sys.argv[3:]
patched = pathlib.Path(sources)


def moved(name):
    copy = patched / name
    if not copy.is_file():
        sys.exit(f"eco_design: {copy} does not exist")
    return f"{sources}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["bench"]["plusargs"] += runs
print(json.dumps(design, indent=2))
