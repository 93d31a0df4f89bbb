import sys

import klayout.db as db

lefs = lef_files.split()
cell_gds = gds_files.split()
empty_ok = allow_empty.split()

# LAYOUT FROM DEF
# Cells come in as empty shells here and take their own GDS below, so no LEF
# abstract is streamed in place of a cell's layout.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.map_file = map_file
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False
lefdef.produce_fills = True
lefdef.produce_labels = True
lefdef.produce_pins = True
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_via_geometry = True
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_blockages = False
lefdef.produce_obstructions = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
placed = {layout.cell(index).name for index in top.each_child_cell()}

# CELL LAYOUTS
for path in cell_gds:
    layout.read(path)

# EVERY PLACED CELL MUST HAVE A LAYOUT
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA") or any(cell.name.startswith(prefix) for prefix in empty_ok):
        continue
    if cell.is_empty():
        missing.append(cell.name)
if missing:
    print(f"cells without a layout: {' '.join(sorted(missing))}")
    sys.exit(1)

# Library cells that the design does not place stay out of the file.
save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
save.write_context_info = False
layout.write(output, save)
print(f"{output}: top {top.name}, {len(placed)} placed masters, {len(cell_gds)} cell libraries")
