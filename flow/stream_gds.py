# GDS of a level from its DEF

import re
import sys

import pya


def words(name):
    return [word for word in globals().get(name, "").split() if word]


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = words("lefs")
lefdef.read_lef_with_def = False

# Read the routed layout, with every cell as its LEF abstract
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
print(f"stream: read {globals()['def']}, top cell {top.name}")

# Drop the abstracts of the cells that have a layout, and of those allowed
# none, since their pins and obstructions are no real shapes
allowed = re.compile(globals().get("allow_empty", "^$"))
drawn = set()
for path in words("cell_gds") + words("block_gds"):
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and (cell.name in drawn or allowed.match(cell.name)):
        cell.clear_shapes()

# Fill the cells from the kit's layouts, then the blocks' own
for path in words("cell_gds"):
    cell_options = pya.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
    layout.read(path, cell_options)
    print(f"stream: merged the cells of {path}")
for path in words("block_gds"):
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, block_options)
    print(f"stream: merged the block {path}")

# Drop cells that nothing places, which the kit's files bring along
layout.cleanup([top.cell_index()])

# Every placed cell needs a layout, except those allowed to stay empty
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.bbox().empty() and not allowed.match(cell.name):
        empty.append(cell.name)
if empty:
    print(f"stream: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# Write no time stamps, so that one commit always gives the same bytes
save_options = pya.SaveLayoutOptions()
save_options.set_format_from_filename(out)
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"stream: wrote {out} with {layout.cells()} cells")
