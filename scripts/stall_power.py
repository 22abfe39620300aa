#!/usr/bin/env python3
"""Activity and verdict of the stall-power check (scripts/stall_power.sh runs it)."""

import argparse
import json
import re
import sys
from pathlib import Path

INTERVALS = ("full_load", "stall")
FIGURE_NAMES = ("full_load_start_ns", "full_load_end_ns", "stall_start_ns", "stall_end_ns")

# Output pin of each sequential family of the kit, and whether it holds the
# complement of the register. A family missing here leaves its cells without
# activity, which the power session counts against the share.
SEQUENTIAL_OUTPUTS = [
    (re.compile(r"^(SDF[HL]|DFF[HL]QN|ASYNC_DFFH)x"), "QN", True),
    (re.compile(r"^(DFF[HL]Qx|DHLx|DLLx)"), "Q", False),
    (re.compile(r"^ICGx"), "GCLK", False),
]


class CheckError(Exception):
    pass


# simulation log
def read_figures(log_path):
    figures = {}
    bench_pass = 0
    for line in Path(log_path).read_text(errors="replace").splitlines():
        words = line.split()
        if words[:1] == ["FIGURE"]:
            if len(words) != 3:
                raise CheckError(f"{log_path}: figure line not understood: {line}")
            try:
                figures[words[1]] = float(words[2])
            except ValueError:
                raise CheckError(f"{log_path}: figure line not understood: {line}")
        elif line.strip() == "BENCH PASS":
            bench_pass += 1
        elif line.startswith("BENCH FAIL") or line.startswith("ERROR "):
            raise CheckError(f"{log_path}: the workload run failed: {line}")
    if bench_pass != 1:
        raise CheckError(f"{log_path}: no BENCH PASS line")
    missing = [name for name in FIGURE_NAMES if name not in figures]
    if missing:
        raise CheckError(f"{log_path}: no figure {', '.join(missing)}")
    full_load = (figures["full_load_start_ns"], figures["full_load_end_ns"])
    stall = (figures["stall_start_ns"], figures["stall_end_ns"])
    for name, (start, end) in (("full-load", full_load), ("stall", stall)):
        if not end > start:
            raise CheckError(f"{log_path}: the {name} interval {start} to {end} ns has no length")
    if stall[0] < full_load[1]:
        raise CheckError(f"{log_path}: the stall interval starts inside the full-load interval")
    return figures


def command_figures(args):
    figures = read_figures(args.log)
    if args.compare:
        earlier = read_figures(args.compare)
        for name in FIGURE_NAMES:
            if figures[name] != earlier[name]:
                raise CheckError(f"{name} is {figures[name]} in {args.log} but {earlier[name]} in "
                                 f"{args.compare}, so the dumped run is not the measured one")
    for name in FIGURE_NAMES:
        print(f"+{name}={figures[name]}")


# netlist
def read_def(def_path):
    """Instances with their masters, and the input ports, of a DEF."""
    instances = []
    inputs = []
    section = None
    statement = []
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS") and len(words) == 3:
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                raise CheckError(f"{def_path}: {section} entry not understood: {' '.join(statement)}")
            if section == "COMPONENTS":
                instances.append((statement[1], statement[2]))
            elif "DIRECTION" in statement and statement[statement.index("DIRECTION") + 1] == "INPUT":
                inputs.append(statement[1])
            statement = []
    if not instances:
        raise CheckError(f"{def_path}: no components")
    return instances, inputs


def read_lef_outputs(paths):
    """Output pins of every macro in the LEF files."""
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    outputs[macro] = []
                elif words[0] == "PIN" and macro and len(words) == 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].append(pin)
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not any(outputs.values()):
        raise CheckError(f"no macro outputs in {', '.join(paths)}")
    return outputs


def macro_port(instance, pin):
    """Name of the port that stands for a macro output in the power run (scripts/stall_power.tcl)."""
    return f"{instance}.{pin}".replace("\\", "").replace("[", ".").replace("]", "")


def sequential_output(master):
    for pattern, pin, inverted in SEQUENTIAL_OUTPUTS:
        if pattern.match(master):
            return pin, inverted
    return None


