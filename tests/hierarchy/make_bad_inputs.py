#!/usr/bin/env python3
"""Bad inputs of the flat timing and clock checks, made from a sign-off run's
netlists and parasitics. Every output goes to the build folder: SPEF and
netlists are never committed."""

import argparse
import re
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def read_spef(path):
    """Header lines, then a list of D_NET blocks (each a list of lines)."""
    header, blocks, block = [], [], None
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            if block is None and not line.startswith("*D_NET"):
                header.append(line)
                continue
            if line.startswith("*D_NET"):
                block = [line]
                blocks.append(block)
            elif block is not None:
                block.append(line)
    if not blocks:
        sys.exit(f"{path}: no *D_NET section")
    return header, blocks


def write_spef(path, header, blocks, extra=()):
    with open(path, "w") as out:
        out.write("\n".join(header) + "\n")
        for block in list(blocks) + list(extra):
            out.write("\n".join(block) + "\n")


def name_map(header):
    names = {}
    for line in header:
        match = re.match(r"^(\*\d+)\s+(\S+)", line)
        if match:
            names[match.group(1)] = match.group(2)
    return names


def unit(header, key):
    for line in header:
        match = re.match(rf"^\*{key}\s+([\d.eE+-]+)\s+(\S+)", line)
        if match:
            return float(match.group(1)) * UNITS[match.group(2).upper()]
    sys.exit(f"no *{key} in the SPEF header")


def scale_caps(args):
    """Every wire capacitance of the SPEF times a factor."""
    header, blocks = read_spef(args.spef)
    for block in blocks:
        section = None
        for index, line in enumerate(block):
            fields = line.split()
            if index == 0:
                fields[2] = f"{float(fields[2]) * args.factor:.6g}"
                block[0] = " ".join(fields)
            elif line.startswith("*"):
                section = fields[0]
            elif section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
                block[index] = " ".join(fields)
    write_spef(args.out, header, blocks)
    print(f"{args.out}: capacitances of {len(blocks)} nets times {args.factor}")


def loaded(block):
    return sum(1 for line in block if re.match(r"^\*I\s+\S+\s+I\b", line)) > 0


