#!/usr/bin/env python3

import argparse
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description="markers of a layout check's report database")
    parser.add_argument("report", help="report database (.lyrdb)")
    parser.add_argument("--expect-rule", action="append", default=[], help="a rule that the report must list")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise SystemExit("markers: %s cannot be read: %s" % (args.report, error))
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise SystemExit("markers: %s has no categories or no items section" % args.report)
    rules = [category.findtext("name") for category in categories.iter("category")]
    missing = [rule for rule in args.expect_rule if rule not in rules]
    if missing:
        raise SystemExit("markers: %s lists no rule %s" % (args.report, ", ".join(missing)))

    counts = {}
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    for rule in sorted(counts):
        print("  %-20s %d" % (rule, counts[rule]))
    total = sum(counts.values())
    print("markers: %d rules, %s" % (len(rules), "%d markers" % total if total else "pass"))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
