#!/usr/bin/env python3
import argparse
import json
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
                "FW": "MX90", "FE": "MY90"}
FREEZE_UTILIZATION = 0.52
# the outline frozen with the RTL, which 52% gave for the frozen design
FROZEN_DIE = [0.0, 0.0, 2540.0, 2540.0]
FROZEN_CORE = [370.56, 370.44, 2169.12, 2169.72]
ROUTING_LAYERS = ("Metal2", "Metal5")
BUFFERS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_CELLS = re.compile(r"^sg13g2_(buf|inv|slgcp|lgcp|dlygate)")


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                macro = words[1]
                masters[macro] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[macro]["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": []}
            elif pin and words[0] == "DIRECTION":
                masters[macro]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[macro]["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT":
                masters[macro]["pins"][pin]["rects"].append([float(word) for word in words[1:5]])
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return masters


def read_def(path, row_height):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"components": {}, "nets": {}, "rows": [], "special": [], "units": units}
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = [int(value) for value in match.groups()]
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units,
                               y / units + max(count_y, 1) * row_height))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?",
                          statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {
                "master": master, "status": status,
                "x": int(x) / units if x else None, "y": int(y) / units if y else None,
                "orient": ORIENTATIONS.get(orient, orient)}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if match:
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
            design["nets"][match.group(1)] = pins
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        for piece in re.split(r"\b(?:ROUTED|NEW)\b", special.group(1))[1:]:
            match = re.match(r"\s*(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)[^)]*\)",
                             piece)
            if not match:
                continue
            layer, width, x0, y0, x1, y1 = match.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) / 2
            design["special"].append((layer, (min(x0, x1) - half) / units, (min(y0, y1) - half) / units,
                                      (max(x0, x1) + half) / units, (max(y0, y1) + half) / units))
    return design


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def placed_box(component, master):
    width, height = master["size"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if not condition:
            self.failures += 1
            print("FAIL " + message)
        return condition


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    masters = read_lef(args.lef)
    sites = [master["size"][1] for name, master in masters.items() if name == "CoreSite"]
    design = read_def(args.def_file, sites[0] if sites else 3.78)
    components = design["components"]
    check = Check()

    for name, component in components.items():
        check.expect(component["master"] in masters, "no LEF for %s (%s)" % (name, component["master"]))
    if check.failures:
        sys.exit(1)

    # macros: place, orientation, pins towards their logic
    macro_boxes = {}
    for key, place in plan["macros"].items():
        component = components.get(place["instance"])
        if not check.expect(component is not None, "macro %s (%s) is missing" % (key, place["instance"])):
            continue
        check.expect(component["status"] in ("FIXED", "PLACED"), "macro %s is %s" % (key, component["status"]))
        check.expect(component["orient"] == place["orient"],
                     "macro %s is %s, planned %s" % (key, component["orient"], place["orient"]))
        check.expect(abs(component["x"] - place["x"]) < 0.01 and abs(component["y"] - place["y"]) < 0.01,
                     "macro %s at (%.2f, %.2f), planned (%.2f, %.2f)" % (key, component["x"], component["y"],
                                                                       place["x"], place["y"]))
        master = masters[component["master"]]
        macro_boxes[key] = placed_box(component, master)
        height = master["size"][1]
        signal_y = [(rect[1] + rect[3]) / 2 for pin in master["pins"].values()
                    if pin["use"] == "SIGNAL" for rect in pin["rects"]]
        mean_y = sum(signal_y) / len(signal_y)
        if component["orient"] in ("MX", "R180"):
            mean_y = height - mean_y
        face = "north" if mean_y > height / 2 else "south"
        check.expect(face == plan["macro_pin_faces"][key],
                     "macro %s has its pins to the %s, planned %s" % (key, face, plan["macro_pin_faces"][key]))

    # keep-outs: no standard cell within a macro's halo
    halo = plan["halo"]
    intruders = 0
    cell_area = {name: 0.0 for name in plan["regions"]}
    cells_total = 0.0
    cell_count = 0
    for name, component in components.items():
        master = masters[component["master"]]
        if not master["class"].startswith("CORE") or component["x"] is None:
            continue
        box = placed_box(component, master)
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        for key, macro in macro_boxes.items():
            # before legalization a cell may overhang the edge, so its centre is judged
            if macro[0] - halo < centre_x < macro[2] + halo and macro[1] - halo < centre_y < macro[3] + halo:
                intruders += 1
                if intruders <= 5:
                    check.expect(False, "%s lies within the keep-out of %s" % (name, key))
                break
        if component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_count += 1
        area = master["size"][0] * master["size"][1]
        cells_total += area
        for region, data in plan["regions"].items():
            x0, y0, x1, y1 = data["box"]
            if x0 <= centre_x < x1 and y0 <= centre_y < y1:
                cell_area[region] += area
    check.expect(intruders == 0, "%d cells within macro keep-outs" % intruders)

    # densities and utilization
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in macro_boxes.values())
    utilization = (cells_total + macro_area) / core_area
    print("cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%% placed, %.1f%% synthesized" % (
        cell_count, cells_total, macro_area, 100 * utilization, 100 * plan["utilization"]))
    # the target sized the outline at the freeze; from then on the outline itself
    # must stay, and the reopened design may fill more of it
    check.expect(plan["die"] == FROZEN_DIE and plan["core"] == FROZEN_CORE,
                 "outline %s, core %s, not the frozen %s, %s" % (plan["die"], plan["core"], FROZEN_DIE, FROZEN_CORE))
    print("utilization at synthesis %.1f%%, %.0f%% at the freeze" % (100 * plan["utilization"], 100 * FREEZE_UTILIZATION))
    for region, data in plan["regions"].items():
        rows = sum(overlap(row[:4], data["box"]) for row in design["rows"])
        density = cell_area[region] / rows if rows else 1.0
        print("region %-8s density %.1f%% (limit %.0f%%)" % (region, 100 * density, 100 * data["limit"]))
        check.expect(density <= data["limit"], "region %s density %.1f%% over %.0f%%" % (
            region, 100 * density, 100 * data["limit"]))

    # pads on their sides, in their order
    die = plan["die"]
    for side, names in plan["pad_order"].items():
        positions = []
        for name in names:
            component = components.get(name)
            if not check.expect(component is not None and component["x"] is not None, "pad %s is not placed" % name):
                continue
            width, height = masters[component["master"]]["size"]
            centre_x = component["x"] + (height if component["orient"] in ("R90", "R270") else width) / 2
            centre_y = component["y"] + (width if component["orient"] in ("R90", "R270") else height) / 2
            nearest = min((centre_y - die[1], "south"), (die[3] - centre_y, "north"),
                          (centre_x - die[0], "west"), (die[2] - centre_x, "east"))[1]
            check.expect(nearest == side, "pad %s (%s) is on the %s side, planned %s" % (
                name, plan["pads"][name]["port"], nearest, side))
            positions.append(centre_x if side in ("north", "south") else centre_y)
        check.expect(positions == sorted(positions), "pads of the %s side are out of order" % side)

    # routing layers: signals on Metal2 to Metal5, no Metal5 straps outside the macros
    settings = dict(re.findall(r"^export\s+(\w+)\s*\??=\s*(\S+)", open(args.config).read(), re.M))
    check.expect((settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) == ROUTING_LAYERS,
                 "routing layers %s to %s, planned %s to %s" % (settings.get("MIN_ROUTING_LAYER"),
                                                                settings.get("MAX_ROUTING_LAYER"), *ROUTING_LAYERS))
    top_metal = 0
    for layer, *box in design["special"]:
        if layer.startswith("TopMetal"):
            top_metal += 1
        if layer == "Metal5":
            inside = any(macro[0] - 2 <= box[0] and macro[1] - 2 <= box[1] and box[2] <= macro[2] + 2
                         and box[3] <= macro[3] + 2 for macro in macro_boxes.values())
            check.expect(inside, "Metal5 strap at (%.1f, %.1f) outside the macros" % (box[0], box[1]))
    check.expect(top_metal > 0, "no grid wires on the top metals")

    check_chains(check, design, masters)

    if check.failures:
        print("floorplan check: %d failures" % check.failures)
        sys.exit(1)
    print("floorplan check: pass")


