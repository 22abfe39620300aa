#!/usr/bin/env python3
"""Workload power of one level by kind of cell, from the sign-off's power table and the routed DEF."""

import argparse
import re
import sys
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# Output pins of the kit's cells. Every other pin of a standard cell is an input.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
STANDARD_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
SRAM_MASTERS = ("fakeram_256x64", "fakeram7_64x256")
TILE_MASTER = "phmm_tile"
CLOCK_PORTS = ("clk", "apb_clk")

# repair buffers by the name that the layout's repair gives them
REPAIR_NAMES = re.compile(r"^(rebuffer|load_slew|wire|max_length|split|fanout)\d+$")
PORT_NAMES = re.compile(r"^(input|output)\d+$|^scan_out_buffer_")
HOLD_NAMES = re.compile(r"^hold\d+$")
PAD_NAMES = re.compile(r"_pad\d+_\d+$")

# The forward part of the spine's record, in each group of the spine.
SPINE_RECORD = re.compile(r"^u_spine\.u_group_\d+\.(step_q|desc_q|desc_valid_q|read_q|bc_op|bc_stall|tile_rst_n)[\[$]")

GROUPS = [
    ("clock_trunk", "clock trunk and root"),
    ("clock_taps", "clock taps"),
    ("clock_pads", "clock balance pads"),
    ("clock_memory", "memory clock buffers"),
    ("clock_tree", "clock tree buffers"),
    ("clock_gates", "clock gates"),
    ("spine_record", "spine record registers"),
    ("registers", "registers"),
    ("lockup", "scan lockup latches"),
    ("combinational", "combinational logic"),
    ("tie", "tie cells"),
    ("hold", "hold buffers"),
    ("spine_repeaters", "spine repeaters"),
    ("repair", "other repair buffers"),
    ("ports", "port buffers"),
    ("sram", "SRAMs"),
    ("tiles", "tile instances"),
    ("physical", "fill, decap and tap cells"),
]

HOLD_KINDS = [
    ("scan", "into a scan input (SI)"),
    ("sram", "into an SRAM input"),
    ("tile", "into a tile input"),
    ("port", "from an input port"),
    ("macro", "from a tile or SRAM output"),
    ("function", "between cells of this level"),
    ("output", "into an output port"),
]


class BreakdownError(Exception):
    pass


