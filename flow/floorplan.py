#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import sys

IO_SEALRING = 70.0
IO_BONDPAD = 70.0
IO_LENGTH = 180.0
IO_WIDTH = 80.0
IO_CORNER = 180.0
PADS_PER_SIDE = 20
# core ring between the pads and the core
RING_MARGIN = 50.0
HALO = 40.0
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MANUFACTURING_GRID = 0.005

# the core was sized for this utilization (cells and macros over the core) until the
# RTL freeze; the outline is now frozen: a core side of 1798.5 um gives the core of
# 1798.56 x 1799.28 um and the die of 2,540 um that 52% gave for the frozen design
UTILIZATION = 0.52
FROZEN_CORE_SIDE = 1798.5

# density targets before the clock tree; the equalizer's decision feedback,
# added at the frozen outline, raised them from 60% and 50%
CHANNEL_DENSITY = 0.65
BAND_DENSITY = 0.55

# buffers and resizing before the clock tree, on top of the synthesized area
REPAIR_ALLOWANCE = 1.10

# least heights, enlarged where the netlist needs more
LEAST_CHANNEL = 2 * HALO + 100.0
LEAST_NORTH_BAND = HALO + 150.0

# units and memory wrappers by region; a wrapper's read register sits beside its macro
UNITS = {
    "channel": ["u_smp_if", "u_canceller", "u_equalizer", "u_fs_arb0", "u_fs_arb1",
                "u_bb0", "u_bb1", "u_fs0", "u_fs1"],
    "north": ["u_gap_acc", "u_solver", "u_out_queue", "u_ac", "u_oq"],
    "south": ["u_cfg_ring", "u_mbist", "u_resets", "u_ps"],
}

# nets with more pins than this (clocks, resets, enables) say nothing about where a cell belongs
LOCAL_NET_PINS = 24

# key: (master, region, column, orientation); R0 has the pins on the south edge
MACROS = {
    "u_ps": ("RM_IHPSG13_1P_256x16_c2_bm_bist", "south_band", "middle", "MX"),
    "u_bb0": ("RM_IHPSG13_2P_512x32_c2_bm_bist", "south_strip", "west", "MX"),
    "u_fs0": ("RM_IHPSG13_2P_256x32_c2_bm_bist", "south_strip", "east", "MX"),
    "u_bb1": ("RM_IHPSG13_2P_512x32_c2_bm_bist", "north_strip", "west", "R0"),
    "u_fs1": ("RM_IHPSG13_2P_256x32_c2_bm_bist", "north_strip", "east", "R0"),
    "u_ac": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "north_band", "west", "R0"),
    "u_oq": ("RM_IHPSG13_2P_256x32_c2_bm_bist", "north_band", "east", "R0"),
}

# pad order: west and east from south to north, north and south from west to east
SAMPLE_BUS = (["smp_gap_end[0]", "smp_gap_end[1]", "smp_gate[0]", "smp_gate[1]", "smp_chan"]
              + ["smp_data[%d]" % bit for bit in range(8)] + ["clk_smp"]
              + ["smp_data[%d]" % bit for bit in range(8, 20)])
MAC_BUS = (["mac_valid", "mac_chan", "mac_sob", "mac_eob", "mac_inv[0]"]
           + ["mac_data[%d]" % bit for bit in range(7)] + ["clk_mac"]
           + ["mac_data[%d]" % bit for bit in range(7, 16)] + ["mac_inv[1]"])
SOUTH_SIGNALS = ["clk_core", "rst_n", "clk_cfg", "cfg_in", "cfg_frame", "cfg_out", "test_mode",
                 "scan_en", "bist_en", "scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"]


