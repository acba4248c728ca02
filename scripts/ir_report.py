#!/usr/bin/env python3

import argparse
import csv
import os
import sys

SUPPLY_V = 1.2
RAILS = {"VDD": SUPPLY_V, "VSS": 0.0}
# static drop is linear in current, so the limits at 1.25 times the power are scaled back to it
MARGIN = 1.25
RAIL_LIMIT_PCT = 2.0
CLOCK_LIMIT_PCT = 1.5


def read_voltages(path, nominal):
    if not os.path.exists(path):
        raise SystemExit("ir report: no voltage file %s" % path)
    drops = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, skipinitialspace=True)
        columns = [name.strip() for name in reader.fieldnames or []]
        for column in ("Instance", "Voltage"):
            if column not in columns:
                raise SystemExit("ir report: %s has no column %s (columns: %s)" % (path, column, ", ".join(columns)))
        for number, row in enumerate(reader, 2):
            row = {key.strip(): value for key, value in row.items() if key}
            try:
                drop = abs(float(row["Voltage"]) - nominal)
            except (TypeError, ValueError):
                raise SystemExit("ir report: %s line %d has no voltage: %s" % (path, number, row))
            name = row["Instance"].replace("\\", "")
            drops[name] = max(drop, drops.get(name, 0.0))
    if not drops:
        raise SystemExit("ir report: %s holds no voltages" % path)
    return drops


def read_clock_cells(path):
    if not os.path.exists(path):
        raise SystemExit("ir report: no clock report %s" % path)
    cells = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                if len(fields) != 3:
                    raise SystemExit("ir report: %s has a cell line that cannot be read: %s" % (path, line.strip()))
                cells[fields[1].replace("\\", "")] = fields[2]
    if not cells:
        raise SystemExit("ir report: %s lists no clock cells" % path)
    return cells


def main():
    parser = argparse.ArgumentParser(description="static drop per rail and at the clock cells")
    parser.add_argument("--ir", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--clock-cells", required=True, help="clock report of the flow, with its cell lines")
    parser.add_argument("--rail-report", help="file for the drop of each rail")
    parser.add_argument("--clock-report", help="file for the drop at every clock cell")
    args = parser.parse_args()

    cells = read_clock_cells(args.clock_cells)
    failures = []
    rows = []
    rail_lines = []
    cell_drops = {name: {} for name in cells}
    worst_clock = (0.0, None, None)
    for rail, nominal in RAILS.items():
        drops = read_voltages(os.path.join(args.ir, "%s.voltage.csv" % rail), nominal)
        worst_name = max(drops, key=drops.get)
        worst = drops[worst_name]
        at_margin = 100.0 * MARGIN * worst / SUPPLY_V
        rows.append((rail, "%.2f mV (%.2f%%) at 1x, %.2f%% at %.2fx, at %s" % (
            1000.0 * worst, 100.0 * worst / SUPPLY_V, at_margin, MARGIN, worst_name)))
        ordered = sorted(drops.values())
        rail_lines.append("%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%s" % (
            rail, len(ordered), 1000.0 * ordered[len(ordered) // 2], 1000.0 * ordered[int(0.99 * (len(ordered) - 1))],
            1000.0 * worst, 100.0 * worst / SUPPLY_V, at_margin, worst_name))
        for name in cells:
            if name in drops:
                cell_drops[name][rail] = drops[name]
        if at_margin > RAIL_LIMIT_PCT:
            failures.append("%s drops %.2f%% at %.2fx, over %.1f%%" % (rail, at_margin, MARGIN, RAIL_LIMIT_PCT))
        missing = sorted(name for name in cells if name not in drops)
        if missing:
            failures.append("%d clock cells have no %s voltage, such as %s" % (len(missing), rail, missing[0]))
        for name in cells:
            if name in drops and drops[name] > worst_clock[0]:
                worst_clock = (drops[name], name, rail)
    drop, name, rail = worst_clock
    at_margin = 100.0 * MARGIN * drop / SUPPLY_V
    rows.append(("clock cells", "%d cells, worst %.2f%% at %.2fx on %s at %s (%s)" % (
        len(cells), at_margin, MARGIN, rail, name, cells.get(name))))
    if at_margin > CLOCK_LIMIT_PCT:
        failures.append("clock cell %s drops %.2f%% on %s at %.2fx, over %.1f%%" % (
            name, at_margin, rail, MARGIN, CLOCK_LIMIT_PCT))

    for label, value in rows:
        print("  %-12s %s" % (label, value))
    for failure in failures:
        print("FAIL %s" % failure)
    verdict = "ir report: %s" % ("%d failures" % len(failures) if failures else "pass")
    print(verdict)

    # the same figures as files, for the hand-off
    heading = ["# static drop of the workload's power analysis; the limits hold at %.2f times that power," % MARGIN,
               "# %.1f%% per rail and %.1f%% at each clock buffer and clock gate, of %.2f V" % (
                   RAIL_LIMIT_PCT, CLOCK_LIMIT_PCT, SUPPLY_V)]
    if args.rail_report:
        with open(args.rail_report, "w") as stream:
            stream.write("\n".join(heading + [
                "rail\tinstances\tmedian drop mV\t99th percentile mV\tworst mV\tworst % at 1x\tworst % at 1.25x\tworst instance"]
                + rail_lines + failures + [verdict]) + "\n")
    if args.clock_report:
        table = []
        for name, kind in cells.items():
            vdd = cell_drops[name].get("VDD")
            vss = cell_drops[name].get("VSS")
            worst = max(value for value in (vdd, vss, 0.0) if value is not None)
            table.append((worst, "%s\t%s\t%s\t%s\t%.3f" % (
                name, kind, "-" if vdd is None else "%.3f" % (1000.0 * vdd), "-" if vss is None else "%.3f" % (1000.0 * vss),
                100.0 * MARGIN * worst / SUPPLY_V)))
        with open(args.clock_report, "w") as stream:
            stream.write("\n".join(heading + ["cell\tmaster\tVDD drop mV\tVSS drop mV\tworst % at 1.25x"]
                                    + [line for _, line in sorted(table, key=lambda item: -item[0])]
                                    + failures + [verdict]) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
