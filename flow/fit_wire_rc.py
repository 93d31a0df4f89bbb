#!/usr/bin/env python3
"""Fit the wire estimates of the layout stages to the extraction of a routed layout.

The stages estimate wires in two ways. From a placement, each net is a Steiner tree with one resistance and
one capacitance per micron, set apart for signal and clock nets. From global routes, each piece of wire takes
the resistance and capacitance per micron of its layer, and each via the resistance of its cut layer. This
script fits both sets of figures to one routed layout:

* per layer: the capacitance and resistance per micron that best give each net's total capacitance and total
  resistance in the extraction from the metal the net has on each layer of the DEF (least squares over all
  routed nets), with each via layer's resistance per cut as a further unknown of the resistance fit;
* per kind of net: the capacitance and resistance per micron of Steiner length, the estimate's own length of
  the net from a placement estimate made on the same layout with one ohm and one femtofarad a micron, summed
  over the signal nets and over the clock nets.

The extraction is the typical (nominal) one. The corners scale capacitance as sign-off does: 1.12 at slow and
0.88 at fast, with resistance nominal at every corner. The script writes a Tcl file with the figures and a
summary of the fit with the residuals. It fails where a file is missing, a line cannot be read, or too few
nets share a layer to fit it.
"""
import argparse
import hashlib
import math
import re
import sys

import numpy as np

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUT_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}
# Layers that hold fewer microns than this over all nets get no figure of their own.
MIN_LAYER_MICRONS = 1000.0
MIN_VIAS = 100


def fail(message):
    sys.exit(f"fit_wire_rc: {message}")


def unescape(name):
    return name.replace("\\", "")


def lef_vias(path):
    """Cut layer and cut count of each VIA of a LEF."""
    vias = {}
    name = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0].upper() == "VIA" and len(words) >= 2 and name is None:
                name, layer = words[1], None
                vias[name] = [None, 0]
            elif name is not None and words[0] == "LAYER":
                layer = words[1].rstrip(";")
            elif name is not None and words[0] == "RECT" and layer in CUT_LAYERS:
                vias[name][0] = layer
                vias[name][1] += 1
            elif name is not None and words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
    return {key: tuple(value) for key, value in vias.items() if value[0] is not None}


def def_tokens(path, section):
    """The tokens of one section of a DEF, from its header to its END line."""
    tokens = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return tokens
            tokens.extend(line.split())
    if not inside:
        fail(f"{path} has no {section} section")
    fail(f"{path}: {section} section does not end")


def def_generated_vias(path):
    vias = {}
    tokens = def_tokens(path, "VIAS")
    statement = []
    for token in tokens:
        if token == ";":
            if statement and statement[0] == "-":
                name = statement[1]
                layer = None
                cuts = 1
                if "+LAYERS" in statement or "LAYERS" in statement:
                    index = statement.index("LAYERS")
                    layer = statement[index + 2]
                if "ROWCOL" in statement:
                    index = statement.index("ROWCOL")
                    cuts = int(statement[index + 1]) * int(statement[index + 2])
                if layer is None:
                    fail(f"generated via {name} has no LAYERS")
                vias[name] = (layer, cuts)
            statement = []
        else:
            statement.append(token)
    return vias


def def_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    fail(f"{path} has no UNITS line")


