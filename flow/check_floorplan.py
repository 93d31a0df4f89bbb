#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import BUFFER_PREFIXES, INVERTER_PREFIXES, Def, clock_domains, first_stages, read_lef_pins, scan_flops  # noqa: E402

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ORIENTATIONS = {"N": "R0", "FS": "MX"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def expand(value, settings):
    return re.sub(r"\$\((\w+)\)", lambda match: expand(settings.get(match.group(1), os.environ.get(match.group(1), "")),
                                                       settings), value)


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures += 1


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# UTILIZATION
def check_utilization(report, layout, masters, plan, settings):
    core = plan["core"]
    area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in layout.components.values():
        master = masters.get(component["master"])
        if master and master["class"] in ("CORE", "BLOCK"):
            used += master["size"][0] * master["size"][1]
    target = float(settings["UTILIZATION_TARGET"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    utilization = 100 * used / area
    report.result("utilization", abs(utilization - target) <= tolerance,
                  f"{utilization:.1f}% of the {area / 1e6:.3f} mm2 core at the start, bound {target:.0f} +/- {tolerance:.0f}%")


# MACROS
def check_macros(report, layout, masters, plan, settings):
    halo = float(settings["MACRO_PLACE_HALO"])
    macros = {name: component for name, component in layout.components.items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}
    report.result("macro count", len(macros) == len(plan["macros"]),
                  f"{len(macros)} macros placed, {len(plan['macros'])} planned")
    boxes = {name: layout.box(name, masters) for name in macros}
    core = plan["core"]
    for name, component in sorted(macros.items()):
        orient = ORIENTATIONS.get(component["orient"])
        report.result(f"orientation {name}", orient is not None, f"{component['orient']} (R0 or MX allowed)")
        box = boxes[name]
        inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
        report.result(f"inside core {name}", inside, f"box {tuple(round(value, 2) for value in box)}")
        report.result(f"halo {name}", component["halo"] is not None and min(component["halo"]) >= halo,
                      f"halo {component['halo']} against at least {halo:g} um")
        neighbours = [other for other in macros if other != name and overlap(grow(box, halo), boxes[other])]
        report.result(f"keep-out {name}", not neighbours,
                      f"no other macro within {halo:g} um" if not neighbours else f"too close to {neighbours[0]}")
    crowded = []
    for name, component in layout.components.items():
        master = masters.get(component["master"])
        if not master or master["class"] != "CORE" or component["x"] is None:
            continue
        cell = layout.box(name, masters)
        for macro, box in boxes.items():
            if overlap(cell, grow(box, halo)):
                crowded.append((name, macro))
                break
    report.result("cells outside halos", not crowded,
                  f"{len(crowded)} cells in a macro halo" + (f", such as {crowded[0][0]} at {crowded[0][1]}" if crowded else ""))
    soft = [blockage["box"] for blockage in layout.blockages if blockage["soft"]]
    missing = [box for box in plan["blockages"]
               if not any(all(abs(a - b) < 0.01 for a, b in zip(box, have)) for have in soft)]
    report.result("channel mouths", not missing,
                  f"{len(plan['blockages']) - len(missing)} of {len(plan['blockages'])} soft blockages in place")


# PADS
def pad_edge(box, die):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"WEST": centre_x - die[0], "EAST": die[2] - centre_x,
                 "SOUTH": centre_y - die[1], "NORTH": die[3] - centre_y}
    return min(distances, key=distances.get)


def check_pads(report, layout, masters, plan):
    supply_kinds = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                    "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
    edges = {edge: [] for edge in plan["pads"]}
    fillers = {edge: [] for edge in plan["pads"]}
    for name, component in layout.components.items():
        master = component["master"]
        if component["x"] is None or master not in masters:
            continue
        if master.startswith("sg13g2_Filler"):
            box = layout.box(name, masters)
            fillers[pad_edge(box, layout.die)].append(box)
        if not master.startswith("sg13g2_IOPad"):
            continue
        box = layout.box(name, masters)
        edge = pad_edge(box, layout.die)
        if master in supply_kinds:
            label = ("supply", supply_kinds[master])
        else:
            ports = [pin for comp, pin in layout.nets.get(layout.pin_net.get((name, "pad")), []) if comp == "PIN"]
            label = ("signal", ports[0] if ports else f"unnamed {name}")
        along = box[1] if edge in ("WEST", "EAST") else box[0]
        edges[edge].append((along, label, box))
    for edge, entries in plan["pads"].items():
        placed = [label for along, label, box in sorted(edges[edge])]
        wanted = [(entry["kind"], entry["name"]) for entry in entries]
        if placed == wanted:
            report.result(f"pads {edge}", True, f"{len(placed)} pads in the planned order")
        else:
            first = next((index for index, (a, b) in enumerate(zip(placed, wanted)) if a != b), min(len(placed), len(wanted)))
            detail = f"slot {first}: found {placed[first] if first < len(placed) else 'nothing'}, " \
                     f"planned {wanted[first] if first < len(wanted) else 'nothing'}"
            report.result(f"pads {edge}", False, detail)
        ordered = sorted(edges[edge])
        abutting = []
        for (_, left, left_box), (_, right, right_box) in zip(ordered, ordered[1:]):
            if left[0] == right[0] == "supply":
                start = left_box[3] if edge in ("WEST", "EAST") else left_box[2]
                end = right_box[1] if edge in ("WEST", "EAST") else right_box[0]
                filled = any((box[1] if edge in ("WEST", "EAST") else box[0]) >= start - 1e-3
                             and (box[3] if edge in ("WEST", "EAST") else box[2]) <= end + 1e-3 for box in fillers[edge])
                if end - start < 1e-3 or not filled:
                    abutting.append(f"{left[1]} and {right[1]}")
        report.result(f"supply pad spacing {edge}", not abutting,
                      "no two supply pads without a filler between them" if not abutting else f"{abutting[0]} abut")


# SCAN CHAINS
# Repair may put buffers or inverter pairs between a flop and the next scan
# input, so the trace passes through both and counts the inversions.
def trace_chain(layout, start_net, lockup_cell, end_pin):
    flops = []
    lockups = 0
    net = start_net
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        loads = []
        pending = [(net, 0)]
        while pending:
            current, parity = pending.pop()
            for comp, pin in layout.nets.get(current, []):
                if comp == "PIN":
                    continue
                master = layout.components[comp]["master"]
                if master.startswith(BUFFER_PREFIXES) and pin == "A":
                    pending.append((layout.pin_net.get((comp, "X")), parity))
                elif master.startswith(INVERTER_PREFIXES) and pin == "A":
                    pending.append((layout.pin_net.get((comp, "Y")), 1 - parity))
                elif (pin == "SCD" and master.startswith("sg13g2_sdf")) or (pin == "D" and master == lockup_cell) \
                        or (comp, pin) == end_pin:
                    loads.append((comp, pin, parity))
        if any((comp, pin) == end_pin for comp, pin, parity in loads):
            return flops, lockups, None
        if len(loads) != 1:
            return flops, lockups, f"{len(loads)} scan loads on net {net}"
        comp, pin, parity = loads[0]
        if parity:
            return flops, lockups, f"an odd number of inverters ahead of {comp}/{pin}"
        if pin == "D":
            lockups += 1
        else:
            flops.append(comp)
        net = layout.pin_net.get((comp, "Q"))
    return flops, lockups, f"chain stops at net {net}"


def check_scan(report, layout, masters, settings):
    count = int(settings["SCAN_CHAINS"])
    balance = int(settings["SCAN_BALANCE"])
    lockup_cell = settings["LOCKUP_CELL"]
    flops = scan_flops(layout)
    clocks = clock_domains(layout, masters, flops)
    crossing = first_stages(layout, masters, clocks)
    lengths = []
    covered = set()
    for index in range(count):
        head = [comp for comp, pin in layout.nets.get(f"scan_in[{index}]", []) if comp != "PIN" and pin == "pad"]
        tail = [comp for comp, pin in layout.nets.get(f"scan_out[{index}]", []) if comp != "PIN" and pin == "pad"]
        if not head or not tail:
            report.result(f"scan chain {index}", False, f"no pad on scan_in[{index}] or scan_out[{index}]")
            continue
        # The chain ends at the A input of the gate that drives the scan output pad.
        gates = [comp for comp, pin in layout.nets.get(layout.pin_net.get((tail[0], "c2p")), [])
                 if comp != "PIN" and pin == "X" and layout.components[comp]["master"] == settings["SCAN_OUT_GATE_CELL"]]
        if len(gates) != 1:
            report.result(f"scan chain {index}", False, f"no {settings['SCAN_OUT_GATE_CELL']} drives the scan_out[{index}] pad")
            continue
        chain, lockups, problem = trace_chain(layout, layout.pin_net.get((head[0], "p2c")),
                                              lockup_cell, (gates[0], "A"))
        if problem:
            report.result(f"scan chain {index}", False, f"after {len(chain)} flops: {problem}")
            continue
        roots = [clocks[flop][0] for flop in chain]
        changes = sum(1 for left, right in zip(roots, roots[1:]) if left != right)
        together = len(set(roots)) == 1 + changes
        # Within a clock, falling-edge flops may only lead their segment.
        late_falling = [right for left, right in zip(chain, chain[1:])
                        if clocks[right][1] and clocks[left][0] == clocks[right][0] and not clocks[left][1]]
        late_falling += [right for left, right in zip(chain, chain[1:])
                         if clocks[right][1] and clocks[left][0] != clocks[right][0]]
        report.result(f"scan chain {index}", together and changes == lockups and not late_falling,
                      f"{len(chain)} flops, {1 + changes} clock segments, {lockups} lockup latches"
                      + ("" if together else ", a clock split into several segments")
                      + (f", falling-edge flop {late_falling[0]} behind a rising one" if late_falling else ""))
        report.result(f"scan chain {index} end", chain[-1] not in crossing,
                      f"ends on {chain[-1]}" + (", a synchronizer first stage" if chain[-1] in crossing else ""))
        lengths.append(len(chain))
        covered.update(chain)
    if len(lengths) == count:
        report.result("scan balance", max(lengths) - min(lengths) <= balance,
                      f"lengths {lengths}, allowed spread {balance}")
    report.result("scan coverage", covered == set(flops), f"{len(covered)} of {len(flops)} scan flops on a chain")


# ROUTING LAYERS
def check_layers(report, layout, settings):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
    report.result("signal layer range", ok, f"{low} to {high}, allowed Metal1 to Metal5")
    above = sorted(net for net, layers in layout.routed_layers.items()
                   if net not in layout.special_nets and layers - set(SIGNAL_LAYERS))
    report.result("signal wires", not above, f"{len(above)} signal nets with wires above Metal5"
                  + (f", such as {above[0]}" if above else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan with the full netlist")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--plan", required=True, help="plan.json from floorplan.py")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "config.mk"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [expand(settings[name], settings) for name in ("TECH_LEF", "SC_LEF", "IO_LEF", "BONDPAD_LEF")]
    lefs += expand(settings["MACRO_LEFS"], settings).split()
    missing = [path for path in lefs + [args.floorplan, args.placed, args.plan] if not os.path.exists(path)]
    if missing:
        sys.exit(f"check_floorplan: missing input {missing[0]}")
    masters = read_lef_pins(lefs)
    plan = json.load(open(args.plan))
    report = Report()

    check_utilization(report, Def(args.floorplan), masters, plan, settings)
    placed = Def(args.placed)
    check_macros(report, placed, masters, plan, settings)
    check_pads(report, placed, masters, plan)
    check_scan(report, placed, masters, settings)
    check_layers(report, placed, settings)

    if report.failures:
        sys.exit(f"check_floorplan: {report.failures} checks failed")
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
