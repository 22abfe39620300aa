#!/usr/bin/env python3
"""Writes the pin tables of a level, by edge and in order along it, from its abstract LEF."""

import argparse
import re
import sys
from collections import defaultdict

SUPPLIES = ("VDD", "VSS")
# Supply shapes shorter than this are the ends of straps at the die edge.
STRAP_LENGTH = 1.0


def read_lef(path, macro):
    size = None
    pins = {}
    name = None
    layer = None
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": "", "shapes": []}
            elif words[0] == "OBS" or words == ["END", str(name)]:
                name = None
            elif name is not None and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1].lower()
            elif name is not None and words[0] == "LAYER":
                layer = words[1]
            elif name is not None and words[0] == "RECT":
                pins[name]["shapes"].append((layer, *map(float, words[1:5])))
    if size is None:
        sys.exit(f"pin_tables: no MACRO {macro} with a SIZE in {path}")
    return size, pins


def edge_of(shape, size):
    _, x1, y1, x2, y2 = shape
    width, height = size
    if x1 <= 0:
        return "west"
    if x2 >= width:
        return "east"
    if y1 <= 0:
        return "south"
    if y2 >= height:
        return "north"
    return "inside"


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_rows(size, pins):
    """Runs of neighbouring pins of one bus (or one single pin) along each edge."""
    by_edge = defaultdict(list)
    for name, pin in pins.items():
        if name in SUPPLIES or not pin["shapes"]:
            continue
        shape = pin["shapes"][0]
        edge = edge_of(shape, size)
        along = (shape[1] + shape[3]) / 2 if edge in ("north", "south", "inside") else (shape[2] + shape[4]) / 2
        by_edge[edge].append((along, name, pin["direction"], shape[0]))

    rows = []
    for edge in ("west", "north", "east", "south", "inside"):
        run = None
        for along, name, direction, layer in sorted(by_edge[edge]):
            bus, bit = split_name(name)
            if run and bit is not None and run["bus"] == bus and run["direction"] == direction:
                run["bits"].append(bit)
                run["to"] = along
                run["layers"].add(layer)
                continue
            if run:
                rows.append(run)
            run = {"edge": edge, "bus": bus, "bits": [] if bit is None else [bit], "direction": direction,
                   "from": along, "to": along, "layers": {layer}}
        if run:
            rows.append(run)
    return merge_pairs(rows)


def merge_pairs(rows):
    """Joins single pins that alternate between two buses bit by bit (a[0] b[0] a[1] b[1] ...) into one row."""
    merged = []
    index = 0
    while index < len(rows):
        end = index
        while (end + 1 < len(rows) and all(len(row["bits"]) == 1 for row in rows[end:end + 2])
               and rows[end + 1]["edge"] == rows[index]["edge"]
               and rows[end + 1]["bus"] == rows[index + (end + 1 - index) % 2]["bus"]
               and rows[end + 1]["bits"][0] == rows[index]["bits"][0] + (end + 1 - index) // 2
               and rows[index + 1]["bus"] != rows[index]["bus"]):
            end += 1
        if end - index >= 3:
            if (end - index) % 2 == 0:
                end -= 1
            group = rows[index:end + 1]
            merged.append({"edge": group[0]["edge"], "bus": (group[0]["bus"], group[1]["bus"]),
                           "bits": [row["bits"][0] for row in group[::2]],
                           "direction": ", ".join(dict.fromkeys(row["direction"] for row in group[:2])),
                           "from": group[0]["from"], "to": group[-1]["to"],
                           "layers": set().union(*(row["layers"] for row in group)), "pairs": True})
            index = end + 1
        else:
            merged.append(rows[index])
            index += 1
    return merged


