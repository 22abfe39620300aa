#!/usr/bin/env python3
"""Checks that a hand-off folder holds every view of every level, and writes its manifest."""

import argparse
import hashlib
import os
import subprocess
import sys

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
HEAD_BYTES = 1 << 20
TAIL_BYTES = 4096


def expected_files(level, corners, modes):
    """(file name, description, test) of each view of a level."""
    files = [
        (f"{level}.gds", "layout", lambda head, tail: head.startswith(b"\x00\x06\x00\x02")),
        (f"{level}.lef", "abstract",
         lambda head, tail: f"MACRO {level}".encode() in head and b"END LIBRARY" in tail),
        (f"{level}.v", "final netlist", lambda head, tail: f"module {level}".encode() in head),
        (f"{level}_pg.v", "final netlist with supply pins",
         lambda head, tail: f"module {level}".encode() in head and b"VDD" in head),
        (f"{level}.pin_order.tcl", f"pin order, from flow/{level}/pin_order.tcl",
         lambda head, tail: b"set " in head),
        (f"{level}.scan_chains.tsv", "scan chains in shift order",
         lambda head, tail: head.startswith(b"# scan chains")),
        (f"{level}.pins.rst", "pin tables", lambda head, tail: b"=====" in head),
    ]
    for corner in corners:
        name = CORNER_NAMES[corner]
        files.append((f"{level}_{corner}.lib", f"timing view, {name}",
                      lambda head, tail: b"library (" in head and f'cell ("{level}")'.encode() in head))
        files.append((f"{level}_{corner}.spef", f"parasitics, {name}",
                      lambda head, tail: head.startswith(b"*SPEF") and f'*DESIGN "{level}"'.encode() in head))
    for mode in modes:
        files.append((f"{level}.{mode}.sdc", f"constraints, {mode} mode",
                      lambda head, tail: b"create_clock" in head))
    return files


def read_ends(path):
    with open(path, "rb") as stream:
        head = stream.read(HEAD_BYTES)
        size = os.fstat(stream.fileno()).st_size
        stream.seek(max(0, size - TAIL_BYTES))
        tail = stream.read()
    return head, tail


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        revision = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True,
                                  text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (not a git checkout)"
    return revision + (" with uncommitted changes" if changes else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder, one subfolder a level")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, choices=sorted(CORNER_NAMES))
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--estimates", nargs="*", default=[],
                        help="levels whose timing views must carry the estimate mark")
    parser.add_argument("--out", required=True, help="manifest to write when every file passes")
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)

    rows = []
    failures = []
    for level in args.levels:
        for name, what, test in expected_files(level, args.corners, args.modes):
            relative = f"{level}/{name}"
            path = os.path.join(args.dir, relative)
            if not os.path.isfile(path):
                failures.append(f"FAIL missing: {relative}")
                continue
            if os.path.getsize(path) == 0:
                failures.append(f"FAIL empty: {relative}")
                continue
            head, tail = read_ends(path)
            if not test(head, tail):
                failures.append(f"FAIL content: {relative} is not a {what} of {level}")
                continue
            if level in args.estimates and name.endswith(".lib") and b'comment : "Estimate:' not in head:
                failures.append(f"FAIL content: {relative} lacks the estimate mark")
                continue
            rows.append((relative, os.path.getsize(path), sha256(path), what))

    expected = len(rows) + len(failures)
    if failures:
        print("\n".join(failures))
        print(f"handoff: {len(failures)} of {expected} files failed, no manifest written")
        return 1

    width = max(len(row[0]) for row in rows)
    with open(args.out, "w") as stream:
        stream.write("# Carnotite-PHMM hand-off, written by make handoff after checking every file\n")
        stream.write(f"# commit {commit()}\n")
        stream.write(f"# {'file':<{width}}  {'bytes':>12}  {'sha256':<64}  content\n")
        for relative, size, digest, what in rows:
            stream.write(f"{relative:<{width + 2}}  {size:>12}  {digest}  {what}\n")
    print(f"handoff: {expected} files pass, manifest in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
