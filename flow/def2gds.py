"""Streams a routed DEF to GDS with KLayout and merges the cell layouts into it."""
import sys

import klayout.db as db

def_file, gds_file, tech_file, lef_files, cell_gds = sys.argv[1:6]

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

# Only the design and what it instantiates are written.
save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"def2gds: wrote {gds_file} with top cell {top.name}")
