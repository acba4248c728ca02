#!/usr/bin/env python3

import argparse
import statistics
import sys

INSERTION_LIMIT_NS = 3.5
SKEW_LIMIT_NS = 0.6
LEAD_RANGE_NS = (0.2, 0.4)
FANOUT_LIMIT = 8
OTHER_CLOCKS = ("clk_smp", "clk_cfg")


def read_report(path):
    sinks = {}
    others = {}
    sources = {}
    reads = []
    unclocked = []
    unread = []
    crowded = []
    buffers = None
    pad = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] in ("register", "macro") and len(fields) == 3:
                    sinks[fields[1]] = (fields[0], float(fields[2]))
                elif fields[0] == "sink" and len(fields) == 4:
                    others.setdefault(fields[1], {})[fields[2]] = float(fields[3])
                elif fields[0] == "source" and len(fields) == 4:
                    sources[fields[1]] = (fields[2], float(fields[3]))
                elif fields[0] == "read" and len(fields) == 6:
                    reads.append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
                elif fields[0] == "fanout" and len(fields) == 3:
                    crowded.append((fields[1], int(fields[2])))
                elif fields[0] == "unclocked" and len(fields) == 2:
                    unclocked.append(fields[1])
                elif fields[0] == "unread" and len(fields) == 2:
                    unread.append(fields[1])
                elif fields[0] == "cell" and len(fields) == 3:
                    continue
                elif fields[0] == "pad" and len(fields) == 3:
                    pad = (fields[1], float(fields[2]))
                elif fields[0] == "buffers" and len(fields) == 2:
                    buffers = int(fields[1])
                else:
                    raise ValueError("unknown record")
            except ValueError:
                raise SystemExit("clock report: %s line %d cannot be read: %s" % (path, number, line.strip()))
    if buffers is None or pad is None or sorted(sources) != sorted(OTHER_CLOCKS):
        raise SystemExit("clock report: %s has no buffer count or not every pad arrival, so it is cut short" % path)
    return sinks, others, sources, reads, unclocked, unread, buffers, pad, crowded


def judge(label, path, judge_lead):
    sinks, others, sources, reads, unclocked, unread, buffers, pad, crowded = read_report(path)
    failures = []
    registers = [arrival for kind, arrival in sinks.values() if kind == "register"]
    macros = [arrival for kind, arrival in sinks.values() if kind == "macro"]
    if not registers or not macros:
        failures.append("no register or no macro clock pin among the sinks")
        return failures, []
    arrivals = registers + macros
    latest = max(arrivals)
    earliest = min(arrivals)
    skew = latest - earliest
    insertion = latest - pad[1]
    latest_pin = max(sinks, key=lambda pin: sinks[pin][1])
    earliest_pin = min(sinks, key=lambda pin: sinks[pin][1])
    rows = [
        ("sinks", "%d registers, %d macro clock pins, %d buffers in the three clocks" % (len(registers), len(macros), buffers)),
        ("arrival at the pad", "%.3f ns at %s" % (pad[1], pad[0])),
        ("insertion delay", "%.3f ns from the pad to %s" % (insertion, latest_pin)),
        ("earliest sink", "%.3f ns from the pad at %s" % (earliest - pad[1], earliest_pin)),
        ("skew", "%.3f ns at the active edges" % skew),
        ("macro clock pins", "%.3f to %.3f ns from the pad" % (min(macros) - pad[1], max(macros) - pad[1])),
    ]
    if insertion > INSERTION_LIMIT_NS:
        failures.append("insertion delay %.3f ns over %.1f ns" % (insertion, INSERTION_LIMIT_NS))
    if skew > SKEW_LIMIT_NS:
        failures.append("skew %.3f ns over %.1f ns" % (skew, SKEW_LIMIT_NS))

    # the sample and ring clocks, each from its own pad
    for clock in OTHER_CLOCKS:
        arrivals = others.get(clock, {})
        if not arrivals:
            failures.append("%s reaches no register" % clock)
            continue
        latest_pin = max(arrivals, key=arrivals.get)
        earliest_pin = min(arrivals, key=arrivals.get)
        clock_skew = arrivals[latest_pin] - arrivals[earliest_pin]
        clock_insertion = arrivals[latest_pin] - sources[clock][1]
        rows.append(("%s" % clock, "%d sinks, insertion %.3f ns, skew %.3f ns at their active edges (%s to %s)" % (
            len(arrivals), clock_insertion, clock_skew, earliest_pin, latest_pin)))
        if clock_insertion > INSERTION_LIMIT_NS:
            failures.append("%s insertion delay %.3f ns over %.1f ns" % (clock, clock_insertion, INSERTION_LIMIT_NS))
        if clock_skew > SKEW_LIMIT_NS:
            failures.append("%s skew %.3f ns over %.1f ns" % (clock, clock_skew, SKEW_LIMIT_NS))
    for pin in unclocked:
        failures.append("clock pin %s has no arrival" % pin)
    for pin in unread:
        failures.append("macro output %s reaches no read register through buffers and inverters" % pin)
    for net, loads in crowded:
        failures.append("clock net %s has %d loads, over %d" % (net, loads, FANOUT_LIMIT))

    # lead of each macro port's clock pin over its read registers
    leads = {}
    for macro, register, macro_pin, register_arrival, macro_arrival in reads:
        leads.setdefault(macro_pin, []).append((register_arrival - macro_arrival, register))
    if not leads and judge_lead:
        failures.append("no read register found behind any macro")
    for macro_pin in sorted(leads):
        values = [lead for lead, _ in leads[macro_pin]]
        rows.append(("lead at %s" % macro_pin, "%.3f to %.3f ns, mean %.3f, %d registers" % (
            min(values), max(values), statistics.mean(values), len(values))))
        for lead, register in leads[macro_pin]:
            if judge_lead and not LEAD_RANGE_NS[0] <= lead <= LEAD_RANGE_NS[1]:
                failures.append("%s leads %s by %.3f ns, outside %.1f to %.1f ns" % (
                    macro_pin, register, lead, LEAD_RANGE_NS[0], LEAD_RANGE_NS[1]))
    print("%s (%s)" % (label, path))
    for name, value in rows:
        print("  %-32s %s" % (name, value))
    return failures, rows


def main():
    parser = argparse.ArgumentParser(description="judge the clock trees from the flow's clock reports")
    parser.add_argument("reports", nargs="+", metavar="CORNER=FILE")
    # the lead serves the read path's setup, which binds at the slow corner alone
    parser.add_argument("--lead-corner", default="slow", help="corner at which the macro lead is judged")
    args = parser.parse_args()
    failures = []
    for entry in args.reports:
        label, _, path = entry.partition("=")
        if not path:
            raise SystemExit("clock report: give each report as CORNER=FILE, not %s" % entry)
        try:
            found, _ = judge(label, path, label == args.lead_corner)
        except OSError as error:
            raise SystemExit("clock report: %s" % error)
        failures += ["%s: %s" % (label, failure) for failure in found]
    for failure in failures[:40]:
        print("FAIL %s" % failure)
    if len(failures) > 40:
        print("FAIL ... and %d more" % (len(failures) - 40))
    print("clock report: %s" % ("%d failures" % len(failures) if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