# VCD
def read_vcd_header(vcd_path):
    units = {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 10**3, "ps": 1}
    variables = {}
    widths = {}
    scope = []
    header = []
    with open(vcd_path) as stream:
        for line in stream:
            words = line.split()
            header.append(line)
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                if words[-1] != "$end" or len(words) not in (6, 7):
                    raise CheckError(f"{vcd_path}: variable line not understood: {line.strip()}")
                if words[1] in ("real", "realtime", "event", "parameter", "string"):
                    continue
                width, identifier, name = int(words[2]), words[3], words[4]
                msb = lsb = 0
                if len(words) == 7:
                    match = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                    if not match:
                        raise CheckError(f"{vcd_path}: range not understood: {line.strip()}")
                    msb = int(match.group(1))
                    lsb = msb if match.group(2) is None else int(match.group(2))
                variables[".".join(scope + [name])] = (identifier, width, msb, lsb)
                widths[identifier] = width
            elif words[0] == "$enddefinitions":
                break
        else:
            raise CheckError(f"{vcd_path}: no $enddefinitions")
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps)\s+\$end", "".join(header))
    if not match:
        raise CheckError(f"{vcd_path}: timescale missing or finer than 1 ps")
    return variables, widths, int(match.group(1)) * units[match.group(2)]


def find_bit(variables, path):
    """VCD identifier and bit position (from the right) of one bit."""
    if path in variables and variables[path][1] == 1:
        return variables[path][0], 0
    match = re.fullmatch(r"(.*)\[(-?\d+)\]", path)
    if match and match.group(1) in variables:
        identifier, width, msb, lsb = variables[match.group(1)]
        index = int(match.group(2))
        position = index - lsb if msb >= lsb else lsb - index
        if 0 <= position < width:
            return identifier, position
    return None


class Tracker:
    """Time at 1, time unknown and 0-1 toggles of the watched bits of one VCD variable."""

    __slots__ = ("width", "mask", "ones", "unknown", "since", "time_one", "time_unknown", "toggles")

    def __init__(self, width):
        self.width = width
        self.mask = 0
        self.ones = 0
        self.unknown = (1 << width) - 1
        self.since = {}
        self.time_one = {}
        self.time_unknown = {}
        self.toggles = {}

    def watch(self, position):
        self.mask |= 1 << position
        self.since[position] = 0

    def start(self, time):
        for position in self.since:
            self.since[position] = time
            self.time_one[position] = 0
            self.time_unknown[position] = 0
            self.toggles[position] = 0

    def close(self, time):
        for position, since in self.since.items():
            bit = 1 << position
            if self.unknown & bit:
                self.time_unknown[position] += time - since
            elif self.ones & bit:
                self.time_one[position] += time - since
            self.since[position] = time

    def set(self, ones, unknown, time, counting):
        if counting:
            changed = ((self.ones ^ ones) | (self.unknown ^ unknown)) & self.mask
            while changed:
                bit = changed & -changed
                changed ^= bit
                position = bit.bit_length() - 1
                elapsed = time - self.since[position]
                if self.unknown & bit:
                    self.time_unknown[position] += elapsed
                elif self.ones & bit:
                    self.time_one[position] += elapsed
                if not (self.unknown | unknown) & bit:
                    self.toggles[position] += 1
                self.since[position] = time
        self.ones = ones
        self.unknown = unknown

    def counts(self):
        return {position: (self.time_one[position], self.time_unknown[position], self.toggles[position])
                for position in self.since}


def parse_vector(text, width):
    """Bits at 1 and unknown bits of a VCD vector value, extended to the width."""
    if len(text) < width:
        fill = text[0] if text[0] in "xXzZ" else "0"
        text = fill * (width - len(text)) + text
    elif len(text) > width:
        text = text[-width:]
    if text.strip("01"):
        lowered = text.lower()
        ones = int(lowered.replace("x", "0").replace("z", "0"), 2)
        unknown = int(lowered.replace("1", "0").replace("x", "1").replace("z", "1"), 2)
        return ones, unknown
    return int(text, 2), 0


