# Top GDS merge

import fnmatch
import pya

# Read the layer map and DEF settings of the kit's technology file
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

# Read the DEF, which leaves every cell and block as an empty shell
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()[0]
print(f"gds: read {def_file}, top cell {top.name}")

# Fill the blocks from their own GDS, which brings the cells that they use
for gds in block_gds.split():
    layout.read(gds)
    print(f"gds: merged block {gds}")

# Fill the cells that are still empty from the kit's libraries
for gds in cell_gds.split():
    library = pya.Layout()
    library.read(gds)
    filled = 0
    for cell in layout.each_cell():
        source = library.cell(cell.name)
        if cell.is_empty() and source is not None and not source.is_empty():
            cell.copy_tree(source)
            filled += 1
    print(f"gds: {filled} cells from {gds}")

# Fail on a cell left empty, but for the masters that have no drawing
allowed = allow_empty.split()
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.is_empty():
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed):
        print(f"gds: {cell.name} has no drawing, as allowed")
    else:
        empty.append(cell.name)
if empty:
    raise RuntimeError(f"gds: no drawing for {', '.join(sorted(empty))}")

# Write the top and what it calls, without date stamps, so that an unchanged
# layout merges to the same bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_all_cells = False
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"gds: wrote {out_file}")
