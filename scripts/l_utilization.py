"""Holds the top's starting utilization over the free L area to its target."""
import argparse

from project_check import PHYSICAL, CannotRun, Def, lef_sizes, run


def cell_area(layout, sizes):
    """Area of the standard cells, taps and fill aside, and of the blocks, in um2, by master"""
    cells = 0.0
    blocks = {}
    for name, master in layout.components:
        if master not in sizes:
            raise CannotRun(f"{layout.path}: no LEF size for {master} ({name})")
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            blocks.setdefault(master, []).append(width * height)
        elif not PHYSICAL.match(master):
            cells += width * height
    return cells, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the top's floorplan DEF")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DEF",
                        help="a hardened block and its floorplan DEF, counted at its cell area")
    parser.add_argument("--final", help="the top's routed DEF, reported alongside")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=62.0)
    parser.add_argument("--band", type=float, default=2.0)
    args = parser.parse_args()

    def check():
        sizes = lef_sizes(args.lef)
        top = Def(args.layout)
        if not top.placement_blockages:
            raise CannotRun(f"{args.layout} has no hard placement blockage for the notch")
        l_area = top.die_area() - top.blocked_area()
        block_cells = {}
        for entry in args.block:
            name, path = entry.split("=", 1)
            block_cells[name] = cell_area(Def(path), sizes)[0]

        cells, blocks = cell_area(top, sizes)
        macros = sum(sum(areas) for name, areas in blocks.items() if name not in block_cells)
        outlines = sum(sum(areas) for name, areas in blocks.items() if name in block_cells)
        missing = [name for name in block_cells if name not in blocks]
        if missing:
            raise CannotRun(f"the top holds no {', '.join(missing)}")
        lanes = sum(block_cells[name] * len(areas) for name, areas in blocks.items() if name in block_cells)
        used = cells + macros + lanes
        utilization = 100.0 * used / l_area
        print(f"l_utilization: L area {l_area:.1f} um2, top cells {cells:.1f}, macros {macros:.1f}, "
              f"blocks {lanes:.1f} um2 at their cell area")
        print(f"l_utilization: starting utilization {utilization:.1f}%, "
              f"{100.0 * (cells + macros + outlines) / l_area:.1f}% with the blocks at their outline")
        if args.final:
            final_cells, final_blocks = cell_area(Def(args.final), sizes)
            final_outlines = sum(sum(areas) for areas in final_blocks.values())
            print(f"l_utilization: routed {100.0 * (final_cells + final_outlines) / l_area:.1f}% "
                  f"with the blocks at their outline")

        # The outline was rounded up to whole sites and row pairs from the target, so the
        # figure lies a little below it; growth or shrinkage of the netlist moves it out.
        if abs(utilization - args.target) > args.band:
            return [f"starting utilization {utilization:.1f}% is more than {args.band:g} points "
                    f"from the target of {args.target:g}%"]
        return []

    run("l_utilization", check)


if __name__ == "__main__":
    main()