def read_vcd_windows(vcd_path, trackers, timescale):
    """Counts of every tracker in each $dumpon to $dumpoff window of the VCD."""
    windows = []
    time = 0
    start = None
    block = None
    with open(vcd_path) as stream:
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
        for number, line in enumerate(stream, 1):
            first = line[:1]
            if first == "#":
                time = int(line[1:]) * timescale
            elif first in "01xzXZ":
                tracker = trackers.get(line[1:].strip())
                if tracker is not None:
                    tracker.set(int(first == "1"), int(first not in "01"), time,
                                start is not None and block is None)
            elif first in "bB":
                text, identifier = line[1:].split()
                tracker = trackers.get(identifier)
                if tracker is not None:
                    ones, unknown = parse_vector(text, tracker.width)
                    tracker.set(ones, unknown, time, start is not None and block is None)
            elif first in "rR" or not line.strip():
                continue
            else:
                word = line.split()[0]
                if word in ("$dumpon", "$dumpoff", "$dumpvars", "$dumpall", "$comment"):
                    if word == "$dumpoff" and start is not None:
                        for tracker in trackers.values():
                            tracker.close(time)
                        windows.append((start, time, {key: tracker.counts() for key, tracker in trackers.items()}))
                        start = None
                    block = word
                elif word == "$end" and block is not None:
                    if block == "$dumpon":
                        for tracker in trackers.values():
                            tracker.start(time)
                        start = time
                    block = None
                elif block != "$comment":
                    raise CheckError(f"{vcd_path}: body line {number} not understood: {line.strip()}")
    if start is not None:
        raise CheckError(f"{vcd_path}: the dump ends inside a window")
    return windows


# SAIF
def saif_entry(pin, counts, duration, inverted):
    time_one, time_unknown, toggles = counts
    time_zero = duration - time_one - time_unknown
    if inverted:
        time_zero, time_one = time_one, time_zero
    name = pin.replace("[", "\\[").replace("]", "\\]")
    return f"({name} (T0 {time_zero}) (T1 {time_one}) (TX {time_unknown}) (TC {toggles}))"


def write_saif(path, root, scopes, counts, duration):
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN "phmm_top")',
             '(PROGRAM_NAME "scripts/stall_power.py")', "(DIVIDER / )", "(TIMESCALE 1 ps)",
             f"(DURATION {duration})"]
    lines += [f"(INSTANCE {part}" for part in root]
    for scope, entries in scopes.items():
        if scope:
            lines.append(f"(INSTANCE {scope}")
        ports = [saif_entry(pin, counts[identifier][position], duration, inverted)
                 for instance, pin, inverted, identifier, position in entries if instance is None]
        if ports:
            lines += ["(NET"] + ports + [")"]
        for instance, pin, inverted, identifier, position in entries:
            if instance is not None:
                entry = saif_entry(pin, counts[identifier][position], duration, inverted)
                lines.append(f"(INSTANCE {instance} (NET {entry}))")
        if scope:
            lines.append(")")
    lines += [")"] * len(root) + [")"]
    Path(path).write_text("\n".join(lines) + "\n")


