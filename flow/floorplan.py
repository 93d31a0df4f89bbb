#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

# PAD PLAN
# Signals are listed in order along the edge (west and east bottom to top,
# north and south left to right), with the clock pad put in the middle slot.
SUPPLY_KINDS = ("VDD", "VSS", "IOVDD", "IOVSS")
SUPPLY_MASTERS = {
    "VDD": "sg13g2_IOPadVdd",
    "VSS": "sg13g2_IOPadVss",
    "IOVDD": "sg13g2_IOPadIOVdd",
    "IOVSS": "sg13g2_IOPadIOVss",
}


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


PAD_PLAN = {
    "WEST": {
        "clock": "vlink_clk",
        "signals": bus("vlink_data", 20),
        "supplies": {"VDD": 2, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
    },
    "NORTH": {
        "clock": "slink_clk",
        "signals": bus("slink_data", 20),
        "supplies": {"VDD": 2, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
    },
    "EAST": {
        "clock": "disp_clk",
        "signals": bus("disp_video", 10) + ["disp_hsync", "disp_vsync", "disp_de"],
        "supplies": {"VDD": 2, "VSS": 2, "IOVDD": 3, "IOVSS": 3},
    },
    "SOUTH": {
        "clock": "core_clk",
        "signals": bus("scan_in", 2) + ["scan_en", "test_mode", "rst_n"]
        + bus("scan_out", 2)
        + ["stat_vlink_sync", "stat_slink_sync", "stat_frame_lock", "stat_alarm"],
        "supplies": {"VDD": 2, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
    },
}


# LEF SIZES
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes["site:" + match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def snap_up(value, grid, origin=0.0):
    return origin + math.ceil(round((value - origin) / grid, 6)) * grid


def snap_down(value, grid, origin=0.0):
    return origin + math.floor(round((value - origin) / grid, 6)) * grid


def setting(name):
    if name not in os.environ:
        sys.exit(f"floorplan: setting {name} is missing from the environment")
    return os.environ[name]


# PAD SLOTS
def edge_slots(edge, plan):
    # Each kind is spread over the edge on its own, so that the I/O pairs of
    # the east edge sit among the drivers and not bunched at one end.
    shares = []
    for order, kind in enumerate(SUPPLY_KINDS):
        count = plan["supplies"].get(kind, 0)
        shares += [((index + 0.5) / count, order, kind) for index in range(count)]
    supplies = [kind for share, order, kind in sorted(shares)]
    count = len(plan["signals"]) + 1 + len(supplies)
    supply_slots = [math.floor((index + 0.5) * count / len(supplies)) for index in range(len(supplies))]
    free = [slot for slot in range(count) if slot not in supply_slots]
    centre = (count - 1) / 2
    clock_slot = min(free, key=lambda slot: (abs(slot - centre), slot))
    before = [slot for slot in free if slot < clock_slot]
    after = [slot for slot in free if slot > clock_slot]
    if len(before) + len(after) != len(plan["signals"]):
        sys.exit(f"floorplan: {edge} has {len(plan['signals'])} signals for {len(free) - 1} free slots")
    slots = [None] * count
    for slot, kind in zip(supply_slots, supplies):
        slots[slot] = ("supply", kind)
    slots[clock_slot] = ("signal", plan["clock"])
    for slot, port in zip(before + after, plan["signals"]):
        slots[slot] = ("signal", port)
    return slots


def main():
    parser = argparse.ArgumentParser(description="Derive the die, core, pads and macro places from the LEF sizes.")
    parser.add_argument("--tcl", required=True, help="Tcl file of the derived plan")
    parser.add_argument("--json", required=True, help="JSON file of the derived plan")
    args = parser.parse_args()

    lefs = [setting("TECH_LEF"), setting("SC_LEF"), setting("IO_LEF"), setting("BONDPAD_LEF")] + setting("MACRO_LEFS").split()
    sizes = lef_sizes(lefs)
    site_width, row_height = sizes["site:" + setting("PLACE_SITE")]
    pad_width, pad_height = sizes["sg13g2_IOPadIn"]
    corner_width = sizes[setting("IO_CORNER")][0]
    bondpad = sizes[setting("IO_BONDPAD_NAME")][1]
    sealring = float(setting("IO_SEALRING_OFFSET"))
    core_margin = float(setting("CORE_MARGIN"))
    halo = float(setting("MACRO_PLACE_HALO"))

    # DIE AND CORE
    # The die is square and sized by the core that the cells need. The pads of
    # the longest edge must fit between its corners.
    most_pads = max(len(plan["signals"]) + 1 + sum(plan["supplies"].values()) for plan in PAD_PLAN.values())
    io_offset = bondpad + sealring
    die = float(setting("DIE_SIZE"))
    ring = die - 2 * io_offset
    pad_row = ring - 2 * corner_width
    if most_pads * pad_width > pad_row:
        sys.exit(f"floorplan: {most_pads} pads of {pad_width:g} um do not fit the {pad_row:g} um between the corners")
    inner = io_offset + pad_height
    core_llx = snap_up(inner + core_margin, site_width)
    core_lly = snap_up(inner + core_margin, row_height)
    core_urx = core_llx + snap_down(die - inner - core_margin - core_llx, site_width)
    core_ury = core_lly + snap_down(die - inner - core_margin - core_lly, row_height)

    # PAD LOCATIONS
    pads = {}
    for edge, plan in PAD_PLAN.items():
        slots = edge_slots(edge, plan)
        pitch = pad_row / len(slots)
        start = io_offset + corner_width
        entries = []
        for index, (kind, name) in enumerate(slots):
            location = start + round(index * pitch + (pitch - pad_width) / 2)
            entries.append({"kind": kind, "name": name, "location": location,
                            "master": SUPPLY_MASTERS.get(name) if kind == "supply" else None})
        for left, right in zip(entries, entries[1:]):
            gap = right["location"] - left["location"] - pad_width
            if left["kind"] == right["kind"] == "supply" and gap < 1:
                sys.exit(f"floorplan: supply pads abut on {edge} with no room for a filler")
        pads[edge] = entries

    # WARP WINDOW
    window_width, window_height = sizes[setting("WINDOW_MACRO")]
    spine = float(setting("WINDOW_SPINE"))
    channel = float(setting("WINDOW_CHANNEL"))
    block_width = 2 * window_width + spine
    block_x = snap_down(core_urx - float(setting("WINDOW_EAST_STRIP")) - block_width, site_width)
    columns = [block_x, snap_up(block_x + window_width + spine, site_width)]
    rows = [core_lly]
    rows.append(snap_up(rows[0] + window_height + channel, row_height, core_lly))
    rows.append(snap_up(rows[1] + window_height + 2 * halo, row_height, core_lly))
    rows.append(snap_up(rows[2] + window_height + channel, row_height, core_lly))
    macros = []
    for macro in range(2):
        for bank in range(4):
            row = 2 * macro + bank % 2
            macros.append({"unit": "window", "name": f"bank{bank}_m{macro}",
                           "master": setting("WINDOW_MACRO"),
                           "x": columns[bank // 2], "y": rows[row],
                           "orient": "MX" if row % 2 == 0 else "R0",
                           "width": window_width, "height": window_height})
    window_top = rows[3] + window_height
    window_right = columns[1] + window_width

    # ELASTIC BUFFERS
    buffer_width, buffer_height = sizes[setting("BUFFER_MACRO")]
    vbuf_low = snap_up(window_top + float(setting("VBUF_GAP")), row_height, core_lly)
    vbuf_high = snap_up(vbuf_low + buffer_height + float(setting("VBUF_CHANNEL")), row_height, core_lly)
    macros.append({"unit": "vbuf", "name": "mem0", "master": setting("BUFFER_MACRO"),
                   "x": block_x, "y": vbuf_low, "orient": "MX",
                   "width": buffer_width, "height": buffer_height})
    macros.append({"unit": "vbuf", "name": "mem1", "master": setting("BUFFER_MACRO"),
                   "x": block_x, "y": vbuf_high, "orient": "R0",
                   "width": buffer_width, "height": buffer_height})
    sbuf_y = snap_down(core_ury - float(setting("SBUF_BAND")) - buffer_height, row_height, core_lly)
    pair_width = 2 * buffer_width + float(setting("SBUF_GAP"))
    sbuf_x = snap_down((core_llx + core_urx - pair_width) / 2, site_width)
    for index in range(2):
        macros.append({"unit": "sbuf", "name": f"mem{index}", "master": setting("BUFFER_MACRO"),
                       "x": snap_down(sbuf_x + index * (buffer_width + float(setting("SBUF_GAP"))), site_width),
                       "y": sbuf_y, "orient": "R0",
                       "width": buffer_width, "height": buffer_height})
    for macro in macros:
        macro["x"] = round(macro["x"], 3)
        macro["y"] = round(macro["y"], 3)

    # CHANNELS, SPINE AND MOUTHS
    mouth = float(setting("CHANNEL_MOUTH"))
    channels = {
        "window_channel1": (block_x, rows[0] + window_height + halo, window_right, rows[1] - halo),
        "window_channel2": (block_x, rows[2] + window_height + halo, window_right, rows[3] - halo),
        "vbuf_channel": (block_x, vbuf_low + buffer_height + halo, block_x + buffer_width, vbuf_high - halo),
    }
    spine_box = (columns[0] + window_width + halo, core_lly, columns[1] - halo, window_top)

    blockages = []
    for x1, y1, x2, y2 in channels.values():
        blockages.append((x1, y1, x1 + mouth, y2))
        blockages.append((x2 - mouth, y1, x2, y2))
    blockages = [tuple(round(value, 3) for value in box) for box in blockages]

    # UNIT FENCE
    # The coordinate engine sits above the spine's north end, east of the
    # video buffer, so that only per-pixel coordinates run down the spine.
    # The stage sizes the fence from the engine's cells, within these bounds.
    spine_centre = (spine_box[0] + spine_box[2]) / 2
    fence = (block_x + buffer_width + halo, window_top + halo, core_urx, sbuf_y - halo, spine_centre)

    plan = {
        "die": [0.0, 0.0, die, die],
        "core": [round(core_llx, 3), round(core_lly, 3), round(core_urx, 3), round(core_ury, 3)],
        "io_offset": io_offset,
        "pad_size": [pad_width, pad_height],
        "pads": pads,
        "macros": macros,
        "halo": halo,
        "blockages": blockages,
        "channels": {name: [round(value, 3) for value in box] for name, box in channels.items()},
        "spine": [round(value, 3) for value in spine_box],
        "window": [block_x, core_lly, round(window_right, 3), round(window_top, 3)],
        "fence": [round(value, 3) for value in fence],
    }
    with open(args.json, "w") as stream:
        json.dump(plan, stream, indent=1)

    # TCL PLAN
    lines = [f"set plan(die) {{{' '.join(map(str, plan['die']))}}}",
             f"set plan(core) {{{' '.join(map(str, plan['core']))}}}",
             f"set plan(io_offset) {io_offset}",
             f"set plan(pad_height) {pad_height}",
             f"set plan(bondpad) {bondpad}",
             f"set plan(halo) {halo}"]
    for edge, entries in pads.items():
        items = " ".join(f"{{{entry['kind']} {entry['name']} {entry['location']}}}" for entry in entries)
        lines.append(f"set plan(pads,{edge}) {{{items}}}")
    items = " ".join(f"{{{macro['unit']} {macro['name']} {macro['master']} {macro['x']} {macro['y']} {macro['orient']}}}"
                     for macro in macros)
    lines.append(f"set plan(macros) {{{items}}}")
    regions = dict(plan["channels"], spine=plan["spine"])
    lines.append("set plan(regions) {" + " ".join(f"{{{name} {{{' '.join(map(str, box))}}}}}"
                                                  for name, box in regions.items()) + "}")
    lines.append(f"set plan(fence) {{{' '.join(str(round(value, 3)) for value in fence)}}}")
    lines.append("set plan(blockages) {" + " ".join("{" + " ".join(map(str, box)) + "}" for box in blockages) + "}")
    with open(args.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # FIGURES
    core_width = core_urx - core_llx
    core_height = core_ury - core_lly
    macro_area = sum(macro["width"] * macro["height"] for macro in macros)
    print(f"pad ring        {ring:.1f} um ({most_pads} pads of {pad_width:.0f} um in {pad_row:.0f} um, corners of {corner_width:.0f} um)")
    print(f"die             {die:.1f} x {die:.1f} um (bond pad {bondpad:.0f} um, seal ring offset {sealring:.0f} um)")
    print(f"core            {core_width:.2f} x {core_height:.2f} um, {core_width * core_height / 1e6:.3f} mm2")
    print(f"macros          {len(macros)}, {macro_area / 1e6:.3f} mm2, {100 * macro_area / (core_width * core_height):.1f}% of the core")
    print(f"warp window     {window_right - block_x:.1f} x {window_top - core_lly:.1f} um, east strip {core_urx - window_right:.1f} um")


if __name__ == "__main__":
    main()
