#!/usr/bin/env python3
"""Bad activity for the stall-power check: the stall interval replaced by the full-load one."""

import argparse
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("activity", help="activity folder of a stall-power run")
parser.add_argument("out", help="folder for the bad activity")
args = parser.parse_args()

source = Path(args.activity)
out = Path(args.out)
needed = ["mapping.json", "netlists.sha256"] + [f"full_load.{level}.saif" for level in ("phmm_tile", "phmm_top")]
missing = [name for name in needed if not (source / name).is_file()]
if missing:
    sys.exit(f"make_bad: {source} lacks {', '.join(missing)}")

if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for name in needed:
    shutil.copy(source / name, out / name)
for level in ("phmm_tile", "phmm_top"):
    shutil.copy(source / f"full_load.{level}.saif", out / f"stall.{level}.saif")
print(f"make_bad: {out} holds the full-load activity in place of the stall")
