#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

SUPPLIES = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}
# reports of the hand-off and the lines that each must hold
REPORTS = {
    "brx_chip_ir_drop.rpt": ["ir report: pass"],
    "brx_chip_clock_cell_drop.rpt": ["ir report: pass"],
    "brx_chip_grid_current.rpt": ["em report: pass"],
    "brx_chip_bist_final.log": ["BIST_STATUS 0x0001", "BENCH PASS"],
}
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg",
                    "supply0", "supply1", "tri"}


class Check:
    def __init__(self):
        self.failures = 0

    def fail(self, message):
        print("FAIL " + message)
        self.failures += 1

    def passed(self, message):
        print("PASS " + message)


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return ["%s[%d]" % (name, bit) for bit in range(int(msb), int(lsb) + step, step)]


def read_lef(path):
    size = None
    pins = {}
    pin = None
    in_port = False
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            pins[words[1]] = pin
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in pins:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "PORT":
            in_port = True
        elif pin is not None and in_port and words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            pin["rects"].append(((x0 + x1) / 2, (y0 + y1) / 2))
        elif pin is not None and words[0] == "END":
            in_port = False
    return size, pins


def side_of(point, die):
    x, y = point
    distances = {"west": x, "east": die[0] - x, "south": y, "north": die[1] - y}
    return min(distances, key=distances.get)


