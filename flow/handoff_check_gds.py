import re
import sys

import klayout.db as db

# DIE
units = None
die = None
with open(def_file) as stream:
    for line in stream:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            die = [float(value) / units for value in match.groups()]
            break
if die is None:
    print(f"check gds_die missed no DIEAREA in {def_file}")
    sys.exit(1)

# GDS
layout = db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
failed = False
result = "met" if tops == [top] else "missed"
failed |= result != "met"
print(f"check gds_top {result} top cells {' '.join(tops)}, {layout.cells()} cells in all")

# The seal ring is drawn inside the die, so the layout's extent is the die.
if tops:
    box = layout.top_cells()[0].dbbox()
    extent = [round(value, 3) for value in (box.left, box.bottom, box.right, box.top)]
    result = "met" if extent == [round(value, 3) for value in die] else "missed"
    failed |= result != "met"
    print(f"check gds_extent {result} {extent} um against the die {die} um")

print(f"gds check: {'FAIL' if failed else 'pass'}")
sys.exit(1 if failed else 0)
