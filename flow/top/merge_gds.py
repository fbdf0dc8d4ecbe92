# Top GDS merge

import re
import sys

import pya

print(f"GDS merge: {def_file}")

# Read the DEF with the platform's layer map and every LEF named in full
# The technology's own LEF paths count from the DEF's folder, and a DEF read from elsewhere
# would lose its vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"GDS merge: top cell {top.name}, {layout.cells()} cells after the DEF")

# Empty the cells that stand for LEF macros, so that the GDS files give their content
# The slice abstract would otherwise leave its obstructions in the layout. Marked as ghost
# cells, they are filled by the first GDS that holds them and skipped by the others, since the
# slice's GDS carries the kit's cells too.
gds_names = set()
for path in gds_files.split():
    probe = pya.Layout()
    probe.read(path)
    gds_names.update(cell.name for cell in probe.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in gds_names:
        cell.clear()
        cell.ghost_cell = True

read_options = pya.LoadLayoutOptions()
read_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files.split():
    layout.read(path, read_options)
    print(f"GDS merge: read {path}")

# Copy the design's own tree into a fresh layout
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

# Stop on a cell without layout, but for the macros that the kit ships without one
allowed = re.compile(allow_empty)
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
