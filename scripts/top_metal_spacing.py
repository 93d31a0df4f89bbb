"""TopMetal2 wide-line spacing (the kit's rule TM2.bR) on a whole-chip GDS.

The rule: TopMetal2 lines are at least 5.0 um apart where at least one of them
is wider than 5.0 um and they run side by side for more than 50.0 um. The lines
wider than 5.0 um are what an opening by 2.5 um leaves of the drawn TopMetal2
(134/0) outside the inductor marker (27/0), as in the kit's deck. Every edge of
the drawn TopMetal2 is then measured against them, with no shape shielding
another. The kit's deck measures with shielding, so an edge of a wide line
that coincides with its own drawn edge hides the line beside it, and two
parallel supply rails 3 um apart pass it; this check reports them.

Each marker is printed with its centre. The check fails on any marker, and
where the GDS or its top cell cannot be read or holds no TopMetal2.
"""
import argparse
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
INDUCTOR = (27, 0)
SPACE_UM = 5.0
HALF_WIDTH_UM = 5.0 / 2
RUN_UM = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
if not layout.has_cell(args.top):
    sys.exit(f"top_metal_spacing: FAIL, no cell {args.top} in {args.gds}")
top = layout.cell(args.top)


def drawn(layer):
    index = layout.find_layer(*layer)
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))


def dbu(um):
    return int(round(um / layout.dbu))


metal = drawn(TOP_METAL2).merged()
if metal.is_empty():
    sys.exit(f"top_metal_spacing: FAIL, no TopMetal2 (134/0) in {args.top} of {args.gds}")
lines = metal - drawn(INDUCTOR)
wide = lines.sized(-dbu(HALF_WIDTH_UM)).sized(dbu(HALF_WIDTH_UM))
# More than RUN_UM of parallel run: the smallest projection is one database unit over it.
pairs = metal.separation_check(wide, dbu(SPACE_UM), False, db.Region.Euclidian, None, dbu(RUN_UM) + 1, None, False)

# Both rails of a pair are wide, so each place is found from either side; a place is counted once.
places = {}
for pair in pairs.each():
    box = pair.bbox()
    key = (box.center().x, box.center().y)
    places.setdefault(key, (box, pair.distance()))
print(f"top_metal_spacing: {args.top}: {metal.count()} TopMetal2 polygons, {wide.count()} wider than "
      f"{2 * HALF_WIDTH_UM:.1f} um")
for (x, y), (box, distance) in sorted(places.items()):
    print(f"top_metal_spacing: TM2.bR at ({x * layout.dbu:.2f}, {y * layout.dbu:.2f}): "
          f"{distance * layout.dbu:.2f} um over {max(box.width(), box.height()) * layout.dbu:.2f} um")
if places:
    sys.exit(f"top_metal_spacing: FAIL, {len(places)} of TM2.bR (min. space {SPACE_UM} um beside a line wider than "
             f"{2 * HALF_WIDTH_UM} um over a run of more than {RUN_UM} um)")
print(f"top_metal_spacing: PASS, no TM2.bR marker")
