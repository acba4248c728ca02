#!/usr/bin/env python3
"""Deliberate test bug: damages the final layout's DEF.

The first Metal5 segment of a signal net is moved to TopMetal1, which the
specification keeps free of signal wiring. The project's layer check (make
signoff-layers) must then fail. Paths are relative to the project's root, so
that only the copy of the build is damaged; the file is replaced, not written
through, so that a link in the copy leaves its target as it was.
"""
import re
import os
import sys

PATH = "build/flow/final/results/ihp-sg13g2/brx_chip/base/6_final.def"

text = open(PATH).read()
start = text.find("\nNETS ")
if start < 0:
    sys.exit("top_metal_wire: no NETS section in " + PATH)
match = re.compile(r"(\+ ROUTED|\bNEW) Metal5 ").search(text, start)
if not match:
    sys.exit("top_metal_wire: no Metal5 segment among the signal nets of " + PATH)
text = text[:match.start()] + match.group(1) + " TopMetal1 " + text[match.end():]
with open(PATH + ".part", "w") as stream:
    stream.write(text)
os.replace(PATH + ".part", PATH)
print("top_metal_wire: a Metal5 segment at offset %d now lies on TopMetal1" % match.start())
