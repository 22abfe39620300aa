#!/usr/bin/env python3
"""Writes an eqcheck job for a netlist against gatesyn's reference of the RTL,
and a copy of the netlist without the ports that the reference leaves out."""

import argparse
import os
import re
import sys


def without_ports(text, top, ports):
    head = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not head:
        sys.exit(f"eqcheck_job: no module {top} in the netlist")
    names = [name.strip() for name in head.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eqcheck_job: the netlist has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = head.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_job: found {count} output declarations of {port}")
    return text[:head.start()] + f"module {top}({kept});" + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="copy of the netlist, one folder below the job")
    parser.add_argument("--job", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE, an input held in the proof")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--ignore-cell", action="append", default=[], help="a cell without logic, such as a tap")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.remove_port:
        text = without_ports(text, args.top, args.remove_port)
    with open(args.out, "w") as copy:
        copy.write(text)

    folder = os.path.dirname(os.path.abspath(args.job))
    inside = os.path.relpath(os.path.dirname(os.path.abspath(args.out)), folder)
    libs = [os.path.realpath(lib) for lib in args.libs.split()]
    holds = ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in args.hold))
    lines = [
        f"input_paths:",
        f"  - ['{inside}/ref.v', '{inside}/ref.v.boxes']",
        f"  - ['{inside}/{os.path.basename(args.out)}', '{inside}/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{', '.join(repr(lib) for lib in libs)}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{', '.join(repr(clock) for clock in args.clock)}]",
        f"hints: ['{inside}/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        f"report_json: 'report.json'",
    ]
    if args.ignore_cell:
        lines.append(f"ignored_cells: [{', '.join(repr(cell) for cell in args.ignore_cell)}]")
    if holds:
        lines.append(f"constants: {{{holds}}}")
    if len(args.clock) > 1:
        # several clocks: glitches and crossings stay unchecked here
        lines.append("control_rule: off")
    with open(args.job, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
