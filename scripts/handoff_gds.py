"""Reads the hand-off GDS: every hardened block is merged from its own GDS and placed where the
layout puts it, and every SRAM macro stays an empty reference, since the kit draws none."""
import argparse
import pathlib

import klayout.db as db

from project_check import CannotRun, Def, run


def read_gds(path):
    if not pathlib.Path(path).is_file():
        raise CannotRun(f"no GDS {path}")
    layout = db.Layout()
    layout.read(str(path))
    return layout


def content(layout, cell):
    """Shapes per layer and instances of the cell itself, and its outline"""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    instances = sorted((layout.cell(inst.cell_index).name, str(inst.trans), inst.size())
                       for inst in cell.each_inst())
    return shapes, instances, cell.bbox()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the top's routed DEF")
    parser.add_argument("--block", action="append", default=[], help="master=GDS of a hardened block")
    parser.add_argument("--reference", action="append", default=[], help="a macro that the GDS must leave empty")
    parser.add_argument("gds")
    args = parser.parse_args()

    def check():
        misses = []
        layout_def = Def(args.layout)
        design = layout_def.design
        placements = {}
        for name, (master, x, y, orientation) in layout_def.placements().items():
            placements.setdefault(master, []).append((name, x, y, orientation))
        layout = read_gds(args.gds)
        tops = layout.top_cells()
        if [cell.name for cell in tops] != [design]:
            raise CannotRun(f"{args.gds} has the top cells {[cell.name for cell in tops]}, not {design}")
        top = tops[0]

        # BLOCKS
        for block in args.block:
            name, path = block.split("=", 1)
            cell = layout.cell(name)
            if cell is None:
                misses.append(f"no cell {name}")
                continue
            own = read_gds(path)
            own_tops = own.top_cells()
            if len(own_tops) != 1:
                raise CannotRun(f"{path} has {len(own_tops)} top cells")
            merged = content(layout, cell)
            expected = content(own, own_tops[0])
            if merged[0] != expected[0]:
                misses.append(f"{name}: {sum(merged[0].values())} shapes on {len(merged[0])} layers, "
                              f"its GDS has {sum(expected[0].values())} on {len(expected[0])}")
            if merged[1] != expected[1]:
                misses.append(f"{name}: {len(merged[1])} instances, its GDS has {len(expected[1])} or others")
            if merged[2] != expected[2]:
                misses.append(f"{name}: outline {merged[2]}, its GDS has {expected[2]}")
            found = sorted((inst.bbox().left, inst.bbox().bottom) for inst in top.each_inst()
                           if inst.cell_index == cell.cell_index())
            wanted = sorted((round(x / layout.dbu), round(y / layout.dbu))
                            for _, x, y, _ in placements.get(name, []))
            if not wanted:
                misses.append(f"the layout places no {name}")
            if found != wanted:
                misses.append(f"{name} placed at {found} in the GDS, at {wanted} in the layout")
            print(f"gds: {name} merged from {path} ({sum(merged[0].values())} shapes, {len(merged[1])} "
                  f"instances), {len(found)} copies at their layout points")

        # EMPTY REFERENCES
        for name in args.reference:
            cell = layout.cell(name)
            wanted = len(placements.get(name, []))
            if cell is None:
                if wanted:
                    misses.append(f"no cell {name} for the {wanted} instances of the layout")
                continue
            drawn = sum(cell.shapes(index).size() for index in layout.layer_indexes())
            if drawn or cell.child_cells():
                misses.append(f"{name} draws {drawn} shapes and {cell.child_cells()} child cells, "
                              f"where the kit draws none")
            placed = sum(parent.inst().size() for parent in cell.each_parent_inst())
            if placed != wanted:
                misses.append(f"{name} is placed {placed} times, the layout holds {wanted}")
            print(f"gds: {name} is an empty reference, placed {placed} times")
        return misses

    run("gds", check)


if __name__ == "__main__":
    main()
