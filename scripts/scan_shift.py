#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist against its chain record."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

# exit codes
FAULTS = 1
NOT_RUN = 2


class NotRun(Exception):
    pass


class ChainFault(Exception):
    pass


# chain record

KINDS = ("flop", "latch", "block")


def read_record(path):
    chains = {}
    with open(path) as record:
        for number, line in enumerate(record, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 8:
                raise NotRun(f"{path}:{number}: expected 8 fields, found {len(fields)}")
            chain, position, kind, instance, in_pin, out_pin, inverting, clock = fields
            if not (chain.isdigit() and position.isdigit() and inverting in ("0", "1")) or kind not in KINDS:
                raise NotRun(f"{path}:{number}: line not understood: {line}")
            rows = chains.setdefault(int(chain), [])
            if int(position) != len(rows):
                raise NotRun(f"{path}:{number}: chain {chain} position {position} out of order")
            rows.append({"kind": kind, "instance": instance, "in_pin": in_pin, "out_pin": out_pin,
                         "inverting": int(inverting), "clock": clock})
    if not chains:
        raise NotRun(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise NotRun(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return [chains[index] for index in range(len(chains))]


# netlist

HEADER = re.compile(r"^\s*module\s+(\w+)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def read_netlist(path, module):
    """Ports of the module and the cell of each of its instances."""
    header = None
    ports = {}
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            if header is None:
                match = HEADER.match(line)
                if match and match.group(1) == module:
                    header = line[match.end():]
                    while ");" not in header:
                        header += next(netlist)
                continue
            if line.startswith("endmodule"):
                break
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports[name] = (direction, width)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(2).lstrip("\\")] = match.group(1)
        else:
            raise NotRun(f"{path}: no module {module}" if header is None else f"{path}: {module} has no end")
    names = [name.strip() for name in header.split(")")[0].split(",") if name.strip()]
    undeclared = [name for name in names if name not in ports]
    if undeclared or len(names) != len(ports):
        raise NotRun(f"{path}: ports of {module} not understood ({', '.join(undeclared) or 'extra declarations'})")
    return ports, cells


def netlist_modules(path):
    with open(path) as netlist:
        return {match.group(1) for match in map(HEADER.match, netlist) if match}


# shift mode from the SDC

def read_shift_sdc(path):
    clocks = []
    held = {}
    period = None
    with open(path) as sdc:
        for line in sdc:
            line = line.split("#", 1)[0].strip()
            if re.match(r"set\s+period\s", line):
                match = re.fullmatch(r"set\s+period\s+(\d+(?:\.\d+)?)", line)
                if not match:
                    raise NotRun(f"{path}: period not understood: {line}")
                period = float(match.group(1))
            elif line.startswith("create_clock"):
                match = re.search(r"\[get_ports\s+\{?(\w+)\}?\]$", line)
                if not match:
                    raise NotRun(f"{path}: clock not understood: {line}")
                clocks.append(match.group(1))
            elif line.startswith("set_case_analysis"):
                match = re.fullmatch(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", line)
                if not match:
                    raise NotRun(f"{path}: case analysis not understood: {line}")
                held[match.group(2)] = int(match.group(1))
    if not clocks or period is None:
        raise NotRun(f"{path}: no clock or no period")
    return clocks, held, period


# expected chains

SCAN_CELL = re.compile(r"^SDF[HL]x")
LATCH_CELL = re.compile(r"^D[HL]Lx")


def expand_chains(record, cells, tile_chains=None, tile_module=None):
    """Length, parity and flops of each chain, with every row held to the netlist."""
    chains = []
    for number, rows in enumerate(record):
        flops = []
        parity = 0
        latches = 0
        blocks = []
        for position, row in enumerate(rows):
            where = f"chain {number} position {position} ({row['instance']})"
            cell = cells.get(row["instance"])
            if cell is None:
                raise ChainFault(f"{where}: no such instance in the netlist")
            if position and row["kind"] != "latch" and rows[position - 1]["kind"] != "latch" \
                    and row["clock"] != rows[position - 1]["clock"]:
                raise ChainFault(f"{where}: clock changes from {rows[position - 1]['clock']} to {row['clock']} "
                                 "without a lockup latch")
            parity ^= row["inverting"]
            if row["kind"] == "flop":
                if not SCAN_CELL.match(cell) or row["in_pin"] != "SI" or row["out_pin"] not in ("Q", "QN"):
                    raise ChainFault(f"{where}: {row['in_pin']} and {row['out_pin']} of {cell} are no scan path")
                flops.append((row["instance"], row["out_pin"], parity))
            elif row["kind"] == "latch":
                if not LATCH_CELL.match(cell):
                    raise ChainFault(f"{where}: {cell} is no latch")
                latches += 1
            else:
                if tile_chains is None or cell != tile_module:
                    raise NotRun(f"{where}: no chain record for the block {cell}")
                match = re.fullmatch(r"scan_in\[(\d+)\]", row["in_pin"])
                segment = int(match.group(1)) if match else -1
                if not 0 <= segment < len(tile_chains) or row["out_pin"] != f"scan_out[{segment}]":
                    raise ChainFault(f"{where}: pins {row['in_pin']} and {row['out_pin']} match no chain of {cell}")
                inner = tile_chains[segment]
                for instance, pin, inner_parity in inner["flops"]:
                    flops.append((row["instance"] + "/" + instance, pin, parity ^ inner_parity))
                parity ^= inner["parity"]
                blocks.append(f"{row['instance']} chain {segment}")
        chains.append({"flops": flops, "parity": parity, "latches": latches, "blocks": blocks,
                       "length": len(flops), "clocks": sorted({row["clock"] for row in rows})})
    return chains


def check_coverage(record, cells, label):
    """Every scan flop of the netlist is in exactly one chain."""
    listed = set()
    for rows in record:
        for row in rows:
            if row["kind"] != "flop":
                continue
            if row["instance"] in listed:
                raise ChainFault(f"{label}: {row['instance']} is in the record twice")
            listed.add(row["instance"])
    missing = sorted(name for name, cell in cells.items() if SCAN_CELL.match(cell) and name not in listed)
    if missing:
        raise ChainFault(f"{label}: {len(missing)} scan flops are in no chain, first {missing[0]}")


def check_ports(ports, chain_count, label):
    for name in ("scan_in", "scan_out"):
        if name not in ports:
            raise ChainFault(f"{label} has no port {name}")
    if not ports["scan_in"][1] == ports["scan_out"][1] == chain_count:
        raise ChainFault(f"{label} has {ports['scan_in'][1]} scan inputs and {ports['scan_out'][1]} scan "
                         f"outputs, its record {chain_count} chains")


# cell models

MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
THRESHOLD_CELL = re.compile(r"(\w+_ASAP7_75t)_(L|SL)")


def read_model_pins(paths):
    """Pins of every cell model, in order, with their directions."""
    pins = {}
    for path in paths:
        current = None
        with open(path) as models:
            for line in models:
                match = re.match(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", line)
                if match:
                    current = match.group(1)
                    pins[current] = {name.strip(): None for name in (match.group(2) or "").split(",") if name.strip()}
                    continue
                if line.startswith("endmodule"):
                    current = None
                    continue
                match = re.match(r"^\s*(input|output)\s+([\w\s,]+);", line)
                if current and match:
                    for name in match.group(2).split(","):
                        if name.strip() in pins[current]:
                            pins[current][name.strip()] = match.group(1)
    return pins


def write_threshold_cells(path, used, model_pins):
    """The kit models only the RVT cells, so each LVT and SLVT cell wraps its RVT twin."""
    lines = ["// LVT and SLVT cells as their RVT models, written by scripts/scan_shift.py", ""]
    for cell in sorted(used):
        match = THRESHOLD_CELL.fullmatch(cell)
        if not match:
            continue
        twin = match.group(1) + "_R"
        pins = model_pins.get(twin)
        if pins is None or None in pins.values():
            raise NotRun(f"no usable cell model for {cell} ({twin})")
        lines.append(f"module {cell} ({', '.join(pins)});")
        lines += [f"  {direction} {pin};" for pin, direction in pins.items()]
        lines.append(f"  {twin} rvt ({', '.join(f'.{pin}({pin})' for pin in pins)});")
        lines += ["endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


# bench

def escaped(path):
    return ".".join("\\" + part + " " for part in path.split("/"))


def write_bench(path, module, ports, clocks, held, period_ps, chains, seed):
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction != "input":
            connections.append(f".{name}()")
        elif name in clocks:
            connections.append(f".{name}(clock)")
        else:
            connections.append(f".{name}({width}'d{held.get(name, 0)})")

    state = []
    for number, chain in enumerate(chains):
        for index, (instance, pin, parity) in enumerate(chain["flops"]):
            state.append(f"    check_flop({number}, {index}, {parity}, dut.{escaped(instance)}.{pin});")

    text = f"""// Scan shift bench of {module}, written by scripts/scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {len(chains)};
  localparam int LENGTH [CHAINS] = '{{{", ".join(str(chain["length"]) for chain in chains)}}};
  localparam bit PARITY [CHAINS] = '{{{", ".join(str(chain["parity"]) for chain in chains)}}};
  localparam int LONGEST = {max(chain["length"] for chain in chains)};

  // 0011 flush, random load, then 0011 again while the load comes out
  localparam int FLUSH = LONGEST;
  localparam int LOAD = FLUSH + LONGEST;
  localparam int CYCLES = LOAD + LONGEST;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit stream [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];
  int state_wrong [CHAINS];
  int state_first [CHAINS];

  {module} dut (
    {("," + chr(10) + "    ").join(connections)}
  );

  // streams
  // Each chain gets its own 0011 phase and random stream, so that a chain
  // that ends on another's input is caught.
  initial begin
    bit [31:0] random;
    for (int chain = 0; chain < CHAINS; chain++) begin
      random = 32'h9e3779b9 ^ ({seed} * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        random ^= random << 13;
        random ^= random >> 17;
        random ^= random << 5;
        if (cycle >= FLUSH && cycle < LOAD)
          stream[chain][cycle] = random[16];
        else
          stream[chain][cycle] = ((cycle + chain) >> 1) & 1;
      end
    end
  end

  // every flop after the load
  function automatic void check_flop(int chain, int index, bit parity, logic value);
    if (value !== (stream[chain][LOAD - 1 - index] ^ parity)) begin
      if (state_wrong[chain] == 0)
        state_first[chain] = index;
      state_wrong[chain]++;
    end
  endfunction

  task automatic check_state();
{chr(10).join(state)}
  endtask

  // Finds the first input stream, delay and parity that the whole output of a
  // failed chain follows (source -1 if none). A fit must span at least 64 bits
  // of the random load.
  function automatic void measure(int chain, output int source, output int delay, output bit parity);
    source = -1;
    delay = -1;
    parity = 0;
    for (int from = 0; from < CHAINS; from++)
      for (int shift = 1; shift <= CYCLES - FLUSH - 64; shift++)
        for (int invert = 0; invert < 2; invert++) begin
          bit fits = 1;
          // random part first, so that most trials end at once
          for (int cycle = FLUSH + shift; cycle < CYCLES && fits; cycle++)
            if (observed[chain][cycle] !== (stream[from][cycle - shift] ^ invert))
              fits = 0;
          for (int cycle = shift; cycle < FLUSH + shift && fits; cycle++)
            if (observed[chain][cycle] !== (stream[from][cycle - shift] ^ invert))
              fits = 0;
          if (fits) begin
            source = from;
            delay = shift;
            parity = invert;
            return;
          end
        end
  endfunction

  // shift
  // scan_out is sampled before each rising edge, so a chain of n flops gives
  // back the bit of cycle t at cycle t + n.
  initial begin
    int flush_errors, load_errors, unknown, first_error, source, delay, source_cycle;
    bit parity, failed;
    failed = 0;
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
      if (cycle == LOAD)
        check_state();
      if (cycle % (CYCLES / 10 + 1) == 0) begin
        $display("SCAN PROGRESS %0d", cycle);
        $fflush();
      end
      #{period_ps / 2000.0:g} clock = 1'b1;
      #{period_ps / 2000.0:g} clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      flush_errors = 0;
      load_errors = 0;
      unknown = 0;
      first_error = -1;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        source_cycle = cycle - LENGTH[chain];
        if (observed[chain][cycle] !== (stream[chain][source_cycle] ^ PARITY[chain])) begin
          if (first_error < 0)
            first_error = cycle;
          if (observed[chain][cycle] !== 1'b0 && observed[chain][cycle] !== 1'b1)
            unknown++;
          if (source_cycle >= FLUSH && source_cycle < LOAD)
            load_errors++;
          else
            flush_errors++;
        end
      end
      $display("SCAN CHAIN %0d length %0d parity %0d checked %0d flush_errors %0d load_errors %0d unknown %0d first_error %0d state_wrong %0d state_first %0d",
               chain, LENGTH[chain], PARITY[chain], CYCLES - LENGTH[chain], flush_errors, load_errors,
               unknown, first_error, state_wrong[chain], state_wrong[chain] ? state_first[chain] : -1);
      if (flush_errors || load_errors || state_wrong[chain]) begin
        failed = 1;
        measure(chain, source, delay, parity);
        $display("SCAN MEASURED %0d source %0d length %0d parity %0d", chain, source, delay, parity);
      end
    end
    $display("SCAN CYCLES %0d", CYCLES);
    $display("SCAN RESULT %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
"""
    with open(path, "w") as out:
        out.write(text)


# log

CHAIN_FIELDS = ("chain", "length", "parity", "checked", "flush_errors", "load_errors", "unknown",
                "first_error", "state_wrong", "state_first")
LOG_LINES = {
    "chain": re.compile(r"^SCAN CHAIN (\d+) length (\d+) parity ([01]) checked (\d+) flush_errors (\d+) "
                        r"load_errors (\d+) unknown (\d+) first_error (-?\d+) state_wrong (\d+) state_first (-?\d+)$"),
    "measured": re.compile(r"^SCAN MEASURED (\d+) source (-?\d+) length (-?\d+) parity ([01])$"),
    "progress": re.compile(r"^SCAN PROGRESS (\d+)$"),
    "cycles": re.compile(r"^SCAN CYCLES (\d+)$"),
    "result": re.compile(r"^SCAN RESULT (PASS|FAIL)$"),
}


def read_log(path, chain_count):
    results = {}
    measured = {}
    cycles = None
    verdict = None
    unparsed = []
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if not line.strip():
                continue
            for kind, pattern in LOG_LINES.items():
                match = pattern.match(line)
                if match:
                    break
            else:
                unparsed.append(line)
                continue
            if kind == "chain":
                values = [int(value) for value in match.groups()]
                results[values[0]] = dict(zip(CHAIN_FIELDS, values))
            elif kind == "measured":
                measured[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
            elif kind == "progress":
                continue
            elif kind == "cycles":
                cycles = int(match.group(1))
            else:
                verdict = match.group(1)
    if unparsed:
        raise NotRun(f"{len(unparsed)} unparsed lines in {path}, first: {unparsed[0]}")
    if verdict is None or cycles is None:
        raise NotRun(f"no result in {path}: the simulation did not finish")
    if sorted(results) != list(range(chain_count)):
        raise NotRun(f"{path} reports chains {sorted(results)}, expected 0 to {chain_count - 1}")
    return results, measured, cycles, verdict


# run

def simulate(args, label, ports, clocks, held, period, chains, sources, used):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    model_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    model_paths = [os.path.join(model_dir, name) for name in MODEL_FILES]
    for path in model_paths:
        if not os.path.isfile(path):
            raise NotRun(f"missing cell models {path}")

    # models of every cell
    model_pins = read_model_pins(model_paths)
    threshold_path = os.path.join(args.out, "threshold_cells.v")
    write_threshold_cells(threshold_path, used, model_pins)
    defined = set(model_pins) | {cell for cell in used if THRESHOLD_CELL.fullmatch(cell)}
    for path in sources + args.macro_model:
        defined |= netlist_modules(path)
    undefined = sorted(used - defined)
    if undefined:
        raise NotRun(f"no model for {len(undefined)} cells, first {undefined[0]}")

    bench_path = os.path.join(args.out, "scan_shift_tb.sv")
    write_bench(bench_path, args.block, ports, clocks, held, period, chains, args.seed)
    list_path = os.path.join(args.out, "files.f")
    with open(list_path, "w") as listing:
        for path in model_paths + [threshold_path] + args.macro_model + sources + [bench_path]:
            listing.write(os.path.abspath(path) + "\n")

    log_path = os.path.join(args.out, "sim.log")
    command = shlex.split(args.simulator) + ["-f", list_path, "--top", "scan_shift_tb"] + shlex.split(args.sim_options)
    print(f"{label}: simulating {args.source} in shift mode, log in {log_path}", flush=True)
    start = time.monotonic()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    if status == 124:
        raise NotRun(f"simulation timed out after {seconds:.0f} s (log {log_path})")
    if status != 0:
        with open(log_path, errors="replace") as log:
            print("".join(log.readlines()[-20:]), end="")
        raise NotRun(f"simulator exit {status} (log {log_path})")
    return read_log(log_path, len(chains)) + (seconds,)


def snapshot(path, out, prefix=""):
    copy = os.path.join(out, "inputs", prefix + os.path.basename(path))
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    before = os.stat(path)
    shutil.copyfile(path, copy)
    after = os.stat(path)
    if (before.st_mtime_ns, before.st_size) != (after.st_mtime_ns, after.st_size) or \
            os.path.getsize(copy) != after.st_size:
        raise NotRun(f"{path} changed while it was read")
    return copy


def run(args, label):
    paths = [args.netlist, args.record, args.sdc] + args.macro_model
    if bool(args.tile_netlist) != bool(args.tile_record):
        raise NotRun("the tile needs both its netlist and its record")
    if args.tile_netlist:
        paths += [args.tile_netlist, args.tile_record]
    for path in paths:
        if not os.path.isfile(path):
            raise NotRun(f"missing {path}")
    os.makedirs(args.out, exist_ok=True)
    for name in ("result.tsv", "sim.log"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))

    # The layout flow may rewrite its outputs during a run, so the check reads
    # copies and refuses a file that changed while it was copied.
    args.source = args.netlist
    args.netlist, args.record = snapshot(args.netlist, args.out), snapshot(args.record, args.out)
    if args.tile_netlist:
        args.tile_netlist = snapshot(args.tile_netlist, args.out, "tile_")
        args.tile_record = snapshot(args.tile_record, args.out, "tile_")

    # netlists against their records
    clocks, held, period = read_shift_sdc(args.sdc)
    ports, cells = read_netlist(args.netlist, args.block)
    for name in clocks + list(held):
        if ports.get(name, ("",))[0] != "input":
            raise NotRun(f"{args.netlist}: no input {name}, which the shift SDC names")
    record = read_record(args.record)
    check_ports(ports, len(record), args.block)
    check_coverage(record, cells, args.block)
    sources = [args.netlist]
    used = set(cells.values())
    tile_chains = None
    if args.tile_netlist:
        tile_ports, tile_cells = read_netlist(args.tile_netlist, args.tile_module)
        tile_record = read_record(args.tile_record)
        check_ports(tile_ports, len(tile_record), args.tile_module)
        check_coverage(tile_record, tile_cells, args.tile_module)
        tile_chains = expand_chains(tile_record, tile_cells)
        sources.insert(0, args.tile_netlist)
        used |= set(tile_cells.values())
    chains = expand_chains(record, cells, tile_chains, args.tile_module)
    for number, chain in enumerate(chains):
        missing = [clock for clock in chain["clocks"] if clock not in clocks]
        if missing:
            raise NotRun(f"chain {number} has flops on {missing[0]}, which the shift SDC does not clock")
        parts = [f"{chain['length']} flops", f"parity {chain['parity']}"]
        if chain["latches"]:
            parts.append(f"{chain['latches']} lockup latches")
        if chain["blocks"]:
            parts.append(f"through {', '.join(chain['blocks'])}")
        print(f"{label}: chain {number} expected: {', '.join(parts)}; clocks {' '.join(chain['clocks'])}")

    results, measured, cycles, verdict, seconds = simulate(args, label, ports, clocks, held, period, chains,
                                                           sources, used)

    # verdict
    faults = 0
    rows = ["chain\texpected_length\texpected_parity\tmeasured_source\tmeasured_length\tmeasured_parity\t"
            "flush_errors\tload_errors\tunknown\tstate_wrong\tresult"]
    for number, chain in enumerate(chains):
        result = results[number]
        if (result["length"], result["parity"]) != (chain["length"], chain["parity"]):
            raise NotRun(f"chain {number}: the bench checked length {result['length']}, expected {chain['length']}")
        bad = result["flush_errors"] + result["load_errors"] + result["state_wrong"]
        if bad and number not in measured:
            raise NotRun(f"chain {number} failed without a measurement")
        source, length, parity = measured.get(number, (number, chain["length"], chain["parity"]))
        if bad:
            faults += 1
            found = "no input stream" if source < 0 else f"scan_in[{source}] after {length} cycles, parity {parity}"
            print(f"{label}: chain {number} FAIL: {result['flush_errors']} flush and {result['load_errors']} "
                  f"load errors ({result['unknown']} unknown) from cycle {result['first_error']}, "
                  f"{result['state_wrong']} flops wrong after the load; the output follows {found}")
            if result["state_wrong"]:
                instance = chain["flops"][result["state_first"]][0]
                print(f"{label}: chain {number} first wrong flop: {result['state_first']} ({instance})")
        else:
            print(f"{label}: chain {number} pass: length {chain['length']}, parity {chain['parity']}, "
                  f"{result['checked']} outputs and {chain['length']} flops checked")
        rows.append("\t".join(str(value) for value in (
            number, chain["length"], chain["parity"], source, length, parity, result["flush_errors"],
            result["load_errors"], result["unknown"], result["state_wrong"], "fail" if bad else "pass")))
    with open(os.path.join(args.out, "result.tsv"), "w") as table:
        table.write("\n".join(rows) + "\n")
    if (faults > 0) != (verdict == "FAIL"):
        raise NotRun(f"the bench says {verdict} but {faults} chains failed")

    print(f"{label}: {len(chains)} chains, {cycles} shift cycles, simulation {seconds:.0f} s")
    if faults:
        print(f"{label}: FAIL ({faults} of {len(chains)} chains)")
        return FAULTS
    print(f"{label}: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--sdc", required=True, help="shift-mode SDC, for the clocks and the held ports")
    parser.add_argument("--tile-netlist", help="netlist of the tile, for the top")
    parser.add_argument("--tile-record", help="chain record of the tile, for the top")
    parser.add_argument("--tile-module", default="phmm_tile")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="compile-and-run command of the simulator")
    parser.add_argument("--sim-options", default="")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    label = f"scan_shift {args.block}"
    try:
        return run(args, label)
    except ChainFault as fault:
        print(f"{label}: {fault}")
        print(f"{label}: FAIL (netlist and record disagree)")
        return FAULTS
    except (NotRun, OSError) as error:
        print(f"{label}: cannot run: {error}")
        print(f"{label}: FAIL (not run)")
        return NOT_RUN


if __name__ == "__main__":
    sys.exit(main())
