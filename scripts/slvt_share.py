"""Holds the share of SLVT cell instances over all levels' final netlists to its cap."""
import argparse
import fnmatch
import re

from project_check import PHYSICAL, CannotRun, flat_cells, netlist_modules, run

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cap", type=float, default=28.0, help="percent of the instances")
    parser.add_argument("--macro", action="append", default=[], help="pattern of macros without a netlist")
    parser.add_argument("netlists", nargs="+", help="the top's final netlist, then each block's")
    args = parser.parse_args()

    def check():
        modules = netlist_modules(args.netlists)
        cells = flat_cells(modules, args.top)
        blocks = [name for name in modules if name != args.top and name in modules[args.top]]
        if len(modules) != len(args.netlists):
            raise CannotRun(f"{len(args.netlists)} netlists hold {len(modules)} modules")

        # Taps, fill and decap have no logic, so they count on neither side. Macros have no
        # flavour and count as instances.
        counts = {"SL": 0, "L": 0, "R": 0, "macro": 0}
        for cell, number in cells.items():
            if PHYSICAL.match(cell):
                continue
            flavour = FLAVOUR.search(cell)
            if not flavour and not any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.macro):
                raise CannotRun(f"{cell} is neither a cell nor a macro, and no netlist defines it")
            counts[flavour.group(1) if flavour else "macro"] += number
        total = sum(counts.values())
        if total == 0:
            raise CannotRun("the netlists hold no instance")
        share = 100.0 * counts["SL"] / total
        print(f"slvt_share: {total} instances over {args.top} and {', '.join(blocks) or 'no block'}: "
              f"{counts['SL']} SLVT, {counts['L']} LVT, {counts['R']} RVT, {counts['macro']} macros")
        for name in [args.top] + blocks:
            own = {cell: number for cell, number in modules[name].items()
                   if cell not in modules and not PHYSICAL.match(cell)}
            slvt = sum(number for cell, number in own.items() if cell.endswith("_ASAP7_75t_SL"))
            print(f"slvt_share: {name} alone {100.0 * slvt / max(sum(own.values()), 1):.1f}% "
                  f"of {sum(own.values())} instances")
        print(f"slvt_share: SLVT {share:.1f}% of the instances, cap {args.cap:g}%")
        if share > args.cap:
            return [f"SLVT {share:.1f}% is over the cap of {args.cap:g}%"]
        return []

    run("slvt_share", check)


if __name__ == "__main__":
    main()
