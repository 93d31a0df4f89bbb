#!/usr/bin/env python3
import argparse
import json
import math
import os
import sys

from layout_db import Def, clock_domains, first_stages, read_lef_pins, scan_flops

# LOCATION ORDER
# Flops are walked in horizontal stripes, turning at the end of each one,
# from the corner nearest to where the chain stands.
def serpentine(flops, places, start):
    if len(flops) < 2:
        return list(flops)
    xs = [places[flop][0] for flop in flops]
    ys = [places[flop][1] for flop in flops]
    area = max(1.0, (max(xs) - min(xs)) * (max(ys) - min(ys)))
    stripe = max(10.0, 2 * math.sqrt(area / len(flops)))
    best = None
    for from_top in (False, True):
        for from_right in (False, True):
            order = []
            stripes = {}
            for flop in flops:
                x, y = places[flop]
                index = int((y - min(ys)) // stripe)
                stripes.setdefault(index, []).append(flop)
            keys = sorted(stripes, reverse=from_top)
            for turn, key in enumerate(keys):
                rightward = (turn % 2 == 0) != from_right
                order += sorted(stripes[key], key=lambda flop: places[flop][0], reverse=not rightward)
            first = places[order[0]]
            cost = abs(first[0] - start[0]) + abs(first[1] - start[1])
            if best is None or cost < best[0]:
                best = (cost, order)
    return best[1]


def main():
    parser = argparse.ArgumentParser(description="Order the scan flops into chains by location.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--tcl", required=True, help="chain plan for the stitch step")
    parser.add_argument("--json", required=True, help="chain summary")
    args = parser.parse_args()

    lefs = [os.environ["SC_LEF"], os.environ["IO_LEF"]] + os.environ["MACRO_LEFS"].split()
    masters = read_lef_pins(lefs)
    layout = Def(args.def_file)
    chain_count = int(os.environ["SCAN_CHAINS"])

    # FLOPS AND DOMAINS
    flops = scan_flops(layout)
    if not flops:
        sys.exit("scan_plan: no scan flops in the layout")
    places = {}
    for flop in flops:
        component = layout.components[flop]
        width, height = masters[component["master"]]["size"]
        places[flop] = (component["x"] + width / 2, component["y"] + height / 2)
    clocks = clock_domains(layout, masters, flops)
    domain_of = {flop: root for flop, (root, falling) in clocks.items()}
    domains = {}
    for flop, root in domain_of.items():
        domains.setdefault(root, []).append(flop)

    # A flop that captures a crossing, or starts a reset synchronizer, must
    # not end a chain.
    crossing = first_stages(layout, masters, clocks)

    # CHAIN CUTS
    # The first chain starts with core_clk, its falling-edge flops leading: a
    # falling flop behind a lockup latch would capture as the latch opens,
    # and one behind a rising flop of its own clock needs no latch. The link
    # domains start the other chain, which then takes the rest of core_clk,
    # so both chains end in the core domain and no link flop drives a scan
    # output. Each domain stays in one piece per chain.
    scan_in_places = []
    for index in range(chain_count):
        net = f"scan_in[{index}]"
        pads = [comp for comp, pin in layout.nets.get(net, []) if comp != "PIN" and pin == "pad"
                and layout.components[comp]["master"].startswith("sg13g2_IOPad")]
        if not pads:
            sys.exit(f"scan_plan: no pad on {net}")
        box = layout.box(pads[0], masters)
        scan_in_places.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    core = [name for name in domains if "core_clk" in name]
    if len(core) != 1:
        sys.exit(f"scan_plan: expected one core_clk domain, found {len(core)}")
    core_walk = []
    position = scan_in_places[0]
    for falling in (True, False):
        members = [flop for flop in domains[core[0]] if clocks[flop][1] == falling]
        if members:
            walk = serpentine(members, places, position)
            if core_walk and not falling:
                # The step from the last falling-edge flop to the first rising one is a half
                # cycle in functional timing, so the nearest rising flop takes that place.
                last = places[core_walk[-1]]
                nearest = min(walk, key=lambda flop: abs(places[flop][0] - last[0]) + abs(places[flop][1] - last[1]))
                walk.remove(nearest)
                walk.insert(0, nearest)
            core_walk += walk
            position = places[walk[-1]]
    link_walk = []
    position = scan_in_places[-1]
    for name in sorted(domain for domain in domains if domain != core[0]):
        walk = serpentine(domains[name], places, position)
        link_walk += walk
        position = places[walk[-1]]
    size = math.ceil(len(flops) / chain_count)
    if len(core_walk) < size * (chain_count - 1) or any(clocks[flop][1] for flop in link_walk):
        sys.exit("scan_plan: the core domain is too small to lead and end the chains")
    chains = [core_walk[index * size:(index + 1) * size] for index in range(chain_count - 1)]
    chains.append(link_walk + core_walk[(chain_count - 1) * size:])

    # CHAIN ENDS
    # Of the chain's last domain, the flop nearest its scan output pad ends
    # the chain, unless it captures a crossing or is held at a macro pin
    # (FIRM in the database, FIXED in the DEF).
    for index, chain in enumerate(chains):
        pads = [comp for comp, pin in layout.nets.get(f"scan_out[{index}]", []) if comp != "PIN" and pin == "pad"]
        if not pads:
            sys.exit(f"scan_plan: no pad on scan_out[{index}]")
        box = layout.box(pads[0], masters)
        target = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        start = len(chain) - 1
        while start > 0 and domain_of[chain[start - 1]] == domain_of[chain[-1]]:
            start -= 1
        candidates = [position for position in range(start, len(chain))
                      if chain[position] not in crossing and layout.components[chain[position]]["status"] == "PLACED"
                      and domain_of[chain[position]] == domain_of[chain[-1]]]
        if not candidates:
            sys.exit(f"scan_plan: no flop can end chain {index}")
        best = min(candidates, key=lambda position: abs(places[chain[position]][0] - target[0])
                   + abs(places[chain[position]][1] - target[1]))
        chain.append(chain.pop(best))

    # DOMAIN CHANGES
    # A lockup latch is a plain load on the flop before it, so a synchronizer's
    # first stage there would drive more than its second stage. The nearest
    # other flop of the same segment takes that place.
    for chain in chains:
        for position in range(1, len(chain)):
            if domain_of[chain[position]] == domain_of[chain[position - 1]] or chain[position - 1] not in crossing:
                continue
            start = position - 1
            while start > 0 and domain_of[chain[start - 1]] == domain_of[chain[position - 1]]:
                start -= 1
            candidates = [index for index in range(start, position - 1) if chain[index] not in crossing]
            if not candidates:
                sys.exit("scan_plan: a domain segment holds only synchronizer first stages")
            last = places[chain[position - 1]]
            best = min(candidates, key=lambda index: abs(places[chain[index]][0] - last[0])
                       + abs(places[chain[index]][1] - last[1]))
            chain.insert(position - 1, chain.pop(best))

    # PLAN FOR THE STITCH STEP
    lines = ["set scan_chains {"]
    summary = {"chains": [], "first_stages": len(crossing),
               "domains": {name: len(members) for name, members in domains.items()}}
    for index, chain in enumerate(chains):
        items = []
        lockups = 0
        for position, flop in enumerate(chain):
            if position > 0 and domain_of[flop] != domain_of[chain[position - 1]]:
                items.append("{lockup}")
                lockups += 1
            items.append("{flop " + flop.replace("\\", "\\\\").replace("{", "\\{").replace("}", "\\}") + "}")
        lines.append(f"  {{scan_in[{index}] scan_out[{index}] {{{' '.join(items)}}}}}")
        segments = []
        for flop in chain:
            if not segments or segments[-1][0] != domain_of[flop]:
                segments.append([domain_of[flop], 0])
            segments[-1][1] += 1
        summary["chains"].append({"scan_in": f"scan_in[{index}]", "length": len(chain), "lockups": lockups,
                                  "segments": segments, "last": chain[-1]})
    lines.append("}")
    with open(args.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(args.json, "w") as stream:
        json.dump(summary, stream, indent=1)

    for name, members in sorted(domains.items()):
        print(f"domain {name}: {len(members)} flops")
    for chain in summary["chains"]:
        print(f"chain {chain['scan_in']}: {chain['length']} flops, {chain['lockups']} lockup latches, "
              f"{len(chain['segments'])} domain segments")
    print(f"synchronizer first stages kept off the chain ends: {len(crossing)}")


if __name__ == "__main__":
    main()
