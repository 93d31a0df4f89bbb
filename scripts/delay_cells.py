#!/usr/bin/env python3
"""Count the delay cells of a routed layout by endpoint group, with the corner and check that needs each.

Reads the traces of flow/trace_delay_cells.tcl, one a corner. For each cell and each corner and mode, the
margin is the slack of the worst hold path through the cell less the cell's own delay: about the slack that
path would keep without the cell. Cells whose worst paths end at one endpoint stand in series and are taken
out together, smallest delay first, while the path keeps a slack of zero or more at every corner and mode;
the cells left are needed, by the corner and mode where the path would fail. A cell that can go is put down
to one cause, by the slack that its path would keep:

* hold margin: without it the path would keep less than the repair's hold margin, at which it aimed;
* divided clock: its path is launched or captured by the divided display clock, whose latency up to the divider
  is the slow corner's at the fast one too when the corners share a session;
* wire estimate: the path would keep more than the margin on the sign-off extraction, and the cell stands
  from a stage that repairs hold on estimated wires, so that stage saw the path short on its estimate;
* repair steps: the same, for a cell from a repair on the routed wires: the repair mends a path in steps of
  whole cells, and once the later ones stand an earlier one can go;
* buffering: a cell that hold repair did not put in (its name is not of hold repair's form), used as a
  buffer by the repair of slews, loads or setup.

Groups go by the worst path's ends, in this order: display outputs (ends at an output port), macro inputs (ends
at an SRAM pin), scan paths and lockup latches (ends at a scan data or enable pin or a lockup latch, or starts
at a scan input), link data inputs (starts at a link input port), and other. The script fails where a corner's
trace is missing or cut short, or a line cannot be read.
"""
import argparse
import collections
import fnmatch
import re
import sys

GROUPS = ["link data inputs", "macro inputs", "scan paths and lockup latches", "display outputs", "other"]
CAUSES = ["hold margin", "divided clock", "wire estimate", "repair steps", "buffering"]


def fail(message):
    sys.exit(f"delay_cells: {message}")


def read_trace(path, corner):
    cells = {}
    ended = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("end "):
                words = line.split()
                if len(words) != 3 or words[1] != corner:
                    fail(f"{path}:{number}: unread end line")
                ended = int(words[2])
                continue
            if fields[0] != "cell" or fields[1] != corner:
                fail(f"{path}:{number}: unread line")
            mode, name, master = fields[2], fields[3], fields[4]
            entry = cells.setdefault(name, {"master": master, "modes": {}})
            if fields[5] == "none":
                if len(fields) != 7:
                    fail(f"{path}:{number}: unread line")
                entry["modes"][mode] = None
                continue
            if len(fields) != 11:
                fail(f"{path}:{number}: {len(fields)} fields")
            entry["modes"][mode] = {"slack": float(fields[5]), "delay": float(fields[6]), "start": fields[7],
                                    "end": fields[8], "launch": fields[9], "capture": fields[10]}
    if ended is None:
        fail(f"{path} has no end line: the trace was cut short")
    if ended != len(cells):
        fail(f"{path} ends with {ended} cells and holds {len(cells)}")
    return cells


