"""GDS of a level: the final DEF with the kit's cell layouts, cells kept as instances."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Layer map and reader settings of the platform, with our own LEF list
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
# Cells from LEF stay empty; their layouts come from the kit's GDS below.
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(arguments.def_file, options)
top = layout.top_cell()

# A cell that is still empty takes its layout from the first file that has it; partitions' files
# come first and also bring the cells inside them, which later files then leave as they are.
for gds in arguments.gds:
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(gds, cell_options)

# Every used cell must have a layout, except those allowed to be empty
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        if allowed is None or not allowed.fullmatch(cell.name):
            empty.append(cell.name)
if empty:
    print("gds: cells without a layout: " + ", ".join(sorted(set(empty))[:20]))
    sys.exit(1)

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(arguments.out, save)
print(f"gds: wrote {arguments.out}, top cell {top.name}, {len(top.called_cells())} cells")