def read_liberty(path):
    text = open(path).read()
    cells = re.findall(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        pins[match.group(1)] = match.group(2)
    pg_pins = set(re.findall(r'\bpg_pin\s*\(\s*"?(\w+)"?\s*\)', text))
    values = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(r"\b%s\s*:\s*(-?[\d.]+)" % key, text)
        values[key] = float(match.group(1)) if match else None
    voltages = {name: float(value) for name, value in
                re.findall(r'voltage_map\s*\(\s*"?(\w+)"?\s*,\s*(-?[\d.]+)\s*\)', text)}
    return cells, pins, pg_pins, values, voltages


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    top = re.search(r"\bmodule\s+brx_chip\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not top:
        return None
    body = top.group(2)
    ports = {}
    nets = set()
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            match = re.match(r"\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            kind, msb, lsb, names = match.groups()
            for name in re.findall(r"\\\S+|[\w$]+", names):
                name = name.lstrip("\\")
                nets.add(name)
                if kind != "wire":
                    for bit in expand(name, msb, lsb):
                        ports[bit] = kind
    instances = set()
    pattern = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for master, name in pattern.findall(body):
        if master not in VERILOG_KEYWORDS:
            instances.add(name.lstrip("\\"))
    return ports, nets, instances


def read_saif(path, scope, check):
    """Nets of one instance path of a SAIF file with times in ps: (duration, {net: (T0, T1, TX, TC)})."""
    header = re.compile(r"^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\b")
    entry = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)(?: \(IG \d+\))?\)$")
    duration = None
    path_now = []
    nets = {}
    inside_net = False
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        match = re.match(r"^\(TIMESCALE (\d+) ?(\w+)\)$", line)
        if match:
            if (match.group(1), match.group(2)) != ("1", "ps"):
                check.fail("workload saif: timescale %s %s, not 1 ps" % match.groups())
                return None
            continue
        match = re.match(r"^\(DURATION (\d+)\)$", line)
        if match:
            duration = int(match.group(1))
            continue
        match = re.match(r"^\(INSTANCE (\S+)$", line)
        if match:
            path_now.append(match.group(1))
            continue
        if line == "(NET":
            inside_net = True
            continue
        if inside_net:
            match = entry.match(line)
            if match:
                if "/".join(path_now) == scope:
                    name = match.group(1).replace("\\", "")
                    nets[name] = tuple(int(value) for value in match.groups()[1:])
                continue
        if re.match(r"^\)+$", line):
            for _ in line:
                if inside_net:
                    inside_net = False
                elif path_now:
                    path_now.pop()
            continue
        if header.match(line) or line == ")":
            continue
        check.fail("workload saif: unparsed line %d: %s" % (number, line[:80]))
        return None
    if duration is None or duration <= 0:
        check.fail("workload saif: no duration")
        return None
    if not nets:
        check.fail("workload saif: no nets under %s" % scope)
        return None
    return duration, nets


def read_pinout(path):
    rows = []
    cells = []
    for line in open(path):
        match = re.match(r"\s*(\*)?\s+- (.*)$", line)
        if not match:
            continue
        if match.group(1):
            if cells:
                rows.append(cells)
            cells = []
        cells.append(match.group(2).strip())
    if cells:
        rows.append(cells)
    pads = []
    for row in rows:
        if row[0] == "Pad":
            continue
        if len(row) != 7:
            raise ValueError("pinout row with %d columns: %s" % (len(row), " ".join(row)))
        port = row[1].strip("`")
        x, y = (float(value) for value in row[6].split(","))
        pads.append((port, (x, y)))
    return pads


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def corner_values(corner):
    match = re.match(r"\w+?_(\d+)p(\d+)V_(m?)(\d+)C$", corner)
    if not match:
        return None
    volts = float("%s.%s" % match.group(1, 2))
    temperature = float(match.group(4)) * (-1 if match.group(3) else 1)
    return volts, temperature


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--plan", required=True, help="floorplan.json of the run")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--spef", nargs="+", required=True, help="RC corners of the parasitics")
    parser.add_argument("--modes", nargs="+", required=True, help="sign-off modes, one SDC each")
    parser.add_argument("--annotation", nargs="+", required=True, help="unannotated-net reports")
    parser.add_argument("--saif-scope", required=True, help="instance path of the chip in the workload's SAIF")
    parser.add_argument("--saif-period-ps", type=float, required=True, help="clk_core period of the workload run")
    args = parser.parse_args()
    check = Check()

    plan = json.load(open(args.plan))
    die = (plan["die"][2] - plan["die"][0], plan["die"][3] - plan["die"][1])
    signal_sides = {}
    supply_sides = {name: [] for name in SUPPLIES.values()}
    for pad in plan["pads"].values():
        if pad["port"] in SUPPLIES:
            supply_sides[SUPPLIES[pad["port"]]].append(pad["side"])
        else:
            signal_sides[pad["port"]] = pad["side"]
    expected = set(signal_sides) | set(supply_sides)

    # every view present
    views = ["brx_chip.gds", "brx_chip.lef", "brx_chip.v", "pinout.rst", "manifest.sha256",
             "brx_chip_workload.saif"] + list(REPORTS)
    views += ["brx_chip_%s.sdc" % mode for mode in args.modes]
    views += ["brx_chip_%s.lib" % corner for corner in args.corners]
    views += ["brx_chip_%s.spef" % corner for corner in args.spef]
    present = []
    for view in views:
        path = os.path.join(args.dir, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            check.fail("view %s missing or empty" % view)
        else:
            present.append(view)
    if len(present) == len(views):
        check.passed("%d views present" % len(views))

    # abstract: every port once, each pin on its pad's side
    lef_directions = {}
    lef_centres = {}
    if "brx_chip.lef" in present:
        size, pins = read_lef(os.path.join(args.dir, "brx_chip.lef"))
        failures = check.failures
        if size is None or abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
            check.fail("lef: size %s, the die is %s" % (size, die))
        for name in sorted(expected - set(pins)):
            check.fail("lef: no pin %s" % name)
        for name in sorted(set(pins) - expected):
            check.fail("lef: pin %s is no pad's port" % name)
        for name, pin in sorted(pins.items()):
            if name not in expected:
                continue
            lef_directions[name] = pin["direction"]
            lef_centres[name] = pin["rects"]
            sides = sorted(side_of(centre, die) for centre in pin["rects"])
            wanted = sorted(supply_sides[name]) if name in supply_sides else [signal_sides[name]]
            if sides != wanted:
                check.fail("lef: pin %s has shapes on %s, its pads are on %s"
                           % (name, " ".join(sides) or "no side", " ".join(wanted)))
            if name in supply_sides and pin["use"] not in ("POWER", "GROUND"):
                check.fail("lef: supply pin %s has USE %s" % (name, pin["use"]))
        if check.failures == failures:
            check.passed("lef: %d pins, each on its pad's side" % len(pins))

    # pinout: every port at its pin
    if "pinout.rst" in present and lef_centres:
        failures = check.failures
        try:
            pads = read_pinout(os.path.join(args.dir, "pinout.rst"))
        except ValueError as error:
            check.fail("pinout: " + str(error))
            pads = []
        listed = {}
        for port, centre in pads:
            listed.setdefault(port, []).append(centre)
        for name in sorted(expected - set(listed)):
            check.fail("pinout: port %s not listed" % name)
        for name, centres in sorted(listed.items()):
            shapes = lef_centres.get(name)
            if shapes is None:
                check.fail("pinout: port %s has no pin in the lef" % name)
                continue
            for centre in centres:
                if not any(abs(centre[0] - x) < 0.5 and abs(centre[1] - y) < 0.5 for x, y in shapes):
                    check.fail("pinout: %s at %.1f, %.1f has no pin shape there" % (name, centre[0], centre[1]))
            if len(centres) != len(shapes):
                check.fail("pinout: %s has %d pads, the lef %d shapes" % (name, len(centres), len(shapes)))
        if check.failures == failures:
            check.passed("pinout: %d pads at their pins" % len(pads))

    # timing models: every signal port with the abstract's direction, one corner each
    for corner in args.corners:
        view = "brx_chip_%s.lib" % corner
        if view not in present:
            continue
        failures = check.failures
        cells, pins, pg_pins, values, voltages = read_liberty(os.path.join(args.dir, view))
        if cells != ["brx_chip"]:
            check.fail("%s: cells %s, not brx_chip alone" % (view, " ".join(cells) or "none"))
        for name in sorted(set(signal_sides) - set(pins)):
            check.fail("%s: no pin %s" % (view, name))
        for name in sorted(set(pins) - set(signal_sides)):
            check.fail("%s: pin %s is no pad's port" % (view, name))
        for name in sorted(set(supply_sides) - pg_pins):
            check.fail("%s: no pg_pin %s" % (view, name))
        for name, direction in sorted(pins.items()):
            if name in lef_directions and lef_directions[name] != direction:
                check.fail("%s: %s is an %s, the lef has %s" % (view, name, direction, lef_directions[name]))
        wanted = corner_values(corner)
        if wanted is None:
            check.fail("%s: corner name %s gives no voltage and temperature" % (view, corner))
        elif (values["nom_voltage"], values["nom_temperature"]) != wanted:
            check.fail("%s: characterized at %s V and %s C, the corner is %s V and %s C"
                       % (view, values["nom_voltage"], values["nom_temperature"], wanted[0], wanted[1]))
        if voltages.get("VDD") != (wanted or [None])[0]:
            check.fail("%s: VDD mapped to %s V" % (view, voltages.get("VDD")))
        if voltages.get("IOVDD") is None or voltages["IOVDD"] <= (wanted or [0])[0]:
            check.fail("%s: IOVDD mapped to %s V, not the pad supply" % (view, voltages.get("IOVDD")))
        if check.failures == failures:
            check.passed("%s: %d pins, %d supplies, %.2f V %.0f C"
                         % (view, len(pins), len(pg_pins), wanted[0], wanted[1]))

    # parasitics: every driver of the timing sessions annotated
    for view in ("brx_chip_%s.spef" % corner for corner in args.spef):
        if view in present:
            with open(os.path.join(args.dir, view)) as spef:
                header = spef.read(4096)
            if '*DESIGN "brx_chip"' not in header:
                check.fail("%s: no *DESIGN \"brx_chip\" in its header" % view)
            else:
                check.passed("%s: design brx_chip" % view)
    for report in args.annotation:
        if not os.path.isfile(report):
            check.fail("annotation report %s missing" % report)
            continue
        text = open(report).read()
        counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", text)
        found = {kind: int(count) for count, kind in counts}
        if set(found) != {"unannotated", "partially unannotated"}:
            check.fail("%s: no count of unannotated drivers" % report)
        elif any(found.values()):
            check.fail("%s: %d drivers without and %d with partial parasitics"
                       % (report, found["unannotated"], found["partially unannotated"]))
        else:
            check.passed("%s: every driver annotated" % os.path.basename(report))

    # netlist: the ports of the pads, and names that a reader can take
    if "brx_chip.v" in present:
        failures = check.failures
        netlist = read_netlist(os.path.join(args.dir, "brx_chip.v"))
        if netlist is None:
            check.fail("brx_chip.v: no module brx_chip")
        else:
            ports, nets, instances = netlist
            for name in sorted(set(signal_sides) - set(ports)):
                check.fail("brx_chip.v: no port %s" % name)
            for name in sorted(set(ports) - expected):
                check.fail("brx_chip.v: port %s is no pad's port" % name)
            for name, kind in sorted(ports.items()):
                if name in lef_directions and lef_directions[name] != kind:
                    check.fail("brx_chip.v: %s is an %s, the lef has %s" % (name, kind, lef_directions[name]))
            clashes = sorted(nets & instances)
            if clashes:
                check.fail("brx_chip.v: %d instances share their name with a net, which Verilog forbids: %s"
                           % (len(clashes), " ".join(clashes[:5])))
            if check.failures == failures:
                check.passed("brx_chip.v: %d ports, %d instances" % (len(ports), len(instances)))

    # workload activity: every net of the chip, over the whole run, with clk_core at its period
    if "brx_chip_workload.saif" in present:
        failures = check.failures
        saif = read_saif(os.path.join(args.dir, "brx_chip_workload.saif"), args.saif_scope, check)
        if saif is not None:
            duration, nets = saif
            for name, (t0, t1, tx, tc) in sorted(nets.items()):
                if t0 + t1 + tx != duration:
                    check.fail("workload saif: %s covers %d of %d time units" % (name, t0 + t1 + tx, duration))
                    break
            clock = nets.get("clk_core")
            least = 0.99 * 2 * duration / args.saif_period_ps
            if clock is None:
                check.fail("workload saif: no net clk_core")
            elif clock[3] < least:
                check.fail("workload saif: clk_core toggles %d times, at least %.0f expected" % (clock[3], least))
            if "brx_chip.v" in present and netlist is not None:
                named = set(nets) | {re.sub(r"\[\d+\]$", "", name) for name in nets}
                wires = netlist[1]
                missing = sorted(wires - named)
                if len(missing) > 0.05 * len(wires):
                    check.fail("workload saif: %d of %d netlist nets have no activity, such as %s"
                               % (len(missing), len(wires), " ".join(missing[:3])))
            if check.failures == failures:
                toggling = sum(1 for value in nets.values() if value[3] > 0)
                check.passed("workload saif: %d nets over %.1f us, %d of them toggling, clk_core %d toggles"
                             % (len(nets), duration * 1e-6, toggling, clock[3]))

    # drop, current density and BIST reports: each one's own verdict
    for view, markers in REPORTS.items():
        if view in present:
            lines = open(os.path.join(args.dir, view), errors="replace").read().splitlines()
            missing = [marker for marker in markers if marker not in lines]
            if missing:
                check.fail("%s: no line %s" % (view, " and no line ".join(repr(marker) for marker in missing)))
            else:
                check.passed("%s: %s" % (view, ", ".join(markers)))

    # gds: one top cell over the die
    if "brx_chip.gds" in present:
        try:
            import klayout.db
        except ImportError:
            check.fail("brx_chip.gds: the klayout module is not installed, so the GDS was not read")
        else:
            layout = klayout.db.Layout()
            layout.read(os.path.join(args.dir, "brx_chip.gds"))
            tops = [cell.name for cell in layout.top_cells()]
            if tops != ["brx_chip"]:
                check.fail("brx_chip.gds: top cells %s" % " ".join(tops))
            else:
                box = layout.top_cell().dbbox()
                if abs(box.width() - die[0]) > 0.01 or abs(box.height() - die[1]) > 0.01:
                    check.fail("brx_chip.gds: %.3f x %.3f um, the die is %.0f x %.0f"
                               % (box.width(), box.height(), die[0], die[1]))
                else:
                    check.passed("brx_chip.gds: top cell brx_chip, %.0f x %.0f um" % (box.width(), box.height()))

    # manifest: every view once, with its sum
    if "manifest.sha256" in present:
        failures = check.failures
        sums = {}
        for line in open(os.path.join(args.dir, "manifest.sha256")):
            match = re.match(r"([0-9a-f]{64}) [ *](\S+)$", line.rstrip("\n"))
            if not match:
                check.fail("manifest: unparsed line %r" % line.rstrip("\n"))
                continue
            sums[match.group(2)] = match.group(1)
        files = {name for name in os.listdir(args.dir)
                 if os.path.isfile(os.path.join(args.dir, name)) and name != "manifest.sha256"}
        for name in sorted(files - set(sums)):
            check.fail("manifest: %s not listed" % name)
        for name, digest in sorted(sums.items()):
            path = os.path.join(args.dir, name)
            if not os.path.isfile(path):
                check.fail("manifest: %s listed but missing" % name)
            elif sha256(path) != digest:
                check.fail("manifest: %s has another sum" % name)
        if check.failures == failures:
            check.passed("manifest: %d files, sums match" % len(sums))

    if check.failures:
        print("hand-off check: %d failures" % check.failures)
        return 1
    print("hand-off check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