def group_of(path, scan_in, link_in, macro, lockup):
    start_kind, _, start = path["start"].partition(":")
    end_kind, _, end = path["end"].partition(":")
    if end_kind == "port":
        return "display outputs"
    if re.match(macro, end_kind):
        return "macro inputs"
    pin = end.rsplit("/", 1)[-1]
    if pin in ("SCD", "SCE") or re.match(lockup, end_kind) or (start_kind == "port" and re.match(scan_in, start)):
        return "scan paths and lockup latches"
    if start_kind == "port" and re.match(link_in, start):
        return "link data inputs"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--trace", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--hold-name", default=r"hold[0-9]+$", help="names that hold repair gives its cells")
    parser.add_argument("--estimate-stage", action="append", default=[],
                        help="a stage that repairs hold on estimated wires")
    parser.add_argument("--kind", action="append", default=[], metavar="NAME=PATTERN",
                        help="a kind of cell by master, counted in a table of its own")
    parser.add_argument("--divided-clock", required=True)
    parser.add_argument("--scan-in", default=r"scan_in")
    parser.add_argument("--link-in", default=r"(vlink|slink)_")
    parser.add_argument("--macro", default=r"RM_IHPSG13_")
    parser.add_argument("--lockup", default=r"sg13g2_dllrq_")
    parser.add_argument("--stage-def", action="append", default=[], metavar="STAGE=DEF",
                        help="DEF of a stage, to tell in which stage each cell first stands")
    parser.add_argument("--liberty", help="Liberty file that gives each cell's area")
    parser.add_argument("--list", help="file for one line a cell")
    args = parser.parse_args()

    traces = {}
    for item in args.trace:
        corner, _, path = item.partition("=")
        traces[corner] = read_trace(path, corner)
    names = set()
    for cells in traces.values():
        names |= set(cells)
    for corner, cells in traces.items():
        if set(cells) != names:
            fail(f"the trace at {corner} holds other cells than the rest")

    stages = []
    for item in args.stage_def:
        stage, _, path = item.partition("=")
        with open(path) as handle:
            text = handle.read()
        stages.append((stage, {name for name in names if re.search(r"- " + re.escape(name) + r" ", text)}))

    # Per cell: its worst path's slack and its own delay at every corner and mode.
    paths = {}
    for name in sorted(names):
        paths[name] = {}
        for corner, cells in traces.items():
            for mode, path in cells[name]["modes"].items():
                if path is not None:
                    paths[name][(corner, mode)] = path
        if not paths[name]:
            fail(f"{name} lies on no timed hold path at any corner")

    def stage_of(name):
        return next((stage for stage, members_of in stages if name in members_of), "")

    # Cells in series share their worst path, so they are taken out together: cells are gathered by the
    # endpoint of their worst path, and at each corner and mode a set may go only while the smallest slack of
    # its members stays above the sum of their delays. Cells go in order of their largest delay, smallest
    # first, and those left are the ones that some corner and mode needs.
    def worst(name):
        return min(paths[name].items(), key=lambda item: item[1]["slack"] - item[1]["delay"])

    chains = collections.defaultdict(list)
    for name in paths:
        chains[worst(name)[1]["end"]].append(name)
    rows = []
    for end, members in chains.items():
        scenes = set()
        for name in members:
            scenes |= set(paths[name])
        budget = {scene: min(paths[name][scene]["slack"] for name in members if scene in paths[name])
                  for scene in scenes}
        order = sorted(members, key=lambda name: max(path["delay"] for path in paths[name].values()))
        taken = []
        for name in order:
            trial = {scene: budget[scene] - paths[name][scene]["delay"] for scene in paths[name]}
            if all(value >= 0 for value in trial.values()):
                budget.update(trial)
                taken.append(name)
        for name in members:
            (corner, mode), path = worst(name)
            group = group_of(path, args.scan_in, args.link_in, args.macro, args.lockup)
            if name in taken:
                need = ""
                left = min(budget[scene] for scene in paths[name])
                clocks = {path["launch"], path["capture"]}
                if not re.match(args.hold_name, name):
                    cause = "buffering"
                elif left < args.hold_margin:
                    cause = "hold margin"
                elif any(args.divided_clock in clock for item in paths[name].values()
                         for clock in (item["launch"], item["capture"])):
                    cause = "divided clock"
                elif stage_of(name) in args.estimate_stage:
                    cause = "wire estimate"
                else:
                    cause = "repair steps"
                margin = left
            else:
                scene = min(paths[name], key=lambda item: budget.get(item, 0) - paths[name][item]["delay"])
                need = f"{scene[1]} {scene[0]}"
                cause = ""
                margin = budget[scene] - paths[name][scene]["delay"]
            stage = stage_of(name)
            rows.append({"name": name, "master": traces[corner][name]["master"], "group": group, "need": need,
                         "cause": cause, "margin": margin, "corner": corner, "mode": mode, "stage": stage,
                         "end": path["end"], "chain": len(members)})
    rows.sort(key=lambda row: row["name"])

    areas = {}
    if args.liberty:
        cell = None
        with open(args.liberty) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
                if match and cell is not None and cell not in areas:
                    areas[cell] = float(match.group(1))

    kinds = [item.partition("=")[::2] for item in args.kind] or [("cells", "*")]
    for kind, pattern in kinds:
        chosen = [row for row in rows if fnmatch.fnmatch(row["master"], pattern)]
        print(f"{kind}: {len(chosen)}")
        print(f"{'group':32s} {'cells':>5s} {'needed':>6s}  " + " ".join(f"{cause:>13s}" for cause in CAUSES))
        for group in GROUPS:
            members = [row for row in chosen if row["group"] == group]
            needed = [row for row in members if row["need"]]
            print(f"{group:32s} {len(members):5d} {len(needed):6d}  " +
                  " ".join(f"{sum(1 for row in members if row['cause'] == cause):13d}" for cause in CAUSES))
        needs = collections.Counter(row["need"] for row in chosen if row["need"])
        print("needed by: " + (", ".join(f"hold in {need} {count}" for need, count in sorted(needs.items()))
                               or "none"))
    if stages:
        counts = collections.Counter(row["stage"] or "after the last stage given" for row in rows)
        print("first stands after: " + ", ".join(f"{stage} {count}" for stage, count in counts.items()))
    if args.liberty:
        missing = {row["master"] for row in rows} - set(areas)
        if missing:
            fail(f"no area given for {', '.join(sorted(missing))}")
        for kind, pattern in kinds:
            chosen = [row for row in rows if fnmatch.fnmatch(row["master"], pattern)]
            total = sum(areas[row["master"]] for row in chosen)
            spare = sum(areas[row["master"]] for row in chosen if not row["need"])
            print(f"{kind} area: {total:.1f} um2, of it {spare:.1f} um2 in cells that no hold check needs")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("cell\tmaster\tgroup\tneeded at\tcause\tmargin ns\tworst corner\tmode\tstage\tcells on the path"
                         "\tendpoint\n")
            for row in rows:
                handle.write(f"{row['name']}\t{row['master']}\t{row['group']}\t{row['need'] or '-'}\t"
                             f"{row['cause'] or '-'}\t{row['margin']:.4f}\t{row['corner']}\t{row['mode']}\t"
                             f"{row['stage'] or '-'}\t{row['chain']}\t{row['end']}\n")


if __name__ == "__main__":
    main()
