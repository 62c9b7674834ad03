# Partition GDS

import sys
import klayout.db as db

# Arguments come as -rd name=value
lef_files = lefs.split()
library_files = libraries.split()

# Read the DEF with the kit's layer map, keeping the cells as instances
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config
layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()
placed = {layout.cell(index).name for index in top.each_child_cell()}
placed = {name for name in placed if not name.startswith("VIA_")}
print(f"stream: read {design}, {len(placed)} masters placed")

# Replace each master's abstract by its drawn layout
drawn = set()
for path in library_files:
    library = db.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(path, replace)
print(f"stream: merged {len(library_files)} cell libraries")

# Fail on a placed master without layout, but for those allowed empty
missing = sorted(name for name in placed - drawn if not name.startswith(allow_empty))
if missing:
    print(f"stream: {len(missing)} masters have no layout: {' '.join(missing[:10])}")
    sys.exit(1)

# Drop the library cells that nothing places, then write
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()

# Write without date stamps, so that an unchanged layout streams to the same bytes
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output, save)
print(f"stream: wrote {output}, top cell {top.name}")
