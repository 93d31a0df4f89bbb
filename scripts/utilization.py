import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--max-percent", type=float, required=True)
args = parser.parse_args()

# CELL SIZES AND CLASSES
sizes = {}
classes = {}
for lef in args.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro and words[0] == "CLASS":
            classes[macro] = " ".join(words[1:]).rstrip(" ;")
        elif macro and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None

# PLACED DESIGN
text = open(args.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if not units:
    sys.exit(f"utilization: no UNITS line in {args.def_file}")
scale = float(units.group(1))

rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
if not rows:
    sys.exit(f"utilization: no rows in {args.def_file}")
left = bottom = float("inf")
right = top = float("-inf")
for _, x, y, count_x, count_y, step_x, step_y in rows:
    x, y = int(x), int(y)
    width = int(count_x) * int(step_x) if int(count_x) > 1 else 0
    height = int(count_y) * int(step_y) if int(count_y) > 1 else 0
    left, bottom = min(left, x), min(bottom, y)
    right, top = max(right, x + width), max(top, y + height)

# A row statement gives no height, so the top row ends one row pitch above its origin.
row_origins = sorted({int(row[2]) for row in rows})
pitch = min(b - a for a, b in zip(row_origins, row_origins[1:])) if len(row_origins) > 1 else 0
top += pitch
core_area = (right - left) * (top - bottom) / scale / scale

section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    sys.exit(f"utilization: no COMPONENTS section in {args.def_file}")

area = {"standard cells": 0.0, "macros": 0.0}
count = {"standard cells": 0, "macros": 0}
missing = set()
for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
    if cell not in sizes:
        missing.add(cell)
        continue
    kind = classes.get(cell, "")
    if kind == "BLOCK":
        group = "macros"
    elif kind.startswith("CORE") and kind != "CORE SPACER":
        group = "standard cells"
    else:
        continue
    width, height = sizes[cell]
    area[group] += width * height
    count[group] += 1

if missing:
    sys.exit("utilization: no LEF size for " + ", ".join(sorted(missing)))
if count["standard cells"] == 0:
    sys.exit(f"utilization: no standard cells in {args.def_file}")

# RESULT
used = area["standard cells"] + area["macros"]
percent = 100.0 * used / core_area
print(f"core       {(right - left) / scale:.2f} x {(top - bottom) / scale:.2f} um = {core_area:,.0f} um2")
for group in ("standard cells", "macros"):
    print(f"{group:<14} {count[group]:>7} {area[group]:>14,.0f} um2")
print(f"utilization {percent:.1f}% (limit {args.max_percent:.1f}%)")
if percent > args.max_percent:
    print(f"utilization: FAIL, {percent:.1f}% is above {args.max_percent:.1f}%")
    sys.exit(1)
print("utilization: pass")
