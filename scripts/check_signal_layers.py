#!/usr/bin/env python3
import argparse
import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
# the kit's cut layers between Metal1 and Metal5; TopVia1 and TopVia2 lie above
LOW_CUTS = re.compile(r"^[Vv]ia[1-4]")
KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE",
            "N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def sections(lines, name):
    inside = False
    for line in lines:
        if line.startswith(name + " "):
            inside = True
            continue
        if line.startswith("END " + name):
            inside = False
            continue
        if inside:
            yield line


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise ValueError("unterminated statement: " + " ".join(text)[:80])


def via_ok(name, vias):
    layers = vias.get(name)
    if layers is None:
        return bool(LOW_CUTS.match(name))
    return layers <= ALLOWED


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--bondpad", default="bondpad_70x70")
    args = parser.parse_args()

    lines = open(args.def_file).read().splitlines()
    if not any(line.startswith("NETS ") for line in lines):
        print("FAIL no NETS section in " + args.def_file)
        return 1

    # vias defined in the DEF, by the layers that they join
    vias = {}
    current = None
    for line in sections(lines, "VIAS"):
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            current = match.group(1)
            vias[current] = set()
        for layer in re.findall(r"\+ (?:RECT|POLYGON) (\S+)", line):
            vias[current].add(layer)
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
        if match:
            vias[current].update({match.group(1), match.group(3)})

    failures = []
    segments = 0
    for statement in statements(sections(lines, "NETS")):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            continue
        net = match.group(1)
        for layer in re.findall(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW) (\S+)", statement):
            segments += 1
            if layer not in ALLOWED:
                failures.append(f"net {net} wired on {layer}")
        for via in re.findall(r"\)\s+([A-Za-z]\S*)(?=\s|$)", statement):
            if via in KEYWORDS:
                continue
            if not via_ok(via, vias):
                failures.append(f"net {net} uses via {via} above Metal5")

    # bond pad places, to accept port pins on the pad openings
    pads = []
    for statement in statements(sections(lines, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match and match.group(2) == args.bondpad:
            pads.append((int(match.group(3)), int(match.group(4))))
    pins_high = 0
    for statement in statements(sections(lines, "PINS")):
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        name = re.match(r"-\s+(\S+)", statement).group(1)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not layer or layer.group(1) in ALLOWED:
            continue
        pins_high += 1
        if not place:
            failures.append(f"pin {name} on {layer.group(1)} without a place")
            continue
        x, y = int(place.group(1)), int(place.group(2))
        near = any(abs(x - px) < 80000 and abs(y - py) < 80000 for px, py in pads)
        if not near:
            failures.append(f"pin {name} on {layer.group(1)} at ({x} {y}) away from every bond pad")

    if segments == 0:
        print("FAIL no routed segment found in " + args.def_file)
        return 1
    for failure in failures[:20]:
        print("FAIL " + failure)
    print(f"routed segments {segments}, port pins on bond pads {pins_high}, bond pads {len(pads)}")
    if failures:
        print(f"signal layers: {len(failures)} failures")
        return 1
    print("signal layers: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
