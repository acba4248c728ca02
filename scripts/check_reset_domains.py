#!/usr/bin/env python3
import argparse
import re
import sys

sys.setrecursionlimit(100000)


class CheckError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(
    r'\s*(?:'
    r'(?P<group>[A-Za-z_]\w*)\s*\((?P<group_args>[^()]*)\)\s*\{'
    r'|(?P<complex>[A-Za-z_]\w*)\s*\((?P<complex_args>(?:[^()"]|"[^"]*")*)\)\s*;?'
    r'|(?P<attribute>[A-Za-z_]\w*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}\n]*?)[ \t]*(?:;|(?=\n)|(?=\}))'
    r'|(?P<close>\})'
    r')', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.async_pins = set()
        self.sequential = False
        self.clock_gate = False


def pins_of(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression.strip('"')))


def read_liberty(path, cells):
    try:
        raw = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", raw, flags=re.S).replace("\\\n", " ")
    stack = []
    cell = None
    pin = None
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: unparsed Liberty text")
        position = match.end()
        if match.group("group"):
            kind = match.group("group")
            name = match.group("group_args").strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cell = Cell(name)
                cells[name] = cell
            elif kind in ("pin", "bus") and cell is not None:
                pin = re.sub(r"\[.*\]$", "", name)
            elif kind in ("ff", "latch", "statetable", "memory", "ff_bank", "latch_bank") and cell is not None:
                cell.sequential = True
        elif match.group("close"):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus"):
                pin = None if not any(k in ("pin", "bus") for k, _ in stack) else pin
        elif match.group("attribute") and cell is not None:
            name = match.group("attribute")
            value = match.group("value").strip().strip('"')
            inside = stack[-1][0] if stack else ""
            if name == "direction" and pin is not None:
                cell.directions[pin] = value
            elif name == "clock" and value == "true" and pin is not None:
                cell.clock_pins.add(pin)
            elif name == "clock_gating_integrated_cell":
                cell.sequential = True
                cell.clock_gate = True
            elif inside in ("ff", "ff_bank") and name == "clocked_on":
                cell.clock_pins |= pins_of(value)
            elif inside in ("latch", "latch_bank") and name == "enable":
                cell.clock_pins |= pins_of(value)
            elif inside in ("ff", "latch", "ff_bank", "latch_bank") and name in ("clear", "preset"):
                cell.async_pins |= pins_of(value)
    if stack:
        raise CheckError(f"{path}: unbalanced braces")


# netlist

NETLIST_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#])")


def tokens_of(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    result = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = NETLIST_TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: unparsed netlist text")
        token = match.group(1)
        if token.startswith("\\"):
            token = token[1:]
        result.append(token)
        position = match.end()
    return result


class Netlist:
    def __init__(self):
        self.name = None
        self.inputs = set()
        self.vectors = {}
        self.instances = {}
        self.assigns = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"{self.path}: expected {expected or 'more text'} near token {self.index}, "
                             f"found {token!r}")
        self.index += 1
        return token

    def expression(self, netlist):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(netlist)
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            return [f"const:{value[0].lower()}{value[1:]}"] * int(width)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        if token in netlist.vectors:
            msb, lsb = netlist.vectors[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [token]

    def declaration(self, netlist, kind):
        span = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span is not None:
                netlist.vectors[name] = span
            if kind == "input":
                if span is None:
                    netlist.inputs.add(name)
                else:
                    step = -1 if span[0] >= span[1] else 1
                    netlist.inputs |= {f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)}
            if self.take() == ";":
                return

    def parse(self):
        netlist = Netlist()
        self.take("module")
        netlist.name = self.take()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(netlist, token)
            elif token == "assign":
                target = self.expression(netlist)
                self.take("=")
                source = self.expression(netlist)
                self.take(";")
                if len(target) != len(source):
                    raise CheckError(f"{self.path}: assignment of unequal widths to {target[0]}")
                netlist.assigns += list(zip(target, source))
            else:
                cell = token
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(netlist) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                netlist.instances[name] = (cell, pins)
        if self.peek() is not None:
            raise CheckError(f"{self.path}: text after the first module; the check reads a flat netlist only")
        return netlist


# connectivity


class Design:
    def __init__(self, netlist, cells, clocks):
        self.netlist = netlist
        self.cells = cells
        self.clocks = clocks
        self.driver = {}
        self.inputs_of = {}
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                raise CheckError(f"instance {name}: cell {cell_name} has no Liberty view")
            for pin, nets in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise CheckError(f"instance {name}: cell {cell_name} has no pin {pin}")
                if direction in ("output", "inout"):
                    for net in nets:
                        if not net.startswith("const:"):
                            self.driver.setdefault(net, []).append((name, pin))
        for target, source in netlist.assigns:
            self.driver.setdefault(target, []).append(("assign", source))
        self.fanin_memo = {}
        self.clock_memo = {}

    def pin_nets(self, instance, wanted):
        return [net for pin, nets in self.netlist.instances[instance][1].items() if pin in wanted for net in nets]

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def sources(self, net, seen=None):
        """Ports and sequential instances in the combinational fan-in of a net."""
        if net in self.fanin_memo:
            return self.fanin_memo[net]
        if seen is None:
            seen = set()
        if net in seen or net.startswith("const:"):
            return set()
        seen.add(net)
        found = set()
        if net in self.netlist.inputs:
            found.add(("port", net))
        for instance, pin in self.driver.get(net, []):
            if instance == "assign":
                found |= self.sources(pin, seen)
                continue
            cell = self.cell(instance)
            if cell.sequential:
                found.add(("register", instance))
                continue
            inputs = {p for p, d in cell.directions.items() if d in ("input", "inout")}
            for source in self.pin_nets(instance, inputs):
                found |= self.sources(source, seen)
        if not found and net not in self.driver and net not in self.netlist.inputs:
            found.add(("undriven", net))
        self.fanin_memo[net] = found
        return found

    def clock_of(self, instance):
        """Clock ports that reach the clock pins of a sequential instance."""
        if instance in self.clock_memo:
            return self.clock_memo[instance]
        self.clock_memo[instance] = set()
        roots = set()
        for net in self.pin_nets(instance, self.cell(instance).clock_pins):
            for kind, name in self.sources(net):
                if kind == "port" and name in self.clocks:
                    roots.add(name)
                elif kind == "register" and self.cell(name).clock_gate:
                    roots |= self.clock_of(name)
                elif kind == "register":
                    roots.add(f"a clock made by {name}")
        self.clock_memo[instance] = roots
        return roots


