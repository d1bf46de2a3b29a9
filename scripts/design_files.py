"""Prints the RTL files that a design file names, one line each."""
import json
import pathlib
import sys

design = json.loads(pathlib.Path(sys.argv[1]).read_text())
for name in design["files"]:
    print(name)
