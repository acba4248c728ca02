#!/usr/bin/env python3

import argparse
import csv
import os
import re
import sys

RAILS = ("VDD", "VSS")
MARGIN = 1.25
# every segment is first bounded at its layer's minimum width, or as a single cut; a wire
# over a quarter of its limit on that bound is measured on the rail's shapes in the layout
MEASURE_ABOVE = 0.25
COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")


def read_layers(path):
    if not os.path.exists(path):
        raise SystemExit("em report: no technology LEF %s" % path)
    layers = {}
    name = None
    with open(path) as stream:
        for line in stream:
            text = line.split("#")[0]
            fields = text.replace(";", " ").split()
            if not fields:
                continue
            # a layer's own block opens without a semicolon, unlike a layer named inside a via
            if fields[0] == "LAYER" and len(fields) == 2 and ";" not in text and name is None:
                name = fields[1]
                layers[name] = {}
            elif fields[0] == "END" and len(fields) == 2 and fields[1] == name:
                name = None
            elif name is None:
                continue
            elif fields[0] == "TYPE":
                layers[name]["type"] = fields[1]
            elif fields[0] == "WIDTH" and len(fields) == 2:
                layers[name]["width"] = float(fields[1])
            elif fields[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                if len(fields) != 3:
                    raise SystemExit("em report: %s has a current limit that cannot be read: %s" % (path, line.strip()))
                layers[name]["limit_ma"] = float(fields[2])
    return layers


def read_currents(path):
    if not os.path.exists(path):
        raise SystemExit("em report: no current file %s" % path)
    with open(path, newline="") as stream:
        reader = csv.reader(stream, skipinitialspace=True)
        header = [column.strip() for column in next(reader, [])]
        if tuple(header) != COLUMNS:
            raise SystemExit("em report: %s has columns %s, not %s" % (path, header, list(COLUMNS)))
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise SystemExit("em report: %s line %d cannot be read: %s" % (path, number, row))
            try:
                points = [(float(row[1]), float(row[2])), (float(row[4]), float(row[5]))]
                current = abs(float(row[6]))
            except ValueError:
                raise SystemExit("em report: %s line %d cannot be read: %s" % (path, number, row))
            yield number, row[0].strip(), row[3].strip(), points, current


def read_macros(paths):
    # supply pin rectangles of every macro, per layer, with the macro's size
    macros = {}
    for path in paths:
        if not os.path.exists(path):
            raise SystemExit("em report: no LEF %s" % path)
        macro = pin = use = layer = None
        with open(path) as stream:
            for line in stream:
                fields = line.split("#")[0].replace(";", " ").split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    macros[macro] = {"size": None, "pins": []}
                elif macro is None:
                    continue
                elif fields[0] == "SIZE" and pin is None:
                    macros[macro]["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN":
                    pin, use, layer = fields[1], None, None
                elif fields[0] == "USE" and pin is not None:
                    use = fields[1]
                elif fields[0] == "LAYER" and pin is not None:
                    layer = fields[1]
                elif fields[0] == "RECT" and pin is not None and use in ("POWER", "GROUND"):
                    values = [float(value) for value in fields[1:] if value != "MASK"][-4:]
                    macros[macro]["pins"].append((use, layer, tuple(values)))
                elif fields[0] == "END" and len(fields) == 2 and fields[1] == pin:
                    pin = None
                elif fields[0] == "END" and len(fields) == 2 and fields[1] == macro:
                    macro = None
    return macros


def place(rectangle, size, x, y, orient):
    left, bottom, right, top = rectangle
    width, height = size
    corners = []
    for px, py in ((left, bottom), (right, top)):
        px, py = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
                  "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px)}[orient]
        corners.append((x + px, y + py))
    (x0, y0), (x1, y1) = corners
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def read_def_shapes(path, rail, macros):
    # the rail's special wires and the supply pins of its placed cells, as rectangles per layer in um
    if not os.path.exists(path):
        raise SystemExit("em report: no DEF %s" % path)
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit("em report: %s has no UNITS DISTANCE MICRONS" % path)
    scale = float(units.group(1))
    shapes = {}
    use = "GROUND" if rail == "VSS" else "POWER"

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise SystemExit("em report: %s has no COMPONENTS" % path)
    for statement in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if not match or match.group(2) not in macros:
            continue
        master = macros[match.group(2)]
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        for pin_use, layer, rectangle in master["pins"]:
            if pin_use == use:
                shapes.setdefault(layer, []).append(place(rectangle, master["size"], x, y, match.group(5)))

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        raise SystemExit("em report: %s has no SPECIALNETS" % path)
    net = re.search(r"^\s*-\s+%s\s.*?;\s*$" % re.escape(rail), special.group(1), re.S | re.M)
    if not net:
        raise SystemExit("em report: %s has no special net %s" % (path, rail))
    for statement in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", net.group(0))[1:]:
        fields = statement.split()
        layer, width = fields[0], int(fields[1]) / scale
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
        half = width / 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            shapes.setdefault(layer, []).append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return shapes


BUCKET_UM = 20.0


def index_shapes(shapes):
    # rectangles per layer and 20 um bucket, so that a segment meets only its neighbours
    index = {}
    for layer, rectangles in shapes.items():
        for rectangle in rectangles:
            left, bottom, right, top = rectangle
            for column in range(int(left // BUCKET_UM), int(right // BUCKET_UM) + 1):
                for row in range(int(bottom // BUCKET_UM), int(top // BUCKET_UM) + 1):
                    index.setdefault((layer, column, row), []).append(rectangle)
    return index


def nearby(index, layer, points):
    (x0, y0), (x1, y1) = points
    found = set()
    for column in range(int(min(x0, x1) // BUCKET_UM), int(max(x0, x1) // BUCKET_UM) + 1):
        for row in range(int(min(y0, y1) // BUCKET_UM), int(max(y0, y1) // BUCKET_UM) + 1):
            found.update(index.get((layer, column, row), ()))
    return found


def shape_width(index, layer, points):
    # narrowest cross-section along the segment, where each stretch takes the widest
    # rectangle over it; None where the segment leaves the rail's shapes
    (x0, y0), (x1, y1) = points
    tolerance = 1e-3
    candidates = nearby(index, layer, points)
    if x0 == x1:
        across, low, high = x0, min(y0, y1), max(y0, y1)
        spans = [(bottom, top, right - left) for left, bottom, right, top in candidates
                 if left - tolerance <= across <= right + tolerance and bottom <= high + tolerance and top >= low - tolerance]
    elif y0 == y1:
        across, low, high = y0, min(x0, x1), max(x0, x1)
        spans = [(left, right, top - bottom) for left, bottom, right, top in candidates
                 if bottom - tolerance <= across <= top + tolerance and left <= high + tolerance and right >= low - tolerance]
    else:
        widths = [min(top - bottom, right - left) for left, bottom, right, top in candidates
                  if all(left - tolerance <= x <= right + tolerance and bottom - tolerance <= y <= top + tolerance for x, y in points)]
        return max(widths, default=None)
    edges = sorted({low, high} | {value for start, stop, _ in spans for value in (start, stop) if low < value < high})
    narrowest = None
    for start, stop in zip(edges, edges[1:]) if high > low else [(low, low)]:
        middle = (start + stop) / 2
        widths = [width for begin, finish, width in spans if begin - tolerance <= middle <= finish + tolerance]
        if not widths:
            return None
        narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
    return narrowest


def via_layer(layers, order, lower, upper):
    position = order.index(lower)
    if position + 2 >= len(order) or order[position + 2] != upper or layers[order[position + 1]].get("type") != "CUT":
        return None
    return order[position + 1]


def main():
    parser = argparse.ArgumentParser(description="current density of the supply grid against the technology LEF's DC limits")
    parser.add_argument("--ir", required=True, help="folder with VDD.current.csv and VSS.current.csv")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the width of a wire over the bound")
    parser.add_argument("--cell-lef", nargs="+", default=[], help="LEFs of the pads, pad fillers and macros")
    args = parser.parse_args()

    layers = read_layers(args.lef)
    order = list(layers)
    macros = read_macros(args.cell_lef)
    failures = []
    for rail in RAILS:
        index = index_shapes(read_def_shapes(args.def_file, rail, macros))
        worst = {}
        segments = measured = 0
        for number, first, second, points, current in read_currents(os.path.join(args.ir, "%s.current.csv" % rail)):
            if first not in layers or second not in layers:
                raise SystemExit("em report: %s line %d names an unknown layer: %s, %s" % (rail, number, first, second))
            if first == second:
                layer = first
                if layers[layer].get("type") != "ROUTING" or "width" not in layers[layer]:
                    raise SystemExit("em report: %s line %d is a wire on %s, which has no routing width" % (rail, number, layer))
                capacity = layers[layer].get("limit_ma", 0.0) * layers[layer]["width"]
            else:
                lower, upper = sorted((first, second), key=order.index)
                layer = via_layer(layers, order, lower, upper)
                if layer is None:
                    raise SystemExit("em report: %s line %d joins %s and %s, which no cut layer joins" % (rail, number, first, second))
                capacity = layers[layer].get("limit_ma", 0.0)
            if capacity <= 0.0:
                raise SystemExit("em report: %s has no DC current limit in %s" % (layer, args.lef))
            ratio = MARGIN * 1000.0 * current / capacity
            how = "minimum width" if first == second else "one cut"
            if ratio > MEASURE_ABOVE and first == second:
                width = shape_width(index, layer, points)
                if width is None:
                    how = "minimum width, no shape found"
                else:
                    ratio = MARGIN * 1000.0 * current / (layers[layer]["limit_ma"] * width)
                    how = "%.2f um wide" % width
                    measured += 1
            segments += 1
            if ratio > worst.get(layer, (-1.0,))[0]:
                worst[layer] = (ratio, current, points, how)
        if not segments:
            raise SystemExit("em report: %s.current.csv holds no segments" % rail)
        print("  %s: %d segments at %.2f times the workload's current, %d wires over %d%% at minimum width measured" % (
            rail, segments, MARGIN, measured, round(100 * MEASURE_ABOVE)))
        for layer in sorted(worst, key=order.index):
            ratio, current, points, how = worst[layer]
            print("    %-10s %6.1f%% of the limit, %.4f mA at %.3f %.3f (%s)" % (
                layer, 100.0 * ratio, 1000.0 * MARGIN * current, points[0][0], points[0][1], how))
            if ratio > 1.0:
                failures.append("%s on %s carries %.1f%% of its limit at %.3f %.3f (%s)" % (
                    rail, layer, 100.0 * ratio, points[0][0], points[0][1], how))

    for failure in failures:
        print("FAIL %s" % failure)
    print("em report: %s" % ("%d failures" % len(failures) if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