def def_nets(path, vias):
    """Per net: its use, microns on each routing layer and via instances of each cut layer by cut count."""
    dbu = def_units(path)
    nets = {}
    tokens = def_tokens(path, "NETS")
    skip_one = {"SHAPE", "STYLE", "TAPERRULE", "MASK", "VIRTUAL"}
    skip_none = {"TAPER"}
    index = 0
    count = len(tokens)
    while index < count:
        if tokens[index] != "-":
            fail(f"unexpected token {tokens[index]!r} in NETS")
        name = unescape(tokens[index + 1])
        index += 2
        net = {"use": "SIGNAL", "length": dict.fromkeys(ROUTING_LAYERS, 0.0),
               "vias": dict.fromkeys(CUT_LAYERS, 0.0), "cuts": dict.fromkeys(CUT_LAYERS, 0)}
        layer = None
        last = None
        while index < count and tokens[index] != ";":
            token = tokens[index]
            if token == "(":
                if layer is None:
                    # a connection ( inst pin )
                    index = tokens.index(")", index) + 1
                    continue
                x, y = tokens[index + 1], tokens[index + 2]
                close = index + 3
                if tokens[close] != ")":
                    close += 1
                if tokens[close] != ")":
                    fail(f"net {name}: unreadable point near token {index}")
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None and layer is not None and last_layer == layer:
                    net["length"][layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
                last = (x, y)
                last_layer = layer
                index = close + 1
                continue
            if token == "+":
                keyword = tokens[index + 1]
                if keyword == "USE":
                    net["use"] = tokens[index + 2]
                    index += 3
                elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    layer = tokens[index + 2]
                    if layer not in net["length"]:
                        fail(f"net {name}: unknown routing layer {layer}")
                    last = None
                    last_layer = layer
                    index += 3
                elif keyword in ("NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN"):
                    index += 3
                else:
                    fail(f"net {name}: unread keyword + {keyword}")
                continue
            if token == "NEW":
                layer = tokens[index + 1]
                if layer not in net["length"]:
                    fail(f"net {name}: unknown routing layer {layer}")
                last = None
                last_layer = layer
                index += 2
                continue
            if token == "RECT":
                # a patch of metal at the last point: ( dx0 dy0 dx1 dy1 )
                index += 7
                continue
            if token in skip_one:
                index += 2
                continue
            if token in skip_none:
                index += 1
                continue
            if token in vias:
                cut, cuts = vias[token]
                net["vias"][cut] += 1.0 / cuts
                net["cuts"][cut] += 1
                below, above = CUT_LAYERS[cut]
                layer = above if layer == below else below
                last_layer = layer
                index += 1
                continue
            fail(f"net {name}: unread token {token!r}")
        index += 1
        nets[name] = net
    return nets


def spef_nets(path):
    """Total capacitance (fF) and summed resistance (ohms) of each net of a SPEF."""
    units = {}
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head in ("*C_UNIT", "*R_UNIT"):
                value, unit = float(words[1]), words[2].upper()
                scale = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}.get(unit)
                if scale is None:
                    fail(f"{path}:{number}: unit {unit}")
                units[head] = value * scale
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                if "*C_UNIT" not in units or "*R_UNIT" not in units:
                    fail(f"{path}: units missing before the first net")
                name = unescape(names.get(words[1], words[1]))
                current = nets.setdefault(name, [float(words[2]) * units["*C_UNIT"], 0.0])
                section = None
            elif head in ("*CONN", "*CAP"):
                section = head
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                current = None
                section = None
            elif section == "map" and re.fullmatch(r"\*\d+", head) and len(words) == 2:
                names[head] = words[1]
            elif section == "map" and head.startswith("*"):
                section = None
            elif section == "res" and current is not None:
                if len(words) != 4:
                    fail(f"{path}:{number}: unread resistor line")
                current[1] += float(words[3]) * units["*R_UNIT"]
    if not nets:
        fail(f"{path} holds no net")
    return nets


def least_squares(rows, targets, names):
    matrix = np.array(rows)
    vector = np.array(targets)
    solution, _, rank, _ = np.linalg.lstsq(matrix, vector, rcond=None)
    if rank < len(names):
        fail(f"the fit of {', '.join(names)} is not determined (rank {rank})")
    for name, value in zip(names, solution):
        if value <= 0:
            fail(f"the fit gives {name} a figure of {value:.4g}, which is not positive")
    predicted = matrix @ solution
    return solution, predicted


def residual_summary(predicted, targets):
    predicted = np.array(predicted)
    targets = np.array(targets)
    error = (predicted - targets) / np.maximum(targets, 1e-12)
    total = (predicted.sum() - targets.sum()) / targets.sum()
    return (f"sum {100 * total:+.2f}%, median net {100 * np.median(error):+.2f}%, "
            f"nets within 10% {100 * np.mean(np.abs(error) < 0.10):.1f}%")