def side_orders():
    west_signals = SAMPLE_BUS[:18]
    north_sample = SAMPLE_BUS[18:]
    east_signals = MAC_BUS[:15]
    # the MAC bus continues round the north-east corner, so it runs east to west on the north side
    north_mac = list(reversed(MAC_BUS[15:]))
    west = west_signals[:6] + ["vdd"] + west_signals[6:12] + ["vss"] + west_signals[12:]
    north = (north_sample[:3] + ["vdd"] + north_sample[3:6] + ["vss"] + north_sample[6:]
             + north_mac[:2] + ["vdd"] + north_mac[2:5] + ["vss"] + north_mac[5:])
    east = east_signals[:5] + ["vdd"] + east_signals[5:10] + ["iovdd", "iovss"] + east_signals[10:] + ["vss"]
    south = (SOUTH_SIGNALS[:2] + ["vdd"] + SOUTH_SIGNALS[2:5] + ["vss"] + SOUTH_SIGNALS[5:7]
             + ["iovdd", "iovss"] + SOUTH_SIGNALS[7:9] + ["vdd"] + SOUTH_SIGNALS[9:11] + ["vss"]
             + SOUTH_SIGNALS[11:])
    return {"west": west, "north": north, "east": east, "south": south}


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def read_netlist(path):
    text = open(path).read()
    top = re.search(r"\bmodule\s+brx_chip\b(.*?)\bendmodule\b", text, re.S)
    if not top:
        sys.exit("floorplan: no module brx_chip in %s" % path)
    body = re.sub(r"//[^\n]*", "", top.group(1))
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    keywords = ("input", "output", "inout", "wire", "assign", "reg", "module", "supply0", "supply1")
    for match in pattern.finditer(body):
        master, name, ports = match.groups()
        if master in keywords:
            continue
        nets = []
        for content in re.findall(r"\.\s*[\w$]+\s*\((.*?)\)", ports, re.S):
            nets += [net for net in re.findall(r"\\\S+|[\w$\[\]:.']+", content) if "'" not in net]
        instances.append((name.lstrip("\\"), master, nets))
    return instances


def read_lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "RECT":
                box = [float(word) for word in words[1:5]]
                pins[macro].setdefault(pin, []).append(box)
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, pins


def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def unit_of(name):
    parts = re.split(r"[./]", name)
    if len(parts) < 3 or parts[0] != "u_core":
        return None
    for region, units in UNITS.items():
        if parts[1] in units:
            return region
    return None


def assign_regions(instances):
    # named cells go by their unit, the rest by the region that most of their neighbours hold
    region = {}
    members = {}
    for name, master, nets in instances:
        if master.startswith(("sg13g2_IOPad", "RM_IHPSG13")):
            continue
        label = unit_of(name)
        if label:
            region[name] = label
        for net in nets:
            members.setdefault(net, []).append(name)
    local = {net: names for net, names in members.items() if len(names) <= LOCAL_NET_PINS}
    neighbours = {}
    for names in local.values():
        for name in names:
            neighbours.setdefault(name, []).extend(names)
    pending = [name for name in neighbours if name not in region]
    while pending:
        decided = {}
        for name in pending:
            votes = {}
            for other in neighbours[name]:
                label = region.get(other)
                if label:
                    votes[label] = votes.get(label, 0) + 1
            if votes:
                decided[name] = max(sorted(votes), key=votes.get)
        if not decided:
            break
        region.update(decided)
        pending = [name for name in pending if name not in decided]
    return region


def macro_key(name):
    parts = re.split(r"[./]", name)
    for key in MACROS:
        if key in parts[:-1]:
            return key
    return None


def is_flop(master):
    return re.match(r"sg13g2_(s?dfrbpq?|sdfbbp)_\d", master) is not None


def scan_master(master):
    return re.sub(r"^sg13g2_dfrbp", "sg13g2_sdfrbp", master)


