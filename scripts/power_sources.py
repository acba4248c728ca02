#!/usr/bin/env python3
import argparse
import re
import sys

TOP_LAYERS = ("TopMetal2", "TopMetal1")


def special_wires(lines, net):
    inside = False
    current = None
    statement = []
    for line in lines:
        if line.startswith("SPECIALNETS"):
            inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not inside:
            continue
        statement.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        match = re.match(r"-\s+(\S+)", text)
        if not match or match.group(1) != net:
            continue
        for part in re.split(r"\+ ROUTED|\bNEW\b", text):
            wire = re.match(r"\s*(\S+)\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", part)
            if not wire or wire.group(1) not in TOP_LAYERS:
                continue
            layer, width = wire.group(1), int(wire.group(2))
            x1, y1 = int(wire.group(3)), int(wire.group(4))
            x2 = x1 if wire.group(5) == "*" else int(wire.group(5))
            y2 = y1 if wire.group(6) == "*" else int(wire.group(6))
            yield layer, width, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def pads(lines, pattern):
    for line in lines:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+ (?:FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if match and re.fullmatch(pattern, match.group(1)):
            yield match.group(1), int(match.group(3)), int(match.group(4)), match.group(5)


def nearest(point, wires):
    best = None
    px, py = point
    for layer, width, x1, y1, x2, y2 in wires:
        half = width // 2
        qx = min(max(px, x1 - half if x1 == x2 else x1), x2 + half if x1 == x2 else x2)
        qy = min(max(py, y1 - half if y1 == y2 else y1), y2 + half if y1 == y2 else y2)
        if x1 == x2:
            qx = x1
        if y1 == y2:
            qy = y1
        distance = abs(qx - px) + abs(qy - py)
        if best is None or distance < best[0]:
            best = (distance, layer, qx, qy)
    return best


def main():
    parser = argparse.ArgumentParser(description="feed points of the grid at the core pads, for [power] sources")
    parser.add_argument("def_file")
    parser.add_argument("--pad-size", type=float, default=80.0, help="pad cell width in um")
    parser.add_argument("--pad-depth", type=float, default=180.0, help="pad cell depth in um")
    parser.add_argument("--limit", type=float, default=60.0, help="largest distance from the pad's core edge in um")
    args = parser.parse_args()

    lines = open(args.def_file).read().splitlines()
    header = "\n".join(lines[:50])
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
    die = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (\d+) \d+ \)", header).group(1))
    failures = 0
    for net, pattern in (("VDD", r"u_pad_vdd\d+"), ("VSS", r"u_pad_vss\d+")):
        wires = list(special_wires(lines, net))
        if not wires:
            print(f"FAIL no {net} wire on the top metals", file=sys.stderr)
            return 1
        points = []
        for name, x, y, orient in sorted(pads(lines, pattern)):
            width, depth = args.pad_size * units, args.pad_depth * units
            # the pad's core-facing edge centre, from the side of the ring that it sits on
            if y < die / 4:
                point = (x + width / 2, y + depth)
            elif y > 3 * die / 4:
                point = (x + width / 2, y)
            elif x < die / 4:
                point = (x + depth, y + width / 2)
            else:
                point = (x, y + width / 2)
            found = nearest((int(point[0]), int(point[1])), wires)
            if found[0] > args.limit * units:
                print(f"FAIL {name}: nearest {net} wire {found[0] / units:.1f} um away", file=sys.stderr)
                failures += 1
            points.append(f'["{found[1]}", {found[2] / units:.1f}, {found[3] / units:.1f}]')
        if len(points) != 6:
            print(f"FAIL {net}: {len(points)} core pads, 6 expected", file=sys.stderr)
            failures += 1
        print(f"sources.{net} = [{', '.join(points)}]")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
