import re
import sys

KINDS = [
    ("pads", r"sg13g2_IOPad"),
    ("macros", r"RM_IHPSG13_"),
    ("clock gates", r"sg13g2_s?lgcp_"),
    ("flops", r"sg13g2_s?dfrbp|sg13g2_sdfbbp"),
    ("latches", r"sg13g2_dl[lh]"),
    ("buffers", r"sg13g2_buf_|sg13g2_dlygate"),
    ("ties", r"sg13g2_tie"),
    ("logic", r"sg13g2_"),
]

counts = {kind: 0 for kind, _ in KINDS}
areas = {kind: 0.0 for kind, _ in KINDS}
unknown = []
for line in open(sys.argv[1]):
    match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
    if not match or match.group(3) == "cells":
        continue
    count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
    for kind, pattern in KINDS:
        if re.match(pattern, cell):
            counts[kind] += count
            areas[kind] += area
            break
    else:
        unknown.append(cell)

cells = ["clock gates", "flops", "latches", "buffers", "ties", "logic"]
print(f"{'kind':<22}{'count':>10}{'area um2':>14}")
for kind in cells + ["pads", "macros"]:
    print(f"{kind:<22}{counts[kind]:>10}{areas[kind]:>14.1f}")
total = sum(counts[kind] for kind in cells)
print(f"{'standard cells':<22}{total:>10}{sum(areas[kind] for kind in cells):>14.1f}")
logic = total - counts["buffers"] - counts["ties"]
print(f"{'without buffers, ties':<22}{logic:>10}")
if unknown:
    print("modules left as black boxes: " + " ".join(sorted(unknown)))
