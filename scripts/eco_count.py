import argparse
import fnmatch
import sys

from netlist_graph import read_netlist

parser = argparse.ArgumentParser(description="Count the instances that an ECO changes.")
parser.add_argument("--frozen", required=True, help="routed netlist of the frozen layout")
parser.add_argument("--eco", required=True, help="routed netlist of the ECO layout")
parser.add_argument("--top", required=True)
parser.add_argument("--skip", action="append", default=[], help="cell name pattern left out of both netlists")
parser.add_argument("--max-percent", type=float, required=True)
parser.add_argument("--list", help="file for the changed instances, one a line")
args = parser.parse_args()


def counted(path):
    instances, _ = read_netlist(path, args.top)
    kept = {}
    for name, (cell, pins) in instances.items():
        if cell == "assign":
            sys.exit(f"eco count: {path} has an assign statement, which has no instance to count")
        if not any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.skip):
            kept[name] = (cell, {pin: tuple(nets) for pin, nets in pins.items()})
    return kept


frozen = counted(args.frozen)
eco = counted(args.eco)
if not frozen or not eco:
    sys.exit("eco count: an empty netlist")

changes = {}
for name in sorted(set(frozen) | set(eco)):
    if name not in eco:
        changes[name] = "removed"
    elif name not in frozen:
        changes[name] = "added"
    elif frozen[name][0] != eco[name][0]:
        changes[name] = "resized"
    elif frozen[name][1] != eco[name][1]:
        changes[name] = "reconnected"

kinds = ("added", "removed", "resized", "reconnected")
totals = {kind: sum(1 for value in changes.values() if value == kind) for kind in kinds}
percent = 100.0 * len(changes) / len(frozen)
if args.list:
    with open(args.list, "w") as stream:
        for name, kind in changes.items():
            cell = (eco.get(name) or frozen[name])[0]
            stream.write(f"{kind} {cell} {name}\n")

print(f"frozen instances       {len(frozen)}")
print(f"ECO instances          {len(eco)}")
for kind in kinds:
    print(f"{kind:<22} {totals[kind]}")
print(f"changed                {len(changes)} ({percent:.2f}% of the frozen instances)")
limit = len(frozen) * args.max_percent / 100.0
if len(changes) > limit:
    print(f"eco count: FAIL, {len(changes)} changed instances, more than {args.max_percent:g}% ({limit:.1f})")
    sys.exit(1)
print(f"eco count: pass, at most {args.max_percent:g}% ({limit:.1f})")
