# Slice GDS merge

import re
import sys

import pya

lef_list = lef_files.split()
gds_list = cell_gds.split()
print(f"GDS merge: {def_file} with {len(gds_list)} cell libraries")

# Read the DEF with the platform's layer map
# The LEF paths are given in full: the technology's own are relative to the DEF's folder,
# and a DEF read from elsewhere would lose its vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"GDS merge: top cell {top.name}, {layout.cells()} cells after the DEF")

# Fill the cells from the kit's GDS
for path in gds_list:
    layout.read(path)
    print(f"GDS merge: read {path}")

# Copy the design's tree alone into a fresh layout
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

# Empty the macros that the kit ships without layout
# The DEF reader draws their LEF pins, and the line buffer's supply stripes end 24 nm from its
# signal pins on M4, which the deck reads as a spacing fault. The stock flow leaves them empty.
allowed = re.compile(allow_empty)
for cell in merged.each_cell():
    if cell.name != top.name and allowed.fullmatch(cell.name):
        cell.clear_shapes()

# Stop on a cell without shapes, but for those macros
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != top.name]
blocked = [name for name in empty if not allowed.fullmatch(name)]
for name in empty:
    print(f"GDS merge: cell {name} has no layout" + ("" if name in blocked else ", allowed"))
if blocked:
    print(f"GDS merge: {len(blocked)} cells have no layout")
    sys.exit(1)

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
merged.write(gds_out, save_options)
print(f"GDS merge: wrote {gds_out} with {merged.cells()} cells")
