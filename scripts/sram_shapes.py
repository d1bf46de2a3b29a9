"""Finds every SRAM shape instanced in the netlists, layouts and GDS files, and fails on a
barred shape or one that the design does not list."""
import argparse
import fnmatch
import pathlib

from project_check import CannotRun, Def, netlist_modules, run


def gds_cells(path):
    import klayout.db

    if not pathlib.Path(path).is_file():
        raise CannotRun(f"no GDS {path}")
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells")
    counts = {}
    for cell in layout.each_cell():
        placed = sum(1 for instance in cell.each_parent_inst())
        if placed:
            counts[cell.name] = placed
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--family", default="fakeram_*", help="names of the kit's SRAM shapes")
    parser.add_argument("--allowed", action="append", required=True, help="a shape that the design lists")
    parser.add_argument("--barred", action="append", required=True)
    parser.add_argument("files", nargs="+", help="netlists (.v), layouts (.def) and GDS files")
    args = parser.parse_args()

    def check():
        misses = []
        for path in args.files:
            if path.endswith(".v"):
                counts = {}
                for cells in netlist_modules([path]).values():
                    for cell, number in cells.items():
                        counts[cell] = counts.get(cell, 0) + number
                # The netlist names a shape only in its instances; a module of that name would
                # be a model that replaces the macro.
                for module in netlist_modules([path]):
                    if fnmatch.fnmatchcase(module, args.family):
                        misses.append(f"{path} defines a module {module}")
            elif path.endswith(".def"):
                counts = {}
                for name, master in Def(path).components:
                    counts[master] = counts.get(master, 0) + 1
            elif path.endswith(".gds"):
                counts = gds_cells(path)
            else:
                raise CannotRun(f"{path} is no netlist, DEF or GDS")
            shapes = {name: number for name, number in counts.items() if fnmatch.fnmatchcase(name, args.family)}
            print(f"sram_shapes: {path}: " + (", ".join(f"{number} {name}" for name, number in sorted(shapes.items()))
                                              or "no SRAM"))
            for name, number in shapes.items():
                if name in args.barred:
                    misses.append(f"{path} holds {number} {name}, a barred shape")
                elif name not in args.allowed:
                    misses.append(f"{path} holds {number} {name}, which the design does not list")
            if not path.endswith(".gds"):
                with open(path, errors="replace") as file:
                    lines = sum(1 for line in file if any(name in line for name in args.barred))
                if lines:
                    misses.append(f"{path} names a barred shape on {lines} lines")
        return misses

    run("sram_shapes", check)


if __name__ == "__main__":
    main()
