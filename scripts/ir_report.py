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
    args = parser.parse_args()

    cells = read_clock_cells(args.clock_cells)
    failures = []
    rows = []
    worst_clock = (0.0, None, None)
    for rail, nominal in RAILS.items():
        drops = read_voltages(os.path.join(args.ir, "%s.voltage.csv" % rail), nominal)
        worst_name = max(drops, key=drops.get)
        worst = drops[worst_name]
        at_margin = 100.0 * MARGIN * worst / SUPPLY_V
        rows.append((rail, "%.2f mV (%.2f%%) at 1x, %.2f%% at %.2fx, at %s" % (
            1000.0 * worst, 100.0 * worst / SUPPLY_V, at_margin, MARGIN, worst_name)))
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
    print("ir report: %s" % ("%d failures" % len(failures) if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
