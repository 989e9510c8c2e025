# Stream the routed DEF to GDS with the kit's cell and SRAM layouts
import sys

import klayout.db as db

lef_files = lefs.split(",")
layout_files = layouts.split(",")

# Wires, vias and pins from the DEF
# The LEF files are named with full paths, so the vias come out the same
# whichever folder the DEF lies in.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.map_file = layer_map
lefdef.dbu = 0.001
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
options.create_other_layers = False

layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()
masters = {layout.cell(index).name for index in top.each_child_cell()}
vias = {name for name in masters if name.startswith("VIA_")}

# Cell layouts
# Each abstract from the LEF is overwritten by the kit's layout of the same
# name. The two SRAMs share leaf cells, which are overwritten rather than
# merged, so that no shape comes in twice.
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
found = set()
for file in layout_files:
    library = db.Layout()
    library.read(file)
    found |= {cell.name for cell in library.each_cell()} & masters
    layout.read(file, cell_options)

missing = sorted(masters - vias - found)
if missing:
    print("gds: no layout for " + ", ".join(missing))
    sys.exit(1)

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"gds: {out}, {len(masters - vias)} cells from {len(layout_files)} layouts")