def md5(path):
    with open(path, "rb") as handle:
        return hashlib.md5(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--spef", required=True, help="its typical extraction, as sign-off makes it")
    parser.add_argument("--estimate-spef", required=True,
                        help="placement estimate of the same layout at 1 ohm and 1 fF a micron")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tcl", required=True, help="Tcl file to write")
    parser.add_argument("--summary", required=True, help="summary to write")
    parser.add_argument("--slow-scale", type=float, default=1.12)
    parser.add_argument("--fast-scale", type=float, default=0.88)
    args = parser.parse_args()

    vias = lef_vias(args.tech_lef)
    vias.update(def_generated_vias(args.def_file))
    layout = def_nets(args.def_file, vias)
    extracted = spef_nets(args.spef)
    estimated = spef_nets(args.estimate_spef)

    shared = sorted(name for name, net in layout.items()
                    if name in extracted and sum(net["length"].values()) > 0)
    if len(shared) < 0.9 * len([net for net in layout.values() if sum(net["length"].values()) > 0]):
        fail(f"only {len(shared)} routed nets of the DEF are in {args.spef}")

    totals = {layer: sum(layout[name]["length"][layer] for name in shared) for layer in ROUTING_LAYERS}
    layers = [layer for layer in ROUTING_LAYERS if totals[layer] >= MIN_LAYER_MICRONS]
    via_totals = {cut: sum(layout[name]["cuts"][cut] for name in shared) for cut in CUT_LAYERS}
    cuts = [cut for cut in CUT_LAYERS if via_totals[cut] >= MIN_VIAS]

    # Capacitance per micron of each layer.
    rows = [[layout[name]["length"][layer] for layer in layers] for name in shared]
    caps = [extracted[name][0] for name in shared]
    layer_cap, predicted_cap = least_squares(rows, caps, [f"{layer} capacitance" for layer in layers])
    # Resistance per micron of each layer and per cut of each via layer.
    rows = [[layout[name]["length"][layer] for layer in layers] + [layout[name]["vias"][cut] for cut in cuts]
            for name in shared]
    res = [extracted[name][1] for name in shared]
    names = [f"{layer} resistance" for layer in layers] + [f"{cut} resistance" for cut in cuts]
    layer_res, predicted_res = least_squares(rows, res, names)

    # Per layer again over the clock nets alone. Placement estimates give clock nets the figures of the layers
    # they would take and signal nets those of their kind, so these serve the stages that estimate from a
    # placement, where the tree's wider spacing on its upper levels would otherwise read as the signal nets'
    # crowding.
    clock_nets = [name for name in shared if layout[name]["use"] == "CLOCK"]
    clock_totals = {layer: sum(layout[name]["length"][layer] for name in clock_nets) for layer in layers}
    clock_layers = [layer for layer in layers if clock_totals[layer] >= MIN_LAYER_MICRONS]
    if len(clock_layers) != len(layers):
        fail(f"clock nets have under {MIN_LAYER_MICRONS:.0f} um on "
             f"{', '.join(layer for layer in layers if layer not in clock_layers)}")
    rows = [[layout[name]["length"][layer] for layer in layers] for name in clock_nets]
    clock_caps = [extracted[name][0] for name in clock_nets]
    clock_cap, predicted_clock_cap = least_squares(rows, clock_caps, [f"{layer} clock capacitance" for layer in layers])
    rows = [[layout[name]["length"][layer] for layer in layers] + [layout[name]["vias"][cut] for cut in cuts]
            for name in clock_nets]
    clock_ohms = [extracted[name][1] for name in clock_nets]
    clock_res, predicted_clock_res = least_squares(rows, clock_ohms, names)

    # Per micron of the placement estimate's Steiner length, by kind of net.
    kinds = {}
    for kind in ("SIGNAL", "CLOCK"):
        members = [name for name in shared if layout[name]["use"] == kind and name in estimated
                   and estimated[name][0] > 0]
        if len(members) < 50:
            fail(f"only {len(members)} {kind.lower()} nets are in both extractions")
        steiner = sum(estimated[name][0] for name in members)
        routed = sum(sum(layout[name]["length"].values()) for name in members)
        cap = sum(extracted[name][0] for name in members)
        resistance = sum(extracted[name][1] for name in members)
        steiner_res = sum(estimated[name][1] for name in members)
        if abs(steiner_res - steiner) > 1e-3 * steiner:
            fail(f"the estimate of {kind.lower()} nets was not made at 1 ohm and 1 fF a micron")
        per_net = [extracted[name][0] / estimated[name][0] for name in members]
        # Resistance: the slope of a line through each net's resistance against its Steiner length. The
        # line's intercept is the vias at the net's pins, which the placement estimate has no place for;
        # spread over the microns, as a ratio of sums would, they would give long nets several times their
        # resistance.
        lengths = np.array([estimated[name][0] for name in members])
        ohms = np.array([extracted[name][1] for name in members])
        slope, intercept = np.polyfit(lengths, ohms, 1)
        if slope <= 0:
            fail(f"the resistance of {kind.lower()} nets does not grow with their length")
        # Capacitance: for signal nets the ratio of the sums, which keeps the total load of the many short nets.
        # A clock tree's delay lies in its long nets, which have the tree's wider spacing on their upper
        # levels and less capacitance a micron than its leaf nets, so for clock nets the slope is taken.
        farads = np.array([extracted[name][0] for name in members])
        cap_slope, cap_intercept = np.polyfit(lengths, farads, 1)
        cap_figure = cap / steiner if kind == "SIGNAL" else cap_slope
        kinds[kind] = {"nets": len(members), "steiner": steiner, "routed": routed, "cap_ratio": cap / steiner,
                       "cap_slope": cap_slope, "cap_intercept": cap_intercept,
                       "cap": cap_figure, "res": slope, "res_intercept": intercept,
                       "res_ratio": resistance / steiner,
                       "spread": (np.percentile(per_net, 10), np.median(per_net), np.percentile(per_net, 90))}

    source = f"{args.def_file} (md5 {md5(args.def_file)}) and {args.spef}"
    lines = [
        "# Generated by flow/fit_wire_rc.py; do not edit. Remake it with 'make fit-wire-rc'.",
        f"# Fitted to {len(shared)} routed nets of the layout whose final DEF has md5 {md5(args.def_file)},",
        "# against its typical extraction, made as sign-off makes it. Units: kilohm and picofarad a micron,",
        "# kilohm a via cut. Capacitance is scaled as sign-off scales it at each corner, resistance is not.",
        "",
        "# Per layer, for estimates from global routes: least squares over each net's metal on the layer.",
        "set fitted_layer_rc {",
    ]
    for layer, cap, resistance in zip(layers, layer_cap, layer_res[:len(layers)]):
        lines.append(f"  {layer} {resistance / 1e3 / 1.0:.5e} {cap / 1e3:.5e}")
    lines.append("}")
    lines.append("# Per layer over the clock nets alone, for estimates from a placement, which give clock nets the")
    lines.append("# figures of their layers.")
    lines.append("set fitted_clock_layer_rc {")
    for layer, cap, resistance in zip(layers, clock_cap, clock_res[:len(layers)]):
        lines.append(f"  {layer} {resistance / 1e3:.5e} {cap / 1e3:.5e}")
    lines.append("}")
    lines.append("# Per via cut, from the fit of each net's resistance over all nets.")
    lines.append("set fitted_via_rc {")
    for cut, resistance in zip(cuts, layer_res[len(layers):]):
        lines.append(f"  {cut} {resistance / 1e3:.5e}")
    lines.append("}")
    lines.append("# Per micron of the placement estimate's Steiner length: capacitance as the ratio of the sums over")
    lines.append("# the signal nets, detours and vias included, and as the slope against length for clock nets; resistance")
    lines.append("# as the slope against length, which leaves out the vias at each net's pins.")
    lines.append("set fitted_wire_rc {")
    for kind, figures in kinds.items():
        lines.append(f"  {kind.lower()} {figures['res'] / 1e3:.5e} {figures['cap'] / 1e3:.5e}")
    lines.append("}")
    lines.append(f"set fitted_corner_scale {{slow {args.slow_scale} typical 1.0 fast {args.fast_scale}}}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    summary = [f"fit of wire estimates to {source}", f"nets fitted: {len(shared)}"]
    summary.append("layer       microns   ohm/um   fF/um")
    for layer, cap, resistance in zip(layers, layer_cap, layer_res[:len(layers)]):
        summary.append(f"{layer:10s} {totals[layer]:9.0f} {resistance:8.4f} {cap:7.4f}")
    for layer in ROUTING_LAYERS:
        if layer not in layers:
            summary.append(f"{layer:10s} {totals[layer]:9.0f}  not fitted (under {MIN_LAYER_MICRONS:.0f} um)")
    summary.append("via layer     cuts  ohm/cut")
    for cut, resistance in zip(cuts, layer_res[len(layers):]):
        summary.append(f"{cut:10s} {via_totals[cut]:7d} {resistance:8.2f}")
    for cut in CUT_LAYERS:
        if cut not in cuts:
            summary.append(f"{cut:10s} {via_totals[cut]:7d}  not fitted (under {MIN_VIAS} cuts)")
    summary.append(f"clock nets alone: {len(clock_nets)}")
    for layer, cap, resistance in zip(layers, clock_cap, clock_res[:len(layers)]):
        summary.append(f"{layer:10s} {clock_totals[layer]:9.0f} {resistance:8.4f} {cap:7.4f}")
    summary.append(f"clock capacitance by layer: {residual_summary(predicted_clock_cap, clock_caps)}")
    summary.append(f"capacitance by layer: {residual_summary(predicted_cap, caps)}")
    summary.append(f"resistance by layer and via: {residual_summary(predicted_res, res)}")
    for kind, figures in kinds.items():
        low, middle, high = figures["spread"]
        summary.append(f"{kind.lower()} nets: {figures['nets']}, Steiner {figures['steiner'] / 1e6:.3f} m, "
                       f"routed {figures['routed'] / 1e6:.3f} m (x{figures['routed'] / figures['steiner']:.3f}), "
                       f"{figures['res']:.4f} ohm/um (slope; intercept {figures['res_intercept']:.1f} ohm a net, "
                       f"ratio of sums {figures['res_ratio']:.4f}), {figures['cap']:.4f} fF/um of Steiner length "
                       f"(ratio of sums {figures['cap_ratio']:.4f}, slope {figures['cap_slope']:.4f} with "
                       f"{figures['cap_intercept']:.2f} fF a net) "
                       f"(net 10/50/90%: {low:.3f} {middle:.3f} {high:.3f} fF/um)")
    with open(args.summary, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
