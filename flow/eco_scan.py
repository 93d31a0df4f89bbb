#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

from layout_db import BUFFER_PREFIXES, INVERTER_PREFIXES, Def, clock_domains, first_stages, read_lef_pins
from scan_plan import serpentine


# PATCH
# The patch's own commands are replayed on the start's DEF, so that clock roots, synchronizer stages and scan
# links are read from the design as the router will hold it.
def tcl_name(text):
    return text.replace("\\", "")


def apply_patch(layout, masters, path):
    registers = []
    section = None
    for line in open(path):
        line = line.strip()
        if line.startswith("# "):
            section = line[2:]
            continue
        cell = re.match(r"^eco_cell (\S+) \{(.*)\} (-?\d+) (-?\d+) (\S+) \S+$", line)
        connect = re.match(r"^eco_connect \{(.*)\} (\S+) \{(.*)\}$", line)
        spare = re.match(r"^eco_take_spare \{(.*)\}$", line)
        net = re.match(r"^odb::dbNet_create \$block \{(.*)\}$", line)
        if cell:
            name = tcl_name(cell.group(2))
            layout.components[name] = {"master": cell.group(1), "status": "PLACED",
                                       "x": int(cell.group(3)) / layout.units, "y": int(cell.group(4)) / layout.units,
                                       "orient": cell.group(5), "halo": None}
            if section == "REGISTERS":
                registers.append(name)
        elif connect:
            connect_pin(layout, tcl_name(connect.group(1)), connect.group(2), tcl_name(connect.group(3)))
        elif spare:
            name = tcl_name(spare.group(1))
            for pin, info in masters[layout.components[name]["master"]]["pins"].items():
                if info["direction"] == "INPUT" and info["use"] == "SIGNAL":
                    connect_pin(layout, name, pin, None)
        elif net:
            layout.nets.setdefault(tcl_name(net.group(1)), [])
        elif line.startswith("eco_"):
            sys.exit(f"eco scan: unknown patch command: {line}")
    return registers


def connect_pin(layout, name, pin, net):
    old = layout.pin_net.pop((name, pin), None)
    if old is not None:
        layout.nets[old].remove((name, pin))
    if net is not None:
        layout.nets.setdefault(net, []).append((name, pin))
        layout.pin_net[(name, pin)] = net


# CHAIN ORDER
def read_order(path):
    chains = []
    for match in re.finditer(r"^\s*\{(scan_in\[\d+\]) (scan_out\[\d+\]) \{(.*)\}\}\s*$", open(path).read(), re.M):
        items = []
        for item in re.finditer(r"\{(lockup|flop ((?:\\.|[^\\{}])*))\}", match.group(3)):
            items.append(None if item.group(1) == "lockup" else re.sub(r"\\(.)", r"\1", item.group(2)))
        chains.append([match.group(1), match.group(2), items])
    if not chains:
        sys.exit(f"eco scan: no chain in {path}")
    return chains


def order_text(chains):
    lines = ["set scan_chains {"]
    for scan_in, scan_out, items in chains:
        words = ["{lockup}" if item is None else
                 "{flop " + item.replace("\\", "\\\\").replace("{", "\\{").replace("}", "\\}") + "}"
                 for item in items]
        lines.append(f"  {{{scan_in} {scan_out} {{{' '.join(words)}}}}}")
    lines.append("}")
    return "\n".join(lines) + "\n"