def command_saif(args):
    variables, widths, timescale = read_vcd_header(args.vcd)
    macro_outputs = read_lef_outputs(args.macro_lef)
    root = args.root.split("/")
    prefix = ".".join(root)
    netlists = {"": read_def(args.top_def)}
    tile_netlist = read_def(args.tile_def)
    for index in range(args.tiles):
        netlists[f"u_tile_{index}"] = tile_netlist

    # bits of the VCD behind every sequential output and input port
    trackers = {}
    scopes = {}
    mapping = {}
    for scope, (instances, inputs) in netlists.items():
        scope_prefix = f"{prefix}.{scope}" if scope else prefix
        entries = []
        sequential = 0
        unmatched = []
        macro_pins = 0
        for name, master in instances:
            # Macro outputs come from the macros' models and the tiles' RTL. The
            # power run drives each macro's nets from a port named by macro_port().
            for pin in macro_outputs.get(master, []):
                macro_pins += 1
                found = find_bit(variables, f"{scope_prefix}.{name.replace(chr(92), '')}.{pin}")
                if found is None:
                    unmatched.append(f"{name}/{pin}")
                else:
                    entries.append((None, macro_port(name, pin), False) + found)
            output = sequential_output(master)
            if output is None:
                continue
            sequential += 1
            pin, inverted = output
            rtl_name = re.sub(r"\$_[A-Z0-9_]+$", "", name.replace("\\", ""))
            if pin == "GCLK":
                rtl_name += ".GCLK"
            found = find_bit(variables, f"{scope_prefix}.{rtl_name}")
            if found is None:
                unmatched.append(name)
            else:
                entries.append((name, pin, inverted) + found)
        for port in inputs:
            found = find_bit(variables, f"{scope_prefix}.{port.replace(chr(92), '')}")
            if found is None:
                raise CheckError(f"input port {port} of {scope or 'the top'} is not in {args.vcd}")
            entries.append((None, port.replace("\\", ""), False) + found)
        for _, _, _, identifier, position in entries:
            trackers.setdefault(identifier, Tracker(widths[identifier])).watch(position)
        scopes[scope] = entries
        mapping[scope or "top"] = {"sequential": sequential, "macro_outputs": macro_pins,
                                   "from_simulation": sequential + macro_pins - len(unmatched),
                                   "input_ports": len(inputs), "unmatched": unmatched}

    windows = read_vcd_windows(args.vcd, trackers, timescale)
    wanted = [tuple(args.full_load), tuple(args.stall)]
    if len(windows) != len(wanted):
        raise CheckError(f"{args.vcd}: {len(windows)} dump windows, where the full-load and stall "
                         "intervals make 2")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for interval, (start, end, counts), (wanted_start, wanted_end) in zip(INTERVALS, windows, wanted):
        # The dump switches at the bench's own time steps, within 1 ns of the figures.
        if abs(start - wanted_start * 1000) > 1000 or abs(end - wanted_end * 1000) > 1000:
            raise CheckError(f"the {interval} window of {args.vcd} runs from {start} to {end} ps, "
                             f"not from {wanted_start} to {wanted_end} ns")
        # The top and the tiles get files of their own, so that the top's
        # session does not annotate the tiles' pins.
        top_scopes = {scope: entries for scope, entries in scopes.items() if not scope}
        tile_scopes = {scope: entries for scope, entries in scopes.items() if scope}
        write_saif(out / f"{interval}.phmm_top.saif", root, top_scopes, counts, end - start)
        write_saif(out / f"{interval}.phmm_tile.saif", root, tile_scopes, counts, end - start)
        mapping[f"{interval}_ps"] = [start, end]
    (out / "mapping.json").write_text(json.dumps(mapping, indent=1) + "\n")
    for scope in scopes:
        counts = mapping[scope or "top"]
        print(f"stall_power: {scope or 'top'}: {counts['from_simulation']} of "
              f"{counts['sequential'] + counts['macro_outputs']} outputs of flops, latches, clock gates and "
              f"macros, and {counts['input_ports']} input ports, take activity from the simulation")


# verdict
def group_power(report_path):
    try:
        report = json.loads(Path(report_path).read_text())
        groups = {name.lower(): float(report[name]["total"])
                  for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"power report {report_path} not understood: {error}")
    cells = groups["sequential"] + groups["combinational"] + groups["clock"]
    if abs(cells + groups["macro"] + groups["pad"] - groups["total"]) > 1e-3 * max(groups["total"], 1e-12):
        raise CheckError(f"power report {report_path}: the groups do not add up to the total")
    return {"cells": cells, "clock": groups["clock"], "macro": groups["macro"] + groups["pad"]}


