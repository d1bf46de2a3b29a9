"""Streams a routed DEF to GDS with KLayout and merges the cell layouts into it."""
import re
import sys

import klayout.db as db

def_file, gds_file, tech_file, lef_files, cell_gds = sys.argv[1:6]
BLOCK_NAMES = set(sys.argv[6].split()) if len(sys.argv) > 6 else set()

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_gds.split():
    layout.read(path, merge)

missing = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index() and cell.parent_cells() > 0:
        if not cell.name.startswith("fakeram"):
            missing.append(cell.name)
if missing:
    sys.exit(f"def2gds: no layout for {', '.join(sorted(missing))}")

# BLOCK PLACEMENT
# The DEF reader flips a hardened block about its own origin rather than about its outline
# (a lane placed FN lands one block width to the west), so every block with a layout is
# placed again such that its outline starts at the DEF point, as for any cell.
def read_def_blocks(path, masters):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"def2gds: no COMPONENTS in {path}")
    blocks = []
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-" or fields[2] not in masters:
            continue
        place = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not place:
            sys.exit(f"def2gds: no placement for {fields[1]}")
        blocks.append((fields[1], fields[2], int(place.group(1)) / units, int(place.group(2)) / units,
                       place.group(3)))
    return blocks


ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "FN": db.Trans.M90, "FS": db.Trans.M0}
block_masters = {cell.name for cell in layout.each_cell()
                 if cell.name in BLOCK_NAMES and not cell.bbox().empty()}
placed = 0
for master in block_masters:
    cell = layout.cell(master)
    for instance in list(top.each_inst()):
        if instance.cell_index == cell.cell_index():
            instance.delete()
for name, master, x, y, orientation in read_def_blocks(def_file, block_masters):
    if orientation not in ORIENTATIONS:
        sys.exit(f"def2gds: {name} has the orientation {orientation}, which this script does not place")
    cell = layout.cell(master)
    turn = db.Trans(ORIENTATIONS[orientation], 0, 0)
    outline = cell.bbox().transformed(turn)
    shift = db.Vector(round(x / layout.dbu) - outline.left, round(y / layout.dbu) - outline.bottom)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(shift) * turn))
    placed += 1
print(f"def2gds: {placed} block instances placed from the DEF")

# Only the design and what it instantiates are written, without time stamps, so that a
# rebuild gives the same file and sign-off's record of a judged GDS still holds.
save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"def2gds: wrote {gds_file} with top cell {top.name}")