# The database keeps the brackets of a flattened name escaped, as the DEF writes them.
def brace(text):
    return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser(description="Put the new registers of an ECO on the scan chains of its start.")
    parser.add_argument("--start-def", required=True, help="DEF of the routed layout")
    parser.add_argument("--start-order", required=True, help="chain order of the layout (Tcl)")
    parser.add_argument("--patch", required=True, help="router script of the ECO's netlist patch")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scan-prefix", default="sg13g2_sdf", help="name prefix of the scan cells")
    parser.add_argument("--balance", type=int, required=True, help="largest difference of the chain lengths")
    parser.add_argument("--max-fanout", type=int, default=8, help="loads on a scan enable net of the layout")
    parser.add_argument("--tcl", required=True, help="router script of the stitch")
    parser.add_argument("--order", required=True, help="chain order of the ECO (Tcl)")
    parser.add_argument("--json", required=True, help="chain summary of the ECO")
    args = parser.parse_args()

    masters = read_lef_pins(args.lef)
    layout = Def(args.start_def)
    frozen_flops = {name for name, component in layout.components.items()
                    if component["master"].startswith(args.scan_prefix)}
    registers = apply_patch(layout, masters, args.patch)
    plain = [name for name in registers if not layout.components[name]["master"].startswith(args.scan_prefix)]
    if plain:
        sys.exit(f"eco scan: {len(plain)} new registers are not scan cells, such as {plain[0]} "
                 f"({layout.components[plain[0]]['master']})")

    def place(name):
        component = layout.components[name]
        width, height = masters[component["master"]]["size"]
        return (component["x"] + width / 2, component["y"] + height / 2)

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    # START CHAINS
    # Every scan link of the start is checked in its DEF, so that the ECO's order is the one the layout holds.
    chains = read_order(args.start_order)
    planned = [item for _, _, items in chains for item in items if item is not None]
    if sorted(planned) != sorted(frozen_flops):
        sys.exit(f"eco scan: {args.start_order} holds {len(planned)} flops, the layout {len(frozen_flops)} scan flops")

    def scan_source(name):
        net = layout.pin_net.get((name, "SCD"))
        while net is not None:
            driver = layout.driver(net, masters)
            if driver is None or driver[0] == "PIN":
                return None
            master = layout.components[driver[0]]["master"]
            if not master.startswith(BUFFER_PREFIXES + INVERTER_PREFIXES):
                return driver[0]
            net = layout.pin_net.get((driver[0], "A"))
        return None

    for scan_in, _, items in chains:
        for before, item in zip(items, items[1:]):
            if before is not None and item is not None and scan_source(item) != before:
                sys.exit(f"eco scan: on {scan_in}, {item} does not take its scan data from {before} in the layout")

    # CLOCKS
    flops = sorted(frozen_flops | set(registers))
    clocks = clock_domains(layout, masters, flops)
    crossing = first_stages(layout, masters, clocks)
    groups = {}
    for name in registers:
        groups.setdefault(clocks[name], []).append(name)
    places = {name: place(name) for name in flops}

    # SPLICES
    # The new registers of each clock and edge are cut into one piece a chain, sized to even out the chain
    # lengths, along x, along y or along a walk in stripes. A piece goes in between two neighbours of the same
    # clock and edge where it adds the least wire, in the order that makes its path shortest. The flop after
    # the piece is the only cell of the layout whose pin changes.
    def length(route):
        return sum(distance(places[a], places[b]) for a, b in zip(route, route[1:]))

    def shorten(route, fixed_ends):
        route = list(route)
        low, high = (1, len(route) - 2) if fixed_ends else (0, len(route) - 1)
        improved = True
        while improved:
            improved = False
            for first in range(low, high):
                for last in range(first + 1, high + 1):
                    old = new = 0.0
                    if first > 0:
                        old += distance(places[route[first - 1]], places[route[first]])
                        new += distance(places[route[first - 1]], places[route[last]])
                    if last < len(route) - 1:
                        old += distance(places[route[last]], places[route[last + 1]])
                        new += distance(places[route[first]], places[route[last + 1]])
                    if new < old - 1e-6:
                        route[first:last + 1] = route[first:last + 1][::-1]
                        improved = True
        return route

    cache = {}

    def best_link(piece, index):
        key = (frozenset(piece), index)
        if key not in cache:
            path = shorten(serpentine(sorted(piece), places, places[min(piece)]), False)
            inner = length(path)
            items = chains[index][2]
            options = []
            for position in links[index]:
                before, after = items[position], items[position + 1]
                for ordered in (path, path[::-1]):
                    added = distance(places[before], places[ordered[0]]) + inner \
                        + distance(places[ordered[-1]], places[after]) - distance(places[before], places[after])
                    options.append((added, position, ordered))
            _, position, ordered = min(options, key=lambda option: option[:2])
            before, after = items[position], items[position + 1]
            route = shorten([before] + ordered + [after], True)
            cache[key] = (length(route) - distance(places[before], places[after]), position, route[1:-1])
        return cache[key]

    def links_of(clock):
        links = {}
        for index, (_, _, items) in enumerate(chains):
            for position in range(len(items) - 1):
                before, after = items[position], items[position + 1]
                if before is None or after is None or clocks[before] != clock or clocks[after] != clock:
                    continue
                if layout.components[after]["status"] != "PLACED":
                    continue
                links.setdefault(index, []).append(position)
        return links

    # A clock that only one chain carries goes first, so that the others can even out the lengths after it.
    lengths = [len([item for item in items if item is not None]) for _, _, items in chains]
    splices = []
    for clock, members in sorted(groups.items(), key=lambda item: (len(links_of(item[0])), -len(item[1]), item[0])):
        links = links_of(clock)
        if not links:
            sys.exit(f"eco scan: no link of the chains runs between two flops clocked from {clock[0]} "
                     f"on the {'falling' if clock[1] else 'rising'} edge")
        usable = sorted(links)
        if len(usable) == 1:
            shares = [(usable[0], len(members))]
        elif len(members) == 1:
            shares = [(min(usable, key=lambda index: lengths[index]), 1)]
        else:
            first, second = sorted(usable, key=lambda index: lengths[index])[:2]
            count = min(len(members), max(0, round((len(members) + lengths[second] - lengths[first]) / 2)))
            shares = [share for share in ((first, count), (second, len(members) - count)) if share[1] > 0]
        members = sorted(members)
        xs = [places[name][0] for name in members]
        ys = [places[name][1] for name in members]
        walks = [sorted(members, key=lambda name: places[name]), sorted(members, key=lambda name: places[name][::-1])]
        walks += [serpentine(members, places, (x, y)) for x in (min(xs), max(xs)) for y in (min(ys), max(ys))]
        best = None
        for walk in walks:
            for assignment in ([shares] if len(shares) == 1 else [shares, shares[::-1]]):
                choice = []
                start = 0
                for index, count in assignment:
                    added, position, ordered = best_link(walk[start:start + count], index)
                    start += count
                    choice.append((index, position, ordered, added))
                cost = sum(item[3] for item in choice)
                if best is None or cost < best[0] - 1e-6:
                    best = (cost, choice)
        for index, position, ordered, added in best[1]:
            items = chains[index][2]
            splices.append({"chain": index, "after": items[position], "before": items[position + 1],
                            "flops": list(ordered), "added_wire_um": round(added, 1)})
            lengths[index] += len(ordered)
        # Later groups splice into the chains as they now stand.
        for splice in splices[-len(best[1]):]:
            items = chains[splice["chain"]][2]
            at = items.index(splice["after"]) + 1
            items[at:at] = splice["flops"]

    # RULES
    if max(lengths) - min(lengths) > args.balance:
        sys.exit(f"eco scan: chain lengths {lengths} differ by more than {args.balance}")
    for scan_in, _, items in chains:
        if items[-1] in crossing:
            sys.exit(f"eco scan: {scan_in} ends on {items[-1]}, which captures a crossing or starts a synchronizer")
        for position in range(1, len(items)):
            before, item = items[position - 1], items[position]
            if item is None or before is None:
                continue
            if clocks[item][0] != clocks[before][0]:
                sys.exit(f"eco scan: {scan_in} changes clock between {before} and {item} without a lockup latch")
        for position, item in enumerate(items):
            if item is not None:
                continue
            neighbours = items[position - 1:position + 2:2] if 0 < position < len(items) - 1 else []
            if len(neighbours) != 2 or None in neighbours or clocks[neighbours[0]][0] == clocks[neighbours[1]][0]:
                sys.exit(f"eco scan: a lockup latch of {scan_in} stands where the clock does not change")
    on_chains = [item for _, _, items in chains for item in items if item is not None]
    if sorted(on_chains) != flops:
        sys.exit(f"eco scan: {len(on_chains)} flops on the chains against {len(flops)} scan flops")

    # SCAN ENABLE
    # A new flop takes the enable net of the nearest scan flop of the layout that has room below the fanout limit.
    enable_nets = {}
    for name in frozen_flops:
        net = layout.pin_net.get((name, "SCE"))
        if net is not None:
            enable_nets.setdefault(net, []).append(name)
    enable_loads = {net: sum(1 for connection in layout.nets[net] if connection != layout.driver(net, masters))
                    for net in enable_nets}
    enable_of = {}
    for name in registers:
        if (name, "SCE") in layout.pin_net:
            sys.exit(f"eco scan: the patch already connects the scan enable of {name}")
        options = [(distance(places[name], places[flop]), net) for net, members in enable_nets.items()
                   if enable_loads[net] < args.max_fanout for flop in members]
        if not options:
            sys.exit(f"eco scan: no scan enable net of the layout has room for {name}")
        _, net = min(options)
        enable_of[name] = net
        enable_loads[net] += 1

    # STITCH SCRIPT
    lines = ["set block [ord::get_db_block]", "", "# SCAN ENABLE"]
    touched = set(enable_of.values())
    for name in registers:
        if (name, "SCD") in layout.pin_net:
            sys.exit(f"eco scan: the patch already connects the scan data of {name}")
        lines.append(f"eco_connect {brace(name)} SCE {brace(enable_of[name])}")
        connect_pin(layout, name, "SCE", enable_of[name])
    created = 0
    for splice in splices:
        lines += ["", f"# CHAIN {splice['chain']} BETWEEN {splice['after']} AND {splice['before']}"]
        data = layout.pin_net[(splice["before"], "SCD")]
        touched.add(data)
        for name in splice["flops"]:
            lines.append(f"eco_connect {brace(name)} SCD {brace(data)}")
            connect_pin(layout, name, "SCD", data)
            data = layout.pin_net.get((name, "Q"))
            if data is None:
                created += 1
                data = f"eco_scan_net_{created}"
                lines.append(f"odb::dbNet_create $block {brace(data)}")
                lines.append(f"eco_connect {brace(name)} Q {brace(data)}")
                connect_pin(layout, name, "Q", data)
            touched.add(data)
        lines.append(f"eco_connect {brace(splice['before'])} SCD {brace(data)}")
        connect_pin(layout, splice["before"], "SCD", data)
    lines += ["", "# TOUCHED NETS"]
    lines += [f"lappend eco_touched_nets {brace(net)}" for net in sorted(touched)]
    pathlib.Path(args.tcl).write_text("\n".join(lines) + "\n")

    # PLAN
    pathlib.Path(args.order).write_text(order_text(chains))
    domains = {}
    for name in flops:
        domains[clocks[name][0]] = domains.get(clocks[name][0], 0) + 1
    summary = {"chains": [], "first_stages": len(crossing), "domains": domains, "splices": splices}
    for scan_in, _, items in chains:
        segments = []
        for item in items:
            if item is None:
                continue
            if not segments or segments[-1][0] != clocks[item][0]:
                segments.append([clocks[item][0], 0])
            segments[-1][1] += 1
        summary["chains"].append({"scan_in": scan_in, "length": sum(1 for item in items if item is not None),
                                  "lockups": sum(1 for item in items if item is None), "segments": segments,
                                  "last": items[-1]})
    pathlib.Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")

    # REPORT
    for (root, falling), members in sorted(groups.items()):
        print(f"new registers on {root}, {'falling' if falling else 'rising'} edge: {len(members)}")
    for splice in splices:
        print(f"chain {splice['chain']}: {len(splice['flops'])} flops between {splice['after']} and "
              f"{splice['before']}, {splice['added_wire_um']} um more wire")
    for chain in summary["chains"]:
        print(f"chain {chain['scan_in']}: {chain['length']} flops, {chain['lockups']} lockup latches, "
              f"{len(chain['segments'])} domain segments, last {chain['last']}")
    print(f"scan enable nets of the layout that take new loads: {len(set(enable_of.values()))}")
    print(f"cells of the layout with a new scan pin net: {len(splices)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