def drop_nets(args):
    """Leaves out some nets that have loads, spread over the file."""
    header, blocks = read_spef(args.spef)
    candidates = [index for index, block in enumerate(blocks) if loaded(block)]
    step = max(1, len(candidates) // args.count)
    dropped = set(candidates[::step][:args.count])
    write_spef(args.out, header, [block for index, block in enumerate(blocks) if index not in dropped])
    print(f"{args.out}: {len(dropped)} of {len(blocks)} nets left out")


def rename_net(args):
    """Gives one loaded net a name that the netlist does not have."""
    header, blocks = read_spef(args.spef)
    block = next(block for block in blocks if loaded(block))
    fields = block[0].split()
    old = fields[1]
    fields[1] = args.name
    block[0] = " ".join(fields)
    write_spef(args.out, header, blocks)
    print(f"{args.out}: net {old} renamed {args.name}")


def rename_module(args):
    """Renames the netlist's module, so that the top's instances of it stay unlinked."""
    with open(args.netlist) as source:
        text = source.read()
    text, count = re.subn(rf"^module\s+{re.escape(args.module)}\b", f"module {args.to}", text, flags=re.M)
    if count != 1:
        sys.exit(f"{args.netlist}: {count} definitions of module {args.module}")
    with open(args.out, "w") as out:
        out.write(text)
    print(f"{args.out}: module {args.module} renamed {args.to}")


def clock_chain(args):
    """Puts a chain of buffers in front of one instance's clock pin, in the
    netlist and in the parasitics, so that every net stays annotated."""
    with open(args.netlist) as source:
        text = source.read()
    instance = re.search(rf"\b{re.escape(args.instance)}\s*\((.*?)\);", text, flags=re.S)
    if not instance:
        sys.exit(f"{args.netlist}: no instance {args.instance}")
    connection = re.search(rf"\.{re.escape(args.pin)}\s*\(\s*(\S+?)\s*\)", instance.group(1))
    if not connection:
        sys.exit(f"{args.netlist}: {args.instance} has no connection on {args.pin}")

    prefix = "bad_clock_chain"
    nets = [f"{prefix}_net_{index}" for index in range(args.buffers)]
    cells = [f"{prefix}_{index}" for index in range(args.buffers)]
    body = instance.group(1)
    body = body[:connection.start()] + f".{args.pin}({nets[-1]})" + body[connection.end():]
    text = text[:instance.start(1)] + body + text[instance.end(1):]
    added = [f" wire {net};" for net in nets]
    source_net = connection.group(1)
    for index, cell in enumerate(cells):
        driver = source_net if index == 0 else nets[index - 1]
        added.append(f" {args.cell} {cell} (.A({driver}), .Y({nets[index]}));")
    end = text.rfind("endmodule")
    text = text[:end] + "\n".join(added) + "\n" + text[end:]
    with open(args.out_netlist, "w") as out:
        out.write(text)

    header, blocks = read_spef(args.spef)
    names = name_map(header)
    node = re.compile(r"^(\*\d+|[^:\s]+):(\S+)$")

    def is_target(token):
        match = node.match(token)
        if not match:
            return False
        owner = names.get(match.group(1), match.group(1))
        return owner == args.instance and match.group(2) == args.pin

    first_input = f"{cells[0]}:A"
    changed = 0
    for block in blocks:
        if not any(line.startswith("*I") and is_target(line.split()[1]) for line in block):
            continue
        for index, line in enumerate(block):
            fields = line.split()
            if any(is_target(field) for field in fields):
                fields = [first_input if is_target(field) else field for field in fields]
                if fields[0] == "*I" and "*D" in fields:
                    fields[fields.index("*D") + 1] = args.cell
                block[index] = " ".join(fields)
        changed += 1
    if changed != 1:
        sys.exit(f"{args.spef}: {changed} nets reach {args.instance}:{args.pin}")

    farad = unit(header, "C_UNIT")
    ohm = unit(header, "R_UNIT")
    cap = f"{0.05e-15 / farad:.6g}"
    res = f"{1.0 / ohm:.6g}"
    extra = []
    for index, net in enumerate(nets):
        driver = f"{cells[index]}:Y"
        load = f"{cells[index + 1]}:A" if index + 1 < len(cells) else f"{args.instance}:{args.pin}"
        load_cell = args.cell if index + 1 < len(cells) else None
        conn = [f"*I {driver} O *D {args.cell}",
                f"*I {load} I" + (f" *D {load_cell}" if load_cell else "")]
        extra.append([f"*D_NET {net} {float(cap) * 2:.6g}", "*CONN", *conn,
                      "*CAP", f"1 {driver} {cap}", f"2 {load} {cap}",
                      "*RES", f"1 {driver} {load} {res}", "*END", ""])
    write_spef(args.out_spef, header, blocks, extra)
    print(f"{args.out_netlist}, {args.out_spef}: {args.buffers} x {args.cell} before {args.instance}/{args.pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("scale-caps")
    command.add_argument("--spef", required=True)
    command.add_argument("--factor", type=float, required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=scale_caps)

    command = commands.add_parser("drop-nets")
    command.add_argument("--spef", required=True)
    command.add_argument("--count", type=int, required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=drop_nets)

    command = commands.add_parser("rename-net")
    command.add_argument("--spef", required=True)
    command.add_argument("--name", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=rename_net)

    command = commands.add_parser("rename-module")
    command.add_argument("--netlist", required=True)
    command.add_argument("--module", required=True)
    command.add_argument("--to", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=rename_module)

    command = commands.add_parser("clock-chain")
    command.add_argument("--netlist", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--instance", required=True)
    command.add_argument("--pin", required=True)
    command.add_argument("--buffers", type=int, required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--out-netlist", required=True)
    command.add_argument("--out-spef", required=True)
    command.set_defaults(run=clock_chain)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
