#!/usr/bin/env python3
"""Macro pin spacing: every M4.S.2 marker of the sign-off's drc lies between
two shapes of one SRAM's own abstract.

The kit's fakeram_256x64 abstract puts signal pins 24 nm from the ends of its
own M4 supply straps, which the deck's 40 nm rule marks wherever the macro is
placed. This check places each SRAM's pin shapes from its LEF and the DEF,
lists the pairs of them closer than the rule, and fails on any marker that no
such pair explains, and on any line or file that it cannot read.
"""

import argparse
import re
import sys

RULE = "M4.S.2"
LAYER = "M4"
SPACING = 0.040
TOLERANCE = 0.002


def fail(message):
    print(f"macro_pin_spacing: FAIL: {message}")
    sys.exit(1)


def read_lef(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        fail(f"{path} has no SIZE")
    signal, supply = [], []
    for pin in re.finditer(r"\bPIN\s+(\S+)(.*?)\bEND\s+\1\b", text, re.S):
        name, body = pin.groups()
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect and layer == LAYER:
                box = tuple(float(value) for value in rect.groups())
                (supply if name in ("VDD", "VSS") else signal).append(box)
    if not signal or not supply:
        fail(f"{path} has no {LAYER} pins")
    return float(size.group(1)), float(size.group(2)), signal, supply


def read_def_macros(path, master):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail(f"{path} has no UNITS")
    scale = float(units.group(1))
    macros = []
    pattern = r"-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for found in re.finditer(pattern, text):
        name, x, y, orient = found.groups()
        macros.append((name, int(x) / scale, int(y) / scale, orient))
    if not macros:
        fail(f"{path} places no {master}")
    return macros


def place(box, width, height, x, y, orient):
    x1, y1, x2, y2 = box
    if orient == "N":
        pass
    elif orient == "FN":
        x1, x2 = width - x2, width - x1
    elif orient == "FS":
        y1, y2 = height - y2, height - y1
    elif orient == "S":
        x1, x2 = width - x2, width - x1
        y1, y2 = height - y2, height - y1
    else:
        fail(f"orientation {orient} is not handled")
    return (x + x1, y + y1, x + x2, y + y2)


def close_pairs(lef, macros):
    width, height, signal, supply = lef
    pairs = []
    for name, x, y, orient in macros:
        pins = [place(box, width, height, x, y, orient) for box in signal]
        straps = [place(box, width, height, x, y, orient) for box in supply]
        for pin in pins:
            for strap in straps:
                dx = max(0.0, strap[0] - pin[2], pin[0] - strap[2])
                dy = max(0.0, strap[1] - pin[3], pin[1] - strap[3])
                if 0 < (dx * dx + dy * dy) ** 0.5 < SPACING - 1e-9:
                    pairs.append((name, pin, strap))
    return pairs


def explained(marker, pairs):
    x1, y1, x2, y2 = marker
    for name, pin, strap in pairs:
        gap_low = min(pin[2], strap[2]) - TOLERANCE
        gap_high = max(pin[0], strap[0]) + TOLERANCE
        run_low = max(pin[1], strap[1]) - TOLERANCE
        run_high = min(pin[3], strap[3]) + TOLERANCE
        if gap_low <= x1 <= x2 <= gap_high and run_low <= y1 <= y2 <= run_high:
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--master", default="fakeram_256x64")
    parser.add_argument("--violations", required=True, help="the sign-off's drc/violations.txt")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    macros = read_def_macros(args.def_file, args.master)
    pairs = close_pairs(lef, macros)

    markers = []
    try:
        lines = open(args.violations).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.violations}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{args.violations}:{number} is not 'RULE x1 y1 x2 y2': {line!r}")
        if fields[0] == RULE:
            try:
                markers.append(tuple(float(value) for value in fields[1:]))
            except ValueError:
                fail(f"{args.violations}:{number} has a coordinate that is not a number: {line!r}")

    print(f"macro_pin_spacing: {len(macros)} x {args.master}, {len(pairs)} pin and strap pairs under "
          f"{SPACING * 1000:.0f} nm in their own abstract, {len(markers)} {RULE} markers")
    unexplained = [marker for marker in markers if explained(marker, pairs) is None]
    for marker in unexplained[:20]:
        print("  not inside a macro's own pair: " + " ".join(f"{value:.3f}" for value in marker))
    if unexplained:
        fail(f"{len(unexplained)} of {len(markers)} {RULE} markers lie outside the SRAMs' own pin and strap pairs")
    print(f"macro_pin_spacing: PASS: every {RULE} marker lies between a pin and a supply strap of one SRAM's abstract")


if __name__ == "__main__":
    main()