def command_verdict(args):
    mapping = json.loads(Path(args.mapping).read_text())
    power = {}
    sources = {}
    nets_counted = set()
    problems = []
    for path in args.results:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split("\t")
            if words[0] == "source" and len(words) == 5:
                sources[words[1]] = (words[2], words[3], int(words[4]))
            elif words[0] == "nets" and len(words) == 5:
                level, total, missing = words[1], int(words[2]), int(words[3])
                share = 100.0 * missing / total
                print(f"stall_power: {level}: {missing} of {total} cell outputs without activity ({share:.2f}%)"
                      + (f", such as {words[4]}" if missing else ""))
                if share > args.share_limit:
                    problems.append(f"{level}: {share:.2f}% of the cell outputs have no activity, "
                                    f"above {args.share_limit}%")
                nets_counted.add(level)
            elif words[0] == "annotation" and len(words) == 10:
                level, label, interval = words[1:4]
                annotated, sequential, missing_sequential, inputs, missing_inputs = map(int, words[4:9])
                expected = mapping[label]["from_simulation"] + mapping[label]["input_ports"]
                if annotated != expected:
                    problems.append(f"{level} {label} {interval}: the activity annotated {annotated} pins "
                                    f"where it holds {expected}")
                missing = missing_sequential + missing_inputs
                share = 100.0 * missing / (sequential + inputs)
                print(f"stall_power: {level} {label} {interval}: {missing_sequential} of {sequential} sequential "
                      f"outputs and {missing_inputs} of {inputs} inputs without simulated activity ({share:.2f}%)"
                      + (f", such as {words[9]}" if missing else ""))
                if share > args.share_limit:
                    problems.append(f"{level} {label} {interval}: {share:.2f}% of the sequential outputs and "
                                    f"inputs have no simulated activity, above {args.share_limit}%")
            elif words[0] == "power" and len(words) == 5:
                level, label, interval = words[1:4]
                power.setdefault(interval, {})[(level, label)] = group_power(words[4])
            else:
                raise CheckError(f"{path}: line {number} not understood: {line}")

    expected_scopes = {("phmm_top", "top")} | {("phmm_tile", f"u_tile_{index}") for index in range(args.tiles)}
    for interval in INTERVALS:
        found = set(power.get(interval, {}))
        if found != expected_scopes:
            lost = sorted(label for _, label in expected_scopes - found)
            raise CheckError(f"no {interval} power for {', '.join(lost) or 'an unexpected scope'}")
    for level in ("phmm_tile", "phmm_top"):
        if level not in sources or level not in nets_counted:
            raise CheckError(f"no source or net count for {level}")
        netlist, wires, macro_ports = sources[level]
        expected = mapping["top" if level == "phmm_top" else "u_tile_0"]["macro_outputs"]
        if macro_ports != expected:
            problems.append(f"{level}: {macro_ports} macro outputs got ports, where the activity has {expected}")
        print(f"stall_power: {level}: {netlist}, wires {wires}"
              + (f", {macro_ports} macro outputs driven from ports" if macro_ports else ""))

    totals = {}
    for interval in INTERVALS:
        values = power[interval]
        tiles = sum(value["cells"] for (level, _), value in values.items() if level == "phmm_tile")
        top = values[("phmm_top", "top")]["cells"]
        clock = sum(value["clock"] for value in values.values())
        macros = values[("phmm_top", "top")]["macro"]
        totals[interval] = tiles + top
        print(f"FIGURE {interval}_tiles_mw {1e3 * tiles:.3f}")
        print(f"FIGURE {interval}_top_cells_mw {1e3 * top:.3f}")
        print(f"FIGURE {interval}_clock_cells_mw {1e3 * clock:.3f}")
        print(f"FIGURE {interval}_cells_mw {1e3 * (tiles + top):.3f}")
        print(f"FIGURE {interval}_macros_mw {1e3 * macros:.3f}")
    if not totals["full_load"] > 0:
        raise CheckError("the full-load power is zero")
    ratio = 100.0 * totals["stall"] / totals["full_load"]
    print(f"FIGURE stall_power_ratio_pct {ratio:.2f}")
    print("stall_power: the ratio counts standard cells only, and the SRAM macros are reported apart")
    for problem in problems:
        print(f"stall_power: {problem}")
    if problems:
        raise CheckError("see the lines above")
    if ratio > args.limit:
        raise CheckError(f"stall-held power is {ratio:.2f}% of full load, above the limit of {args.limit}%")
    print("stall_power: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    figures = commands.add_parser("figures", help="intervals from a workload log")
    figures.add_argument("log")
    figures.add_argument("--compare", help="an earlier log whose figures must be the same")
    figures.set_defaults(run=command_figures)

    saif = commands.add_parser("saif", help="one SAIF for each interval from a windowed VCD")
    saif.add_argument("--vcd", required=True)
    saif.add_argument("--root", required=True, help="VCD scope of the design, with / between levels")
    saif.add_argument("--top-def", required=True)
    saif.add_argument("--tile-def", required=True)
    saif.add_argument("--macro-lef", action="append", default=[], help="LEF of the macros, once a file")
    saif.add_argument("--tiles", type=int, default=16)
    saif.add_argument("--full-load", type=float, nargs=2, required=True, metavar=("START_NS", "END_NS"))
    saif.add_argument("--stall", type=float, nargs=2, required=True, metavar=("START_NS", "END_NS"))
    saif.add_argument("--out", required=True)
    saif.set_defaults(run=command_saif)

    verdict = commands.add_parser("verdict", help="ratio and checks from the power sessions' results")
    verdict.add_argument("--mapping", required=True, help="mapping.json of the activity")
    verdict.add_argument("--tiles", type=int, default=16)
    verdict.add_argument("--limit", type=float, required=True, help="largest ratio in percent")
    verdict.add_argument("--share-limit", type=float, required=True,
                         help="largest share of sequential outputs and inputs without activity, in percent")
    verdict.add_argument("results", nargs="+")
    verdict.set_defaults(run=command_verdict)

    args = parser.parse_args()
    try:
        args.run(args)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"stall_power: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