def build(args):
    sizes, lef_pins = read_lef_sizes(args.lef)
    areas = read_liberty_areas(args.liberty)
    instances = read_netlist(args.netlist)
    cell_region = assign_regions(instances)

    # pads by name
    pads = {}
    for name, master, _ in instances:
        if master.startswith("sg13g2_IOPad"):
            pads[name] = master
    orders = side_orders()
    counters = {"vdd": 0, "vss": 0, "iovdd": 0, "iovss": 0}
    pad_rows = {}
    used = set()
    supply_master = {"vdd": "sg13g2_IOPadVdd", "vss": "sg13g2_IOPadVss",
                     "iovdd": "sg13g2_IOPadIOVdd", "iovss": "sg13g2_IOPadIOVss"}
    for side in ("south", "east", "north", "west"):
        row = []
        for entry in orders[side]:
            if entry in counters:
                name = "u_pad_%s%d" % (entry, counters[entry])
                counters[entry] += 1
                if pads.get(name) != supply_master[entry]:
                    sys.exit("floorplan: supply pad %s missing or not a %s" % (name, supply_master[entry]))
            else:
                match = re.match(r"(\w+)\[(\d+)\]$", entry)
                name = "u_pad_%s_%s" % match.groups() if match else "u_pad_" + entry
                if name not in pads:
                    sys.exit("floorplan: no pad instance %s for port %s" % (name, entry))
            used.add(name)
            row.append((name, entry))
        pad_rows[side] = row
    unplaced = sorted(set(pads) - used)
    if unplaced:
        sys.exit("floorplan: pads without a place in the order: %s" % " ".join(unplaced))

    # macros by instance name and master
    macros = {}
    for name, master, _ in instances:
        key = macro_key(name)
        if master.startswith("RM_IHPSG13") and key:
            if MACROS[key][0] != master:
                sys.exit("floorplan: %s is a %s, planned as %s" % (name, master, MACROS[key][0]))
            if key in macros:
                sys.exit("floorplan: two macros for %s" % key)
            macros[key] = name
        elif master.startswith("RM_IHPSG13"):
            sys.exit("floorplan: macro %s is in no list" % name)
    missing = sorted(set(MACROS) - set(macros))
    if missing:
        sys.exit("floorplan: macros missing from the netlist: %s" % " ".join(missing))

    # unit areas, flops counted as their scan twins
    unit_area = {"channel": 0.0, "north": 0.0, "south": 0.0, "other": 0.0}
    flops = 0
    for name, master, _ in instances:
        if master.startswith(("sg13g2_IOPad", "RM_IHPSG13")):
            continue
        if master not in areas:
            sys.exit("floorplan: no Liberty area for %s" % master)
        area = areas[master]
        if is_flop(master):
            flops += 1
            area = areas.get(scan_master(master), area)
        unit_area[cell_region.get(name, "other")] += area

    # the top-level glue goes with the channel, where the sample path and the lanes meet
    channel_area = unit_area["channel"] + unit_area["other"]
    macro_area = sum(sizes[master][0] * sizes[master][1] for master, _, _, _ in MACROS.values())
    cells_area = sum(unit_area.values())
    pad_inner = IO_SEALRING + IO_BONDPAD + IO_LENGTH
    least_die = 2 * (IO_SEALRING + IO_BONDPAD + IO_CORNER) + PADS_PER_SIDE * IO_WIDTH
    if FROZEN_CORE_SIDE:
        core_side = FROZEN_CORE_SIDE
    else:
        core_side = max(math.sqrt((cells_area + macro_area) / UTILIZATION),
                        least_die - 2 * (pad_inner + RING_MARGIN))

    def macro_box(key):
        width, height = sizes[MACROS[key][0]]
        return width, height

    strip_height = max(macro_box("u_bb0")[1], macro_box("u_fs0")[1])
    north_height = max(macro_box("u_bb1")[1], macro_box("u_fs1")[1])

    def free_area(box, blocked):
        area = (box[2] - box[0]) * (box[3] - box[1])
        for other in blocked:
            x0, y0 = max(box[0], other[0]), max(box[1], other[1])
            x1, y1 = min(box[2], other[2]), min(box[3], other[3])
            if x1 > x0 and y1 > y0:
                area -= (x1 - x0) * (y1 - y0)
        return area

    def outline(core_side):
        core_width = math.ceil(core_side / SITE_WIDTH) * SITE_WIDTH
        core_height = math.ceil(core_side / ROW_HEIGHT) * ROW_HEIGHT
        die = math.ceil(max(core_width, core_height) + 2 * (pad_inner + RING_MARGIN))
        # the rows start on whole sites and rows counted from the die's origin
        core_x = snap((die - core_width) / 2, SITE_WIDTH)
        core_y = snap((die - core_height) / 2, ROW_HEIGHT)
        return die, [core_x, core_y, round(core_x + core_width, 3), round(core_y + core_height, 3)]

    def layout(channel, north_band):
        south_band = core[3] - core[1] - 2 * strip_height - channel - north_band
        south_strip_y = core[1] + round(south_band / ROW_HEIGHT) * ROW_HEIGHT
        north_strip_y = south_strip_y + math.ceil((strip_height + channel) / ROW_HEIGHT) * ROW_HEIGHT
        places = {}
        for key, (master, region, column, orient) in MACROS.items():
            width, height = sizes[master]
            if column == "west":
                x = core[0]
            elif column == "east":
                x = core[2] - width
            else:
                x = core[0] + (core[2] - core[0] - width) * 0.62
            if region == "south_band":
                y = core[1]
            elif region == "south_strip":
                # pins face north, so the top edges line up on the channel
                y = south_strip_y + math.ceil(strip_height / ROW_HEIGHT) * ROW_HEIGHT - height
            elif region == "north_strip":
                y = north_strip_y
            else:
                y = core[3] - height
            x = core[0] + math.floor((x - core[0]) / SITE_WIDTH + 1e-6) * SITE_WIDTH
            y = core[1] + math.floor((y - core[1]) / ROW_HEIGHT + 1e-6) * ROW_HEIGHT
            x, y = snap(x, MANUFACTURING_GRID), snap(y, MANUFACTURING_GRID)
            places[key] = {"instance": macros[key], "master": master, "x": round(x, 3), "y": round(y, 3),
                           "width": width, "height": height, "orient": orient}
        halos = [[p["x"] - HALO, p["y"] - HALO, p["x"] + p["width"] + HALO, p["y"] + p["height"] + HALO]
                 for p in places.values()]
        north_top = north_strip_y + math.ceil(north_height / ROW_HEIGHT) * ROW_HEIGHT
        regions = {
            "south": [core[0], core[1], core[2], south_strip_y],
            "channel": [core[0], south_strip_y, core[2], north_top],
            "north": [core[0], north_top, core[2], core[3]],
        }
        free = {name: free_area(box, halos) for name, box in regions.items()}
        return south_band, places, regions, free, halos

    needs = {"channel": REPAIR_ALLOWANCE * channel_area / CHANNEL_DENSITY,
             "north": REPAIR_ALLOWANCE * unit_area["north"] / BAND_DENSITY,
             "south": REPAIR_ALLOWANCE * unit_area["south"] / BAND_DENSITY}
    least_south = sizes[MACROS["u_ps"][0]][1] + HALO
    while True:
        die, core = outline(core_side)
        channel = LEAST_CHANNEL
        north_band = LEAST_NORTH_BAND
        while True:
            south_band, places, regions, free, halos = layout(channel, north_band)
            if south_band < least_south:
                break
            grown = False
            if free["channel"] < needs["channel"]:
                channel += ROW_HEIGHT
                grown = True
            if free["north"] < needs["north"]:
                north_band += ROW_HEIGHT
                grown = True
            if not grown:
                break
        if south_band >= least_south and free["south"] >= needs["south"]:
            break
        if FROZEN_CORE_SIDE:
            sys.exit("floorplan: the frozen core cannot hold the units at the planned densities")
        core_side += 10.0

    # spare height goes to the channel and the north band alike
    spare = (south_band - max(least_south, needs["south"] / (core[2] - core[0]) + HALO)) // (4 * ROW_HEIGHT)
    if spare > 0:
        channel += spare * ROW_HEIGHT
        north_band += spare * ROW_HEIGHT
        south_band, places, regions, free, halos = layout(channel, north_band)

    row_length = die - 2 * pad_inner
    pad_places = {}
    for side, row in pad_rows.items():
        gap = (row_length - IO_WIDTH * len(row)) / (len(row) + 1)
        if gap < 0:
            sys.exit("floorplan: %d pads do not fit the %s side" % (len(row), side))
        for index, (name, port) in enumerate(row):
            start = pad_inner + gap + index * (IO_WIDTH + gap)
            pad_places[name] = {"side": side, "port": port, "index": index,
                                "location": snap(start, 1.0)}

    densities = {name: (channel_area if name == "channel" else unit_area[name]) / free[name]
                 for name in regions}

    # soft blockages at the channel's mouths, between the strips' macros
    mouths = []
    for strip in (("u_bb0", "u_fs0"), ("u_bb1", "u_fs1")):
        west, east = places[strip[0]], places[strip[1]]
        y0 = min(west["y"], east["y"])
        y1 = max(west["y"] + west["height"], east["y"] + east["height"])
        mouths.append([round(west["x"] + west["width"] + HALO, 3), round(y0, 3),
                       round(east["x"] - HALO, 3), round(y1, 3)])

    # macro pins must face the logic they serve
    pin_faces = {}
    for key, place in places.items():
        pin_faces[key] = "north" if place["orient"] in ("MX", "R180") else "south"

    return {
        "die": [0.0, 0.0, float(die), float(die)],
        "utilization": round((cells_area + macro_area) / ((core[2] - core[0]) * (core[3] - core[1])), 4),
        "core": core,
        "halo": HALO,
        "io": {"sealring": IO_SEALRING, "bondpad": IO_BONDPAD, "length": IO_LENGTH,
               "offset": IO_SEALRING + IO_BONDPAD},
        "pads": pad_places,
        "pad_order": {side: [name for name, _ in row] for side, row in pad_rows.items()},
        "macros": places,
        "macro_pin_faces": pin_faces,
        "regions": {name: {"box": [round(value, 3) for value in box], "units": UNITS[name],
                           "free_um2": round(free[name], 1),
                           "cell_um2": round(channel_area if name == "channel" else unit_area[name], 1),
                           "density": round(densities[name], 4),
                           "limit": CHANNEL_DENSITY if name == "channel" else BAND_DENSITY}
                    for name, box in regions.items()},
        "heights": {"south_band": round(south_band, 2), "south_strip": round(strip_height, 2),
                    "channel": round(channel, 2), "north_strip": round(north_height, 2),
                    "north_band": round(north_band, 2)},
        "mouths": mouths,
        "flops": flops,
        "unit_area_um2": {name: round(value, 1) for name, value in unit_area.items()},
    }, cell_region


