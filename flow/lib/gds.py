"""GDS of a level: the final DEF, with every cell's layout taken from the partitions' and the kit's GDS."""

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

technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# Cells read from LEF carry only their abstracts: empty them, so the GDS below fills them.
# Vias that the DEF reader made as cells keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# A later file's cell of the same name replaces the earlier one, so a partition's GDS fills its
# cleared abstract, and the kit's cells, which the partitions also carry, are not doubled.
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in arguments.gds:
    layout.read(gds, gds_options)

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)

allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and cell.cell_index() != result_top.cell_index()
         and not (allowed and allowed.fullmatch(cell.name))]
if empty:
    print("gds: cells without a layout: " + ", ".join(sorted(set(empty))[:20]))
    sys.exit(1)
orphans = [cell.name for cell in result.each_cell()
           if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0]
if orphans:
    print("gds: cells that nothing places: " + ", ".join(orphans[:20]))
    sys.exit(1)

# No write time in the library and structure headers, so that the same layout gives the same bytes
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(arguments.out, save_options)
print(f"gds: wrote {arguments.out}, top cell {result_top.name}, {result.cells()} cells")
