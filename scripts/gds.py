# GDS merge of the routed layout
#
# Run in KLayout: klayout -zz -r scripts/gds.py -rd tech=LYT -rd def=DEF -rd lefs="..."
#   -rd cells="..." -rd out=GDS

import sys
import pya

tech_path = tech
def_path = globals()["def"]
lef_paths = lefs.split()
cell_paths = cells.split()
out_path = out

# Take the layer map and reader settings from the kit's technology file, with the LEF
# files given here, since the file's own paths count from the folder of the DEF
technology = pya.Technology()
technology.load(tech_path)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_paths
lefdef.read_lef_with_def = False

# Use the kit's cell layouts in place of the LEF abstracts. A macro without a layout
# becomes an empty cell of its own name, so that no abstract obstruction reads as metal.
macro_layouts = []
for path in cell_paths:
    layout = pya.Layout()
    layout.read(path)
    macro_layouts.append(layout)
    print(f"Read cell layouts from {path}: {layout.cells()} cells")
lefdef.macro_layouts = macro_layouts
lefdef.macro_resolution_mode = 2

# Read the routed design
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"Read {def_path}: top cell {top.name}")

# Name the cells that have no layout
known = set()
for macro_layout in macro_layouts:
    known.update(cell.name for cell in macro_layout.each_cell())
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty() and layout.cell(index).name not in known})
for name in empty:
    print(f"Cell {name} has no layout in the kit and stays empty")

# Write it with no dates in the records, so that the same DEF always gives the same bytes
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(out_path, save_options)
print(f"Wrote {out_path}")