# power table
def read_power(path):
    rows = {}
    try:
        stream = open(path)
    except OSError as error:
        raise BreakdownError(f"cannot read the power table {path}: {error.strerror}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise BreakdownError(f"{path}: no column {', '.join(missing)} in the header")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BreakdownError(f"{path} line {number}: {len(fields)} fields where the header has {len(header)}")
            instance, cell = fields[index[0]], fields[index[1]]
            try:
                values = tuple(float(fields[position]) for position in index[2:])
            except ValueError:
                raise BreakdownError(f"{path} line {number}: a power value is not a number: {line.strip()}")
            if not instance or not cell:
                raise BreakdownError(f"{path} line {number}: no instance or cell name")
            if instance in rows:
                raise BreakdownError(f"{path} line {number}: {instance} appears twice")
            rows[instance] = (cell, values)
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


# DEF
def read_def(path):
    """Masters of the components, and the pins on each net."""
    masters = {}
    nets = {}
    declared = {}
    section = None
    statement = []
    net_name = None
    net_pins = None
    in_pins = True
    try:
        stream = open(path)
    except OSError as error:
        raise BreakdownError(f"cannot read the DEF {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[:2] == ["END", section]:
                if section == "NETS" and net_name is not None:
                    raise BreakdownError(f"{path} line {number}: net {net_name} has no end")
                section = None
                continue
            if section == "COMPONENTS":
                statement += words
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 4:
                    raise BreakdownError(f"{path} line {number}: component not understood: {' '.join(statement)}")
                masters[statement[1].replace("\\", "")] = statement[2]
                statement = []
                continue

            # nets: the pins stand before the first property of the net
            if words[0] == "-" and net_name is None:
                if len(words) < 2:
                    raise BreakdownError(f"{path} line {number}: net not understood: {line.strip()}")
                net_name = words[1].replace("\\", "")
                net_pins = []
                nets[net_name] = net_pins
                in_pins = True
                words = words[2:]
            elif net_name is None:
                raise BreakdownError(f"{path} line {number}: line outside a net: {line.strip()}")
            if in_pins:
                position = 0
                while position < len(words):
                    word = words[position]
                    if word == "(":
                        if position + 3 >= len(words) or words[position + 3] != ")":
                            raise BreakdownError(f"{path} line {number}: net pin not understood: {line.strip()}")
                        net_pins.append((words[position + 1].replace("\\", ""), words[position + 2]))
                        position += 4
                    elif word in ("+", ";"):
                        in_pins = False
                        break
                    else:
                        raise BreakdownError(f"{path} line {number}: net pin not understood: {line.strip()}")
            if words and words[-1] == ";":
                net_name = None
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise BreakdownError(f"{path}: no {section} section")
    if len(masters) != declared["COMPONENTS"]:
        raise BreakdownError(f"{path}: {len(masters)} components read where the DEF declares {declared['COMPONENTS']}")
    if len(nets) != declared["NETS"]:
        raise BreakdownError(f"{path}: {len(nets)} nets read where the DEF declares {declared['NETS']}")
    return masters, nets


class Netlist:
    def __init__(self, masters, nets):
        self.masters = masters
        self.pins = defaultdict(dict)
        self.drivers = {}
        self.loads = defaultdict(list)
        self.ports = defaultdict(list)
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    self.ports[net].append(pin)
                    continue
                if instance not in masters:
                    raise BreakdownError(f"net {net} names {instance}, which is not a component")
                self.pins[instance][pin] = net
                if self.is_output(instance, pin):
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def is_output(self, instance, pin):
        return STANDARD_CELL.match(self.masters[instance]) is not None and pin in OUTPUT_PINS

    def is_buffer(self, instance):
        return re.match(r"^(BUF|INV|CKINV|HB)", self.masters[instance]) is not None

    def clock_nets(self):
        """Nets of the clock trees, from the clock ports through buffers, inverters and clock gates."""
        start = [net for net, ports in self.ports.items() if any(port in CLOCK_PORTS for port in ports)]
        if not start:
            raise BreakdownError(f"no net on the clock ports {', '.join(CLOCK_PORTS)}")
        gated = set()
        seen = set(start)
        queue = [(net, False) for net in start]
        while queue:
            net, behind_gate = queue.pop()
            if behind_gate:
                gated.add(net)
            for instance, pin in self.loads[net]:
                master = self.masters[instance]
                if self.is_buffer(instance) and pin == "A":
                    output = self.pins[instance].get("Y")
                    through = behind_gate
                elif master.startswith("ICG") and pin == "CLK":
                    output = self.pins[instance].get("GCLK")
                    through = True
                else:
                    continue
                if output and output not in seen:
                    seen.add(output)
                    queue.append((output, through))
        return seen, gated

    def source_of(self, net):
        """First cell, macro or port behind a net, past buffers and inverters."""
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                return ("port", net) if self.ports.get(net) else ("macro", net)
            instance = driver[0]
            if not self.is_buffer(instance):
                return ("cell", instance)
            net = self.pins[instance].get("A")
            if net is None:
                return ("cell", instance)
        raise BreakdownError(f"buffer loop behind net {net}")

    def sinks_of(self, instance):
        """Pins fed by an instance's output, past buffers and inverters."""
        sinks = []
        queue = [net for pin, net in self.pins[instance].items() if self.is_output(instance, pin)]
        seen = set(queue)
        while queue:
            net = queue.pop()
            if self.ports.get(net) and self.drivers.get(net):
                sinks.append(("port", net))
            for load, pin in self.loads[net]:
                if self.is_buffer(load) and pin == "A":
                    output = self.pins[load].get("Y")
                    if output and output not in seen:
                        seen.add(output)
                        queue.append(output)
                else:
                    sinks.append((load, pin))
        return sinks


# groups
def place_instance(instance, master, netlist, clock_nets):
    if re.match(r"^(FILLER|DECAP|TAPCELL)", master):
        return "physical"
    if master == TILE_MASTER:
        return "tiles"
    if master in SRAM_MASTERS:
        return "sram"
    if not STANDARD_CELL.match(master):
        return None
    if master.startswith("ICG"):
        return "clock_gates"
    if master.startswith("DLL"):
        return "lockup"
    if re.match(r"^(SDF|DFF|ASYNC_DFF|DHL)", master):
        return "spine_record" if SPINE_RECORD.match(instance) else "registers"
    if master.startswith("TIE"):
        return "tie"
    if netlist.is_buffer(instance) and netlist.pins[instance].get("A") in clock_nets:
        if instance.startswith("clock_trunk_"):
            return "clock_trunk"
        if instance.startswith("clock_spine_buffer_"):
            return "clock_taps"
        if PAD_NAMES.search(instance):
            return "clock_pads"
        if instance.startswith("clock_memory_"):
            return "clock_memory"
        return "clock_tree"
    if HOLD_NAMES.match(instance):
        return "hold" if netlist.is_buffer(instance) else None
    if PORT_NAMES.search(instance):
        return "ports" if netlist.is_buffer(instance) else None
    if REPAIR_NAMES.match(instance):
        if not netlist.is_buffer(instance):
            return None
        kind, source = netlist.source_of(netlist.pins[instance].get("A", ""))
        if kind == "cell" and source.startswith("u_spine."):
            return "spine_repeaters"
        return "repair"
    return "combinational"


def hold_kind(instance, netlist):
    sinks = netlist.sinks_of(instance)
    kinds = set()
    for load, pin in sinks:
        if load == "port":
            kinds.add("output")
        elif netlist.masters[load] in SRAM_MASTERS:
            kinds.add("sram")
        elif netlist.masters[load] == TILE_MASTER:
            kinds.add("tile")
        elif pin == "SI":
            kinds.add("scan")
    if not kinds:
        kind, _ = netlist.source_of(netlist.pins[instance].get("A", ""))
        kinds.add(kind if kind in ("port", "macro") else "function")
    for kind, _ in HOLD_KINDS:
        if kind in kinds:
            return kind
    raise BreakdownError(f"hold buffer {instance} feeds nothing that can be named")


def only_scan_read(instance, netlist):
    """A register whose outputs feed scan inputs alone, or nothing."""
    return all(load != "port" and pin == "SI" for load, pin in netlist.sinks_of(instance))


def breakdown(power, netlist):
    clock_nets, gated_nets = netlist.clock_nets()
    only_in_table = [name for name in power if name not in netlist.masters]
    only_in_layout = [name for name in netlist.masters if name not in power]
    if only_in_table or only_in_layout:
        raise BreakdownError(
            f"{len(only_in_table)} instances of the power table are not in the layout "
            f"(first {only_in_table[:3]}) and {len(only_in_layout)} of the layout not in the table "
            f"(first {only_in_layout[:3]})")

    groups = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in GROUPS}
    holds = {key: [0, 0.0] for key, _ in HOLD_KINDS}
    registers = {key: [0, 0.0] for key in ("scan_only", "idle_free", "idle_gated", "active")}
    for instance, (cell, values) in power.items():
        master = netlist.masters[instance]
        if master != cell:
            raise BreakdownError(f"{instance} is a {cell} in the power table and a {master} in the layout")
        group = place_instance(instance, master, netlist, clock_nets)
        if group is None:
            raise BreakdownError(f"{instance} ({master}) fits no group")
        totals = groups[group]
        totals[0] += 1
        for position in range(4):
            totals[position + 1] += values[position]
        if group == "hold":
            kind = holds[hold_kind(instance, netlist)]
            kind[0] += 1
            kind[1] += values[3]
        elif group in ("registers", "spine_record"):
            if only_scan_read(instance, netlist):
                kind = "scan_only"
            elif values[1] == 0.0:
                clock = netlist.pins[instance].get("CLK")
                kind = "idle_gated" if clock in gated_nets else "idle_free"
            else:
                kind = "active"
            registers[kind][0] += 1
            registers[kind][1] += values[3]
    return groups, holds, registers


def milliwatts(watts):
    return f"{watts * 1e3:9.3f}"


def print_tables(level, groups, holds, registers, power_path, def_path):
    total = sum(totals[4] for totals in groups.values())
    if total <= 0.0:
        raise BreakdownError(f"{power_path}: the table holds no power")
    print(f"power_breakdown: {level}")
    print(f"power from {power_path}")
    print(f"layout from {def_path}")
    print()
    print(f"{'group':<28} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>7}")
    for key, label in GROUPS:
        count, internal, switching, leakage, watts = groups[key]
        if count == 0:
            continue
        if key == "tiles":
            print(f"{label:<28} {count:7d} {'in the tile table':>47}")
            continue
        print(f"{label:<28} {count:7d} {milliwatts(internal)} {milliwatts(switching)} {milliwatts(leakage)} "
              f"{milliwatts(watts)} {100 * watts / total:6.2f}%")
    cells = sum(totals[0] for totals in groups.values())
    print(f"{'all':<28} {cells:7d} {milliwatts(sum(t[1] for t in groups.values()))} "
          f"{milliwatts(sum(t[2] for t in groups.values()))} {milliwatts(sum(t[3] for t in groups.values()))} "
          f"{milliwatts(total)} {100.0:6.2f}%")

    if groups["hold"][0]:
        print()
        print(f"{'hold buffers':<36} {'cells':>7} {'total mW':>9} {'share':>7}")
        for key, label in HOLD_KINDS:
            count, watts = holds[key]
            if count:
                print(f"{label:<36} {count:7d} {milliwatts(watts)} {100 * watts / total:6.2f}%")

    print()
    print(f"{'registers':<36} {'cells':>7} {'total mW':>9} {'share':>7}")
    labels = {
        "active": "output switched",
        "idle_free": "output never switched, free clock",
        "idle_gated": "output never switched, gated clock",
        "scan_only": "read by the scan chain alone",
    }
    for key in ("active", "idle_free", "idle_gated", "scan_only"):
        count, watts = registers[key]
        print(f"{labels[key]:<36} {count:7d} {milliwatts(watts)} {100 * watts / total:6.2f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off's power run")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the same run")
    args = parser.parse_args()
    try:
        power = read_power(args.power)
        masters, nets = read_def(args.def_path)
        netlist = Netlist(masters, nets)
        groups, holds, registers = breakdown(power, netlist)
        print_tables(args.level, groups, holds, registers, args.power, args.def_path)
    except BreakdownError as error:
        print(f"power_breakdown: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
