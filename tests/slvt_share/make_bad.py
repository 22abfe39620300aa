#!/usr/bin/env python3
"""Bad netlist for the SLVT-share check: a copy with every third logic cell swapped to SLVT."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", help="structural netlist written by the layout flow")
parser.add_argument("out", help="path of the bad copy")
args = parser.parse_args()

# One instance per line start, as the layout flow writes it: "CELL NAME (".
instance = re.compile(r"^(\s*)([A-Za-z0-9_]+)_ASAP7_75t_(L|R|SL)(\s+\S+\s+\()")
count = swapped = 0
lines = []
for line in Path(args.netlist).read_text().splitlines(keepends=True):
    match = instance.match(line)
    if match and not re.match(r"(FILLER|DECAP|TAPCELL)", match.group(2)):
        if count % 3 == 0 and match.group(3) != "SL":
            line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}{line[match.end():]}"
            swapped += 1
        count += 1
    lines.append(line)
if swapped == 0:
    sys.exit(f"make_bad: no cell of {args.netlist} was swapped")
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text("".join(lines))
print(f"make_bad: {swapped} of {count} logic cells swapped to SLVT in {args.out}")