def tcl_list(values):
    return "{" + " ".join(str(value) for value in values) + "}"


def write_tcl(plan, path):
    lines = ["set ::brx_die %s" % tcl_list(plan["die"]),
             "set ::brx_core %s" % tcl_list(plan["core"]),
             "set ::brx_halo %s" % plan["halo"],
             "set ::brx_io_offset %s" % plan["io"]["offset"],
             "set ::brx_io_length %s" % plan["io"]["length"],
             ""]
    lines.append("set ::brx_pads {")
    for side in ("south", "east", "north", "west"):
        for name in plan["pad_order"][side]:
            lines.append("  {%s %s %s}" % (side, name, plan["pads"][name]["location"]))
    lines.append("}")
    lines.append("")
    lines.append("set ::brx_macros {")
    for key, place in plan["macros"].items():
        lines.append("  {%s %s %s %s %s %s}" % (key, place["instance"], place["master"], place["x"],
                                                place["y"], place["orient"]))
    lines.append("}")
    lines.append("")
    lines.append("set ::brx_regions {")
    for name, region in plan["regions"].items():
        lines.append("  {%s %s %s}" % (name, tcl_list(region["box"]), tcl_list(region["units"])))
    lines.append("}")
    lines.append("")
    lines.append("set ::brx_mouths {")
    for box in plan["mouths"]:
        lines.append("  %s" % tcl_list(box))
    lines.append("}")
    open(path, "w").write("\n".join(lines) + "\n")


def write_members(plan, cell_region, path):
    with open(path, "w") as members:
        for name in sorted(cell_region):
            members.write("%s %s\n" % (cell_region[name], name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan, cell_region = build(args)
    os.makedirs(args.out, exist_ok=True)
    write_tcl(plan, os.path.join(args.out, "floorplan.tcl"))
    write_members(plan, cell_region, os.path.join(args.out, "members.txt"))
    json.dump(plan, open(os.path.join(args.out, "floorplan.json"), "w"), indent=1)
    with open(os.path.join(args.out, "floorplan.mk"), "w") as make:
        make.write("export DIE_AREA = %s\n" % " ".join(str(value) for value in plan["die"]))
        make.write("export CORE_AREA = %s\n" % " ".join(str(value) for value in plan["core"]))

    for name in ("south_band", "south_strip", "channel", "north_strip", "north_band"):
        print("%-12s %8.2f um" % (name, plan["heights"][name]))
    for name, region in plan["regions"].items():
        print("%-8s cells %9.0f um2  free %9.0f um2  density %5.1f%% (limit %d%%)" % (
            name, region["cell_um2"], region["free_um2"], 100 * region["density"], 100 * region["limit"]))


if __name__ == "__main__":
    main()
