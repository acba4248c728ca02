#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
REPORT = re.compile(r"^chain (\d+) length (\d+) lockups (\d+) first (\S+) last (\S+)$")
MEASURED = re.compile(r"^SCAN chain (\d+) length (\d+),")

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LOCKUP = re.compile(r"^sg13g2_dll")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
OUTPUT_PAD = re.compile(r"^sg13g2_IOPadOut")

# the pin through which each kind of cell continues a chain
CHAIN_INPUT = [(SCAN_FLOP, "SCD"), (LOCKUP, "D"), (BUFFER, "A"), (INVERTER, "A"), (OUTPUT_PAD, "c2p")]


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    cells = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pattern, chain_pin in CHAIN_INPUT:
            if pattern.match(cell) and pins.get(chain_pin):
                loads.setdefault(pins[chain_pin], []).append(name)
    return cells, loads


# timing repair may carry a link through a pair of inverters, so each stage comes with
# the number of inversions on its way
def next_stage(cells, loads, net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name in loads.get(current, []):
            cell, pins = cells[name]
            if BUFFER.match(cell):
                if pins.get("X"):
                    pending.append((pins["X"], inversions))
            elif INVERTER.match(cell):
                if pins.get("Y"):
                    pending.append((pins["Y"], inversions + 1))
            elif not OUTPUT_PAD.match(cell) or name.startswith("u_pad_scan_out_"):
                found.append((name, inversions))
    return found


def trace(cells, loads, chain):
    pad = cells.get(f"u_pad_scan_in_{chain}")
    if pad is None or not pad[1].get("p2c"):
        raise ValueError(f"no scan input pad with a p2c net for chain {chain}")
    net = pad[1]["p2c"]
    flops = []
    lockups = []
    while True:
        stages = next_stage(cells, loads, net)
        if len(stages) != 1:
            names = [name for name, _ in stages]
            raise ValueError(f"chain {chain} after {len(flops)} flops: net {net} reaches {len(stages)} chain inputs {names[:4]}")
        name, inversions = stages[0]
        if inversions % 2:
            raise ValueError(f"chain {chain} after {len(flops)} flops: net {net} reaches {name} inverted")
        cell, pins = cells[name]
        if OUTPUT_PAD.match(cell):
            if name != f"u_pad_scan_out_{chain}":
                raise ValueError(f"chain {chain} ends at {name}, not at its own scan output pad")
            return flops, lockups
        if SCAN_FLOP.match(cell):
            if name in flops:
                raise ValueError(f"chain {chain} loops back to {name}")
            flops.append(name)
        else:
            lockups.append(name)
        net = pins.get("Q")
        if not net:
            raise ValueError(f"chain {chain}: {name} drives nothing")


def command_trace(arguments):
    cells, loads = read_netlist(arguments.netlist)
    scan_flops = sum(1 for cell, _ in cells.values() if SCAN_FLOP.match(cell))
    reported = {}
    with open(arguments.report) as stream:
        for line in stream:
            if not line.strip():
                continue
            match = REPORT.match(line.strip())
            if not match:
                print(f"unparsed line in {arguments.report}: {line.strip()}")
                return 1
            reported[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), plain(match.group(4)),
                                             plain(match.group(5)))

    problems = []
    lines = []
    on_chains = 0
    for chain in (0, 1):
        try:
            flops, lockups = trace(cells, loads, chain)
        except ValueError as error:
            problems.append(str(error))
            continue
        on_chains += len(flops)
        lines.append(f"chain {chain} flops {len(flops)} lockups {len(lockups)} first {flops[0]} last {flops[-1]}")
        if chain not in reported:
            problems.append(f"chain {chain} is missing from the stitch report")
            continue
        traced = (len(flops), len(lockups), flops[0], flops[-1])
        if traced != reported[chain]:
            problems.append(f"chain {chain} traced as {traced}, the stitch report gives {reported[chain]}")

    if len(reported) != 2:
        problems.append(f"the stitch report lists {len(reported)} chains, not 2")
    if not problems and on_chains != scan_flops:
        problems.append(f"{on_chains} of the netlist's {scan_flops} scan flops are on a chain")

    for line in lines:
        print(line)
    print(f"scan flops in the netlist {scan_flops}")
    for problem in problems:
        print(f"SCAN FAIL {problem}")
    if problems:
        return 1
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


def read_expected(path):
    expected = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            expected[int(words[1])] = (int(words[3]), int(words[5]))
    return expected


def command_bound(arguments):
    print(max(flops for flops, _ in read_expected(arguments.expected).values()) + 64)
    return 0


def command_check(arguments):
    expected = read_expected(arguments.expected)
    with open(arguments.log) as stream:
        log = [line.rstrip("\n") for line in stream]
    measured = {}
    for line in log:
        match = MEASURED.match(line)
        if match:
            measured[int(match.group(1))] = int(match.group(2))
        if line.startswith("SCAN"):
            print(line)

    problems = []
    if arguments.status != 0:
        problems.append(f"the simulation exited with status {arguments.status}")
    verdicts = [line for line in log if line.startswith("SCAN ") and not MEASURED.match(line)]
    if not verdicts or verdicts[-1] != "SCAN PASS":
        problems.append("the bench's last verdict is not SCAN PASS")
    for chain, (flops, lockups) in sorted(expected.items()):
        if chain not in measured:
            problems.append(f"chain {chain} has no measured length")
        elif measured[chain] != flops:
            problems.append(f"chain {chain} shifts through {measured[chain]} flops, the netlist has {flops}")
        else:
            print(f"chain {chain}: {flops} flops and {lockups} lockup latches, as shifted")
    for problem in problems:
        print(f"SCAN FAIL {problem} (log {arguments.log})")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("--netlist", required=True)
    trace_parser.add_argument("--report", required=True)
    trace_parser.add_argument("--out", required=True)
    bound_parser = commands.add_parser("bound")
    bound_parser.add_argument("expected")
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--expected", required=True)
    check_parser.add_argument("--log", required=True)
    check_parser.add_argument("--status", type=int, required=True)
    arguments = parser.parse_args()
    handlers = {"trace": command_trace, "bound": command_bound, "check": command_check}
    return handlers[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
