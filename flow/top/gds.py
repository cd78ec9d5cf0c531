# Top level GDS merge

import re
import sys

import pya

# Read the routed DEF with the kit's LEF and the slice's abstract
# The LEF files are named by absolute path: a technology file's own paths count from the DEF's
# folder, and a DEF read from elsewhere then loses its vias with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"gds: read {def_file}, {layout.cells()} cells")

# Empty every cell but the top and the vias, and take the cells' layouts from their GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in gds_files.split():
    print(f"gds: merge {name}")
    layout.read(name)

# Copy the top's tree alone, which drops the cells that the DEF does not use
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# Refuse a cell without a layout and a cell that hangs free
# The kit's SRAM inside the slice has no layout and stays a black box.
faults = 0
for cell in merged.each_cell():
    if cell.is_empty() and re.fullmatch(allow_empty, cell.name):
        print(f"gds: cell {cell.name} stays empty, as a black box")
    elif cell.is_empty():
        print(f"gds: ERROR cell {cell.name} has no layout")
        faults += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR cell {cell.name} is placed nowhere")
        faults += 1
if faults:
    sys.exit(1)
merged.write(out_file)
print(f"gds: wrote {out_file}, {merged.cells()} cells")
