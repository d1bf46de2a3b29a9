"""Verdicts of the project's own checks, and readers of the layout files that they share."""
import gzip
import os
import pathlib
import re
import sys

# Fault runs point this at an empty file, so that a listed miss cannot pass a damaged input.
PENDING = pathlib.Path(os.environ.get("PROJECT_PENDING", "signoff/pending"))
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CannotRun(Exception):
    pass


def pending_row(key):
    if not PENDING.exists():
        return None
    for line in PENDING.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            return line.strip()
    return None


def verdict(key, misses):
    """Prints the verdict and returns the exit code. A miss that signoff/pending lists under the
    key passes as open; a pending row under which nothing misses fails, so that it is removed."""
    row = pending_row(key)
    for miss in misses:
        print(f"{key}: {miss}")
    if misses and row:
        print(f"{key}: OPEN, listed in signoff/pending")
        return 0
    if row:
        print(f"{key}: FAIL, nothing misses under the pending row '{row}'")
        return 1
    if misses:
        print(f"{key}: FAIL")
        return 1
    print(f"{key}: PASS")
    return 0


def run(key, check):
    """Runs check(), which returns the misses. A check that cannot run fails, pending or not."""
    try:
        misses = check()
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        print(f"{key}: FAIL, the check cannot run: {error}")
        sys.exit(1)
    sys.exit(verdict(key, misses))


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CannotRun(f"no file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as file:
        return file.read()


# DOCUMENTS
def section(text, title):
    match = re.search(r"^" + re.escape(title) + r"\n-+\n(.*?)(?=^[^\n]+\n-+\n|\Z)", text, re.S | re.M)
    if not match:
        raise CannotRun(f"no section {title}")
    return match.group(1)


def simple_table(text):
    """Rows of the first reStructuredText simple table, each a list of column texts"""
    lines = text.splitlines()
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.strip())]
    if len(borders) < 3:
        raise CannotRun("no table")
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[borders[0]])]
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        cells = [line[start:columns[index + 1][0]] if index + 1 < len(columns) else line[start:]
                 for index, (start, _) in enumerate(columns)]
        cells = [cell.strip() for cell in cells]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [" ".join(filter(None, (old, new))) for old, new in zip(rows[-1], cells)]
    return rows


# LEF
def lef_sizes(paths):
    """{macro: (width, height, class)} in um"""
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"\bCLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else "")
    if not sizes:
        raise CannotRun(f"no macro sizes in {' '.join(map(str, paths))}")
    return sizes


# DEF
class Def:
    def __init__(self, path):
        text = read_text(path)
        self.path = path
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not (units and die and components):
            raise CannotRun(f"{path} has no units, die area or components")
        self.micron = int(units.group(1))
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        self.design = design.group(1) if design else None
        x0, y0, x1, y1 = (int(value) / self.micron for value in die.groups())
        self.die = (x0, y0, x1, y1)
        self.components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(2), re.M)
        if len(self.components) != int(components.group(1)):
            raise CannotRun(f"{path} lists {components.group(1)} components, {len(self.components)} read")
        self.placement_blockages = []
        blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
        if blockages:
            for match in re.finditer(r"-\s+PLACEMENT\s*([^;]*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                                     r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", blockages.group(1)):
                if "SOFT" in match.group(1) or "PARTIAL" in match.group(1):
                    continue
                self.placement_blockages.append(tuple(int(v) / self.micron for v in match.groups()[1:]))

    def placements(self):
        """{instance: (master, x, y, orientation)} in um, for every placed component"""
        text = read_text(self.path)
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        places = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                 r"\s+(\w+)", section.group(1), re.M):
            name, master, x, y, orientation = match.groups()
            places[name] = (master, int(x) / self.micron, int(y) / self.micron, orientation)
        return places

    def die_area(self):
        x0, y0, x1, y1 = self.die
        return (x1 - x0) * (y1 - y0)

    def blocked_area(self):
        return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in self.placement_blockages)


# VERILOG NETLISTS
def netlist_modules(paths):
    """{module: {cell: count}} of the structural netlists"""
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
            cells = {}
            body = match.group(2)
            for statement in re.finditer(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(",
                                         body, re.M):
                cell = statement.group(1)
                if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                    continue
                cells[cell] = cells.get(cell, 0) + 1
            modules[match.group(1)] = cells
    if not modules:
        raise CannotRun(f"no module in {' '.join(map(str, paths))}")
    return modules


def flat_cells(modules, top):
    """{cell: count} over the hierarchy below top"""
    if top not in modules:
        raise CannotRun(f"no module {top} in the netlists")
    totals = {}
    for cell, count in modules[top].items():
        inner = flat_cells(modules, cell) if cell in modules else {cell: 1}
        for name, number in inner.items():
            totals[name] = totals.get(name, 0) + count * number
    return totals