def check_chains(check, design, masters):
    components = design["components"]
    drivers = {}
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN" or instance not in components:
                continue
            net_of[(instance, pin)] = net
            direction = masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)

    roots = {}

    def clock_root(net):
        seen = []
        while net is not None and net not in roots and len(seen) < 64:
            seen.append(net)
            driver = drivers.get(net)
            if driver is None:
                roots[net] = net
                break
            master = components[driver[0]]["master"]
            if master.startswith("sg13g2_IOPad"):
                roots[net] = driver[0]
                break
            if CLOCK_CELLS.match(master):
                pin = "A" if (driver[0], "A") in net_of else "CLK"
                net = net_of.get((driver[0], pin))
                continue
            roots[net] = "%s/%s" % driver
            break
        root = roots.get(net, "none")
        for earlier in seen:
            roots[earlier] = root
        return root

    scan_flops = {name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")}
    loads = {}
    for net, pins in design["nets"].items():
        loads[net] = [(instance, pin) for instance, pin in pins if instance != "PIN"]

    visited = set()
    lengths = []
    for chain in (0, 1):
        pad = "u_pad_scan_in_%d" % chain
        net = net_of.get((pad, "p2c"))
        if not check.expect(net is not None, "scan input pad %s drives nothing" % pad):
            continue
        length = 0
        previous_domain = None
        previous = None
        crossed_without_latch = 0
        latched = False
        ended = False
        for _ in range(len(components)):
            followers = []
            frontier = [net]
            for _ in range(len(components)):
                if not frontier:
                    break
                current = frontier.pop()
                for instance, pin in loads.get(current, []):
                    master = components[instance]["master"]
                    if (pin == "SCD" and instance in scan_flops) or (pin == "D" and master == "sg13g2_dllrq_1") \
                            or (pin == "c2p" and instance == "u_pad_scan_out_%d" % chain):
                        followers.append((instance, pin))
                    elif pin == "A" and BUFFERS.match(master):
                        frontier += [net_of[(instance, out)] for out in ("X", "Y") if (instance, out) in net_of]
            if len(followers) != 1:
                check.expect(False, "chain %d forks or breaks after %s (%d scan loads)" % (
                    chain, previous or pad, len(followers)))
                break
            instance, pin = followers[0]
            if pin == "c2p":
                ended = True
                break
            if pin == "D":
                latched = True
                net = net_of.get((instance, "Q"))
                continue
            check.expect(instance not in visited, "flop %s is in a chain twice" % instance)
            visited.add(instance)
            domain = clock_root(net_of.get((instance, "CLK")))
            if previous_domain is not None and domain != previous_domain and not latched:
                crossed_without_latch += 1
            latched = False
            previous_domain = domain
            previous = instance
            length += 1
            net = net_of.get((instance, "Q"))
        check.expect(ended, "chain %d does not reach u_pad_scan_out_%d" % (chain, chain))
        check.expect(crossed_without_latch == 0,
                     "chain %d changes clock domain %d times without a lockup latch" % (chain, crossed_without_latch))
        if previous:
            check.expect("first_stage" not in previous, "chain %d ends on a synchronizer's first stage %s" % (
                chain, previous))
        lengths.append(length)
        print("chain %d: %d flops" % (chain, length))
    missing = len(scan_flops - visited)
    check.expect(missing == 0, "%d scan flops are in no chain" % missing)
    check.expect(len(lengths) == 2 and max(lengths) - min(lengths) <= 1, "chain lengths %s differ" % lengths)


if __name__ == "__main__":
    main()