def describe_run(run):
    """Name of a run and the order of its bits along the edge."""
    bits = run["bits"]
    if run.get("pairs"):
        first, second = run["bus"]
        span = f"[{bits[0]}:{bits[-1]}]"
        return f"{first}{span}, {second}{span}", "rising, in pairs"
    if not bits:
        return run["bus"], ""
    if len(bits) == 1:
        return f"{run['bus']}[{bits[0]}]", ""
    low, high = min(bits), max(bits)
    name = f"{run['bus']}[{low}:{high}]"
    if sorted(bits) != list(range(low, high + 1)):
        name = f"{run['bus']}[{','.join(map(str, bits))}]"
    rising = sum(1 for a, b in zip(bits, bits[1:]) if b > a)
    falling = len(bits) - 1 - rising
    order = "rising" if rising >= falling else "falling"
    swapped = min(rising, falling)
    if swapped:
        order += f", {swapped} neighbours swapped"
    return name, order


def supply_rows(size, pins):
    """Straps of each supply pin by layer, and the short shapes where straps meet the edge."""
    rows = []
    ends = []
    for net in SUPPLIES:
        if net not in pins:
            continue
        by_layer = defaultdict(list)
        for layer, x1, y1, x2, y2 in pins[net]["shapes"]:
            by_layer[layer].append((x1, y1, x2, y2))
        for layer in sorted(by_layer, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
            boxes = by_layer[layer]
            kept = [box for box in boxes
                    if not any(other != box and other[0] <= box[0] and other[1] <= box[1]
                               and other[2] >= box[2] and other[3] >= box[3] for other in boxes)]
            groups = defaultdict(list)
            short = 0
            for x1, y1, x2, y2 in kept:
                if max(x2 - x1, y2 - y1) < STRAP_LENGTH:
                    short += 1
                elif y2 - y1 >= x2 - x1:
                    groups[("along y", round(x2 - x1, 3), round(y2 - y1, 3))].append((x1 + x2) / 2)
                else:
                    groups[("along x", round(y2 - y1, 3), round(x2 - x1, 3))].append((y1 + y2) / 2)
            if short:
                ends.append(f"{net} {layer} {short}")
            for (direction, width, length), centres in sorted(groups.items()):
                centres.sort()
                pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
                rows.append({"net": net, "layer": layer, "direction": direction, "count": len(centres),
                             "width": width, "length": length, "first": centres[0], "last": centres[-1],
                             "pitch": ", ".join(f"{value:g}" for value in sorted(pitches))})
    return rows, ends


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--source", default="", help="what the LEF was made from, for the header")
    parser.add_argument("--part", choices=("signals", "supplies", "all"), default="all")
    args = parser.parse_args()

    size, pins = read_lef(args.lef, args.macro)
    signals = signal_rows(size, pins)
    supplies, ends = supply_rows(size, pins)
    if not signals or not supplies:
        sys.exit(f"pin_tables: {args.lef} gives no signal pin or no supply strap of {args.macro}")

    signal_table = []
    for run in signals:
        name, order = describe_run(run)
        count = 2 * len(run["bits"]) if run.get("pairs") else len(run["bits"]) or 1
        signal_table.append([run["edge"], name, run["direction"], count,
                             ", ".join(sorted(run["layers"])), f"{run['from']:.3f}", f"{run['to']:.3f}", order])
    supply_table = [[row["net"], row["layer"], row["direction"], row["count"], f"{row['width']:g}",
                     f"{row['length']:g}", f"{row['first']:.3f}", f"{row['last']:.3f}", row["pitch"]]
                    for row in supplies]

    print(f".. Generated by flow/handoff/pin_tables.py from the abstract of {args.macro}{args.source}.")
    if args.part in ("signals", "all"):
        print()
        print(table(["edge", "pins", "dir", "count", "layers", "from", "to", "bit order"], signal_table))
    if args.part in ("supplies", "all"):
        print()
        print(table(["net", "layer", "runs", "straps", "width", "length", "first", "last", "pitch"], supply_table))
        if ends:
            print()
            print(f".. Short supply shapes at the die edge (net, layer, count): {'; '.join(ends)}.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
