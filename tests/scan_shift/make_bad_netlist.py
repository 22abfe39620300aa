#!/usr/bin/env python3
"""Copy of a scan-stitched netlist with one chain fault, for the scan shift check's failing case."""

import argparse
import re
import sys


def read_chains(path):
    chains = {}
    with open(path) as record:
        for line in record:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                sys.exit(f"{path}: line not understood: {line.strip()}")
            chains.setdefault(int(fields[0]), []).append({"kind": fields[2], "instance": fields[3]})
    return chains


def find_pin(lines, instance, pin):
    """Line index and span of the pin's net in the instance's statement."""
    name = instance if re.fullmatch(r"\w+", instance) else "\\" + instance
    head = re.compile(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(")
    for index, line in enumerate(lines):
        if head.match(line):
            break
    else:
        sys.exit(f"no instance {instance} in the netlist")
    for offset in range(index, len(lines)):
        text = lines[offset]
        start = text.find(f".{pin}(")
        if start >= 0:
            begin = start + len(pin) + 2
            # an escaped name ends at a space and may hold brackets
            after = text.index(" ", begin) if text[begin] == "\\" else begin
            return offset, begin, text.index(")", after)
        if text.rstrip().endswith(");"):
            break
    sys.exit(f"instance {instance} has no pin {pin}")


def flop_at(chains, chain, position):
    rows = chains.get(chain)
    if rows is None or not 0 <= position < len(rows) or rows[position]["kind"] != "flop":
        sys.exit(f"chain {chain} has no flop at position {position}")
    return rows[position]["instance"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--fault", required=True, choices=("open", "skip", "swap"),
                        help="open: a scan input left unconnected; skip: a flop bypassed; "
                             "swap: the scan inputs of two chains exchanged at one position")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--other-chain", type=int, help="second chain of a swap")
    parser.add_argument("--position", type=int, help="position in the chain (the middle by default)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--affected", required=True, help="file that lists the chains the fault breaks")
    args = parser.parse_args()

    chains = read_chains(args.record)
    position = args.position
    if position is None:
        position = len(chains.get(args.chain, [])) // 2
        if args.fault == "swap" and args.other_chain in chains:
            # The stitch sets each layout's chain lengths, so a swap starts in
            # the middle of the shorter chain, at the first place where both
            # chains hold a flop.
            length = min(len(chains.get(args.chain, [])), len(chains[args.other_chain]))
            position = length // 2
            while position < length and not all(
                    chains[chain][position]["kind"] == "flop" for chain in (args.chain, args.other_chain)):
                position += 1
    with open(args.netlist) as netlist:
        lines = netlist.read().split("\n")

    target = flop_at(chains, args.chain, position)
    line, begin, end = find_pin(lines, target, "SI")
    if args.fault == "open":
        lines[line] = lines[line][:begin] + lines[line][end:]
        affected = [args.chain]
        note = f"{target}: SI left open"
    elif args.fault == "skip":
        before = flop_at(chains, args.chain, position - 1)
        other_line, other_begin, other_end = find_pin(lines, before, "SI")
        net = lines[other_line][other_begin:other_end]
        lines[line] = lines[line][:begin] + net + lines[line][end:]
        affected = [args.chain]
        note = f"{target}: SI taken from the input of {before}, which drops out of the chain"
    else:
        if args.other_chain is None or args.other_chain == args.chain:
            sys.exit("a swap needs a second chain")
        other = flop_at(chains, args.other_chain, position)
        other_line, other_begin, other_end = find_pin(lines, other, "SI")
        net = lines[line][begin:end]
        other_net = lines[other_line][other_begin:other_end]
        lines[line] = lines[line][:begin] + other_net + lines[line][end:]
        lines[other_line] = lines[other_line][:other_begin] + net + lines[other_line][other_end:]
        affected = sorted([args.chain, args.other_chain])
        note = f"{target} and {other}: SI exchanged"

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    with open(args.affected, "w") as out:
        out.write(" ".join(str(chain) for chain in affected) + "\n")
    print(f"bad netlist {args.out}: {note}")


if __name__ == "__main__":
    main()
