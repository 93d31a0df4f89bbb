import json
import sys

import klayout.db as db

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (28, 0), (31, 0), (46, 21)]

# TILE
# One Activ box crossed by two GatPoly stripes, on a 5 um pitch. The stripes
# end 0.2 um past the Activ (end cap 0.18) and leave 0.8 um to the next tile's
# stripes (GatPoly fill space 0.8), which sets the Activ width to 3.8 um.
PITCH = 5.0
ACTIV_BOX = (0.6, 0.3, 4.4, 4.7)
GATPOLY_BOXES = [(0.4, 0.7, 4.6, 2.1), (0.4, 2.9, 4.6, 4.3)]

layout = db.Layout()
layout.read(input_gds)
top = layout.top_cell()
dbu = layout.dbu

# KEEP-OUT
# No device-layer fill may stand over a cell, so every placed cell keeps its
# whole extent, wells included, plus the clearance, and so do device shapes of
# the top cell itself. The vias and the metal fill that the DEF brings in are
# cells of their own here, and hold only metal.
metal_only = f"{top.name}_DEF_FILL"
cells = db.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA") and instance.cell.name != metal_only:
        cells.insert(instance.bbox())
for number, purpose in DEVICE_LAYERS:
    index = layout.find_layer(number, purpose)
    if index is not None:
        cells.insert(top.shapes(index))
cells.merge()

# FILL AREA
# Fill covers the core and the band between the core and the pads, inside the
# inner edge of the pad ring.
with open(plan_file) as stream:
    plan = json.load(stream)
x1, y1, x2, y2 = plan["die"]
inset = plan["io_offset"] + plan["pad_size"][1]
area = db.DBox(x1 + inset, y1 + inset, x2 - inset, y2 - inset).to_itype(dbu)
room = db.Region(area) - cells.sized(round(float(clearance) / dbu))

# TILES
tile = layout.create_cell("device_fill_tile")
tile.shapes(layout.layer(*ACTIV_FILL)).insert(db.DBox(*ACTIV_BOX))
for box in GATPOLY_BOXES:
    tile.shapes(layout.layer(*GATPOLY_FILL)).insert(db.DBox(*box))
pitch = round(PITCH / dbu)
scratch = layout.create_cell("device_fill_scratch")
scratch.fill_region(room, tile.cell_index(), db.Box(0, 0, pitch, pitch), db.Vector(pitch, 0), db.Vector(0, pitch),
                    None, None, db.Vector(0, 0), None, db.Box())

# Fill is written as plain shapes of the top cell, with no cell of its own.
tiles = 0
for instance in scratch.each_inst():
    for trans in instance.cell_inst.each_trans():
        for layer in (ACTIV_FILL, GATPOLY_FILL):
            index = layout.layer(*layer)
            top.shapes(index).insert(tile.shapes(index), trans)
        tiles += 1
layout.delete_cell(scratch.cell_index())
layout.delete_cell(tile.cell_index())

if tiles == 0:
    print("device fill: no tile fits")
    sys.exit(1)

activ = db.Region(top.shapes(layout.layer(*ACTIV_FILL))).area() * dbu * dbu
gatpoly = db.Region(top.shapes(layout.layer(*GATPOLY_FILL))).area() * dbu * dbu
save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
print(f"{output}: {tiles} tiles, Activ fill {activ / 1e6:.4f} mm2, GatPoly fill {gatpoly / 1e6:.4f} mm2, "
      f"room {room.area() * dbu * dbu / 1e6:.4f} mm2")
