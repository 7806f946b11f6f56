import os

import klayout.db as db

# layout_def, layout_gds, top_cell, tech_file, lef_files and cell_gds_files
# arrive as KLayout script variables.

for path in lef_files.split() + cell_gds_files.split():
    if not os.path.isabs(path) or not os.path.exists(path):
        raise RuntimeError(f"gds: {path} is missing or not an absolute path")

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
# The DEF reader leaves each master as an empty ghost cell, which the GDS
# of the same name then fills.
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(layout_def, options)
for path in cell_gds_files.split():
    layout.read(path)

# every placed master has a layout, except the SRAMs, which stay black boxes
top = layout.cell(top_cell)
if top is None:
    raise RuntimeError(f"gds: no cell {top_cell} in {layout_def}")
masters = [layout.cell(index) for index in top.each_child_cell()]
empty = [cell.name for cell in masters if cell.is_ghost_cell() or cell.bbox().empty()]
black_boxes = sorted(name for name in empty if name.startswith("fakeram_"))
missing = sorted(set(empty) - set(black_boxes))
if missing:
    raise RuntimeError(f"gds: no layout for {len(missing)} masters, such as {missing[:5]}")

# library cells that the design does not place
for cell in layout.top_cells():
    if cell.name != top_cell:
        layout.prune_cell(cell.cell_index(), -1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_cell]:
    raise RuntimeError(f"gds: top cells {tops}, not {top_cell} alone")

# Without dates in the library and cell headers, a layout rebuilt from the
# same DEF gives the same GDS, byte for byte.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(layout_gds, save_options)
print(f"gds: {layout_gds}, top cell {top_cell}, {len(masters)} masters, black boxes {black_boxes}")
