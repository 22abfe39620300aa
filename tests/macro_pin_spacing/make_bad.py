#!/usr/bin/env python3
"""Writes a copy of a violations list with one M4.S.2 marker moved 1 um west,
off every SRAM's own pin and strap pairs, for the check's bad case."""

import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()
for index, line in enumerate(lines):
    fields = line.split()
    if fields and fields[0] == "M4.S.2":
        x1, y1, x2, y2 = (float(value) for value in fields[1:])
        lines.append(f"M4.S.2 {x1 - 1.0} {y1} {x2 - 1.0} {y2}")
        break
else:
    sys.exit(f"make_bad: {source} has no M4.S.2 marker to move")
with open(target, "w") as out:
    out.write("\n".join(lines) + "\n")
