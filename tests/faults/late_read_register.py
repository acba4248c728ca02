#!/usr/bin/env python3
"""Deliberate test bug: damages the final layout's clock report at the slow corner.

The first read register behind a macro is made to arrive 0.5 ns later, which
puts its lead over the macro's clock pin outside 0.2 to 0.4 ns. The project's
clock report (make signoff-clock) must then fail. Paths are relative to the
project's root, so that only the copy of the build is damaged; the file is
replaced, not written through, so that a link in the copy leaves its target
as it was.
"""
import os
import sys

PATH = "build/flow/final/reports/ihp-sg13g2/brx_chip/base/clock_6_final_slow.tsv"

lines = open(PATH).read().splitlines(keepends=True)
for index, line in enumerate(lines):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "read" and len(fields) == 6:
        fields[4] = "%.4f" % (float(fields[4]) + 0.5)
        lines[index] = "\t".join(fields) + "\n"
        break
else:
    sys.exit("late_read_register: no read register in " + PATH)
with open(PATH + ".part", "w") as stream:
    stream.writelines(lines)
os.replace(PATH + ".part", PATH)
print("late_read_register: %s now arrives at %s ns" % (fields[2], fields[4]))