def reset_synchronizers(design):
    """Two-stage reset synchronizers: a flop with its data tied high and an
    asynchronous clear, and a second flop taking its output on the same clear."""
    tied_high = set()
    for name, (cell_name, pins) in design.netlist.instances.items():
        if cell_name.startswith("sg13g2_tiehi"):
            tied_high |= {net for nets in pins.values() for net in nets}
    tied_high.add("const:b1")
    first_stages = {}
    for name, (cell_name, pins) in design.netlist.instances.items():
        cell = design.cells[cell_name]
        if not cell.sequential or cell.clock_gate or not cell.async_pins or "D" not in pins:
            continue
        if pins["D"] and pins["D"][0] in tied_high:
            first_stages[name] = design.pin_nets(name, cell.async_pins)
    outputs = {}
    for name, (cell_name, pins) in design.netlist.instances.items():
        cell = design.cells[cell_name]
        if not cell.sequential or "D" not in pins or not pins["D"]:
            continue
        for first, clear in first_stages.items():
            first_q = design.pin_nets(first, {"Q"})
            if first_q and pins["D"][0] == first_q[0] and design.pin_nets(name, cell.async_pins) == clear:
                outputs[name] = first
    return outputs


def check(design, core_clock, allowed_ports):
    problems = []
    synchronizers = reset_synchronizers(design)
    core = {}
    for second, first in sorted(synchronizers.items()):
        clocks = design.clock_of(second) | design.clock_of(first)
        if clocks == {core_clock}:
            core[second] = first
    if not core:
        raise CheckError(f"no reset synchronizer clocked by {core_clock} found")

    # the clear and set of each synchronizer's stages
    for second, first in core.items():
        label = re.sub(r"\.second_stage.*$", "", second)
        offenders = set()
        for stage in (first, second):
            for net in design.pin_nets(stage, design.cell(stage).async_pins):
                for kind, name in design.sources(net):
                    if kind == "port" and name not in allowed_ports:
                        offenders.add(f"port {name}")
                    elif kind == "undriven":
                        offenders.add(f"undriven net {name}")
                    elif kind == "register" and design.clock_of(name) != {core_clock}:
                        where = ", ".join(sorted(design.clock_of(name))) or "no clock"
                        offenders.add(f"register {name} (clocked by {where})")
        problems += [f"FAIL {label}: asynchronous clear driven from {offender}" for offender in sorted(offenders)]
        if not offenders:
            print(f"ok   {label}: asynchronous clear from {core_clock} registers and allowed ports only")

    # every flop that one of them clears or sets runs on the same clock
    users = {second: 0 for second in core}
    for name, (cell_name, pins) in design.netlist.instances.items():
        cell = design.cells[cell_name]
        if not cell.sequential or not cell.async_pins or name in core or name in core.values():
            continue
        sources = set()
        for net in design.pin_nets(name, cell.async_pins):
            sources |= {source for kind, source in design.sources(net) if kind == "register" and source in core}
        for source in sources:
            users[source] += 1
            if design.clock_of(name) != {core_clock}:
                label = re.sub(r"\.second_stage.*$", "", source)
                where = ", ".join(sorted(design.clock_of(name))) or "no clock"
                problems.append(f"FAIL {label}: clears {name}, clocked by {where}")
    for second, count in sorted(users.items()):
        label = re.sub(r"\.second_stage.*$", "", second)
        print(f"     {label}: {count} flops on its output")
    return problems


def main():
    parser = argparse.ArgumentParser(
        description="Reset-domain crossings into the core clock's reset synchronizers of a flat netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--core-clock", default="clk_core")
    parser.add_argument("--clock", action="append", default=[], help="the other clock ports")
    parser.add_argument("--allow-port", action="append", default=[],
                        help="a port allowed in the fan-in of a synchronizer's clear")
    arguments = parser.parse_args()
    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        netlist = Parser(tokens_of(arguments.netlist), arguments.netlist).parse()
        clocks = {arguments.core_clock} | set(arguments.clock)
        design = Design(netlist, cells, clocks)
        problems = check(design, arguments.core_clock, set(arguments.allow_port))
    except CheckError as error:
        print(f"FAIL reset domains: {error}")
        return 1
    for problem in problems:
        print(problem)
    if problems:
        print(f"RESET DOMAINS FAIL: {len(problems)} crossings")
        return 1
    print("RESET DOMAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
