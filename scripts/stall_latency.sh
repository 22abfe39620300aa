#!/usr/bin/env bash
# Stall latency from the scheduler's decision to every tile's band clock gates.
# Usage: scripts/stall_latency.sh [RTL_DIR]   (RTL_DIR replaces rtl/ in the file list)
set -u -o pipefail

cd "$(dirname "$0")/.."
rtl_dir=${1:-rtl}
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
limit=4

fail() {
  echo "stall_latency: FAIL: $*"
  exit 1
}

check=stall_latency
bench=tests/stall_latency/phmm_stall_latency_tb.sv
out=${OWN_CHECK_OUT:-build/own_checks/stall_latency}
source scripts/top_rtl_sim.sh

# The trace gives, after every edge, whether the decision register holds a
# step, its well and kind, and the seven band gate enables of each tile.
python3 - "$log" "$limit" <<'EOF'
import sys

log, limit = sys.argv[1], int(sys.argv[2])
gate_names = ["row_a", "row_b", "column", "cost", "stage1", "state_a", "state_b"]
tiles = 16
warmup = 20
max_delay = 12

def stop(message):
    print(f"stall_latency: FAIL: {message}")
    sys.exit(1)

trace = []
bench_pass = bench_fail = 0
summary = None
for number, line in enumerate(open(log), 1):
    fields = line.split()
    if line.startswith("TRACE "):
        if len(fields) != 5 + tiles or any(len(word) != 7 for word in fields[5:]):
            stop(f"trace line {number} not understood")
        trace.append((int(fields[1]), fields[2], fields[3], fields[4], fields[5:]))
    elif line.startswith("CHECK FAIL "):
        print(line.rstrip())
    elif line.startswith("SUMMARY "):
        summary = line.split(None, 1)[1].strip()
    elif line.strip() == "BENCH PASS":
        bench_pass += 1
    elif line.strip() == "BENCH FAIL":
        bench_fail += 1
    else:
        stop(f"unparsed simulator output, line {number}: {line.rstrip()}")

if summary is None:
    stop("no summary line")
print(f"stall_latency: bench {summary}")
if bench_fail or bench_pass != 1:
    stop("the traffic bench failed")
if len(trace) < 200 or any(trace[i][0] != trace[0][0] + i for i in range(len(trace))):
    stop("trace too short or with gaps")
trace = trace[warmup:]

# no unknowns once the reset has passed the tiles
for cycle, step, well, kind, gates in trace:
    if "x" in step + "".join(gates) or (step == "1" and "x" in well + kind):
        stop(f"unknown decision or gate enable at cycle {cycle}")

# which gates a decided record opens, {state_b ... row_a} as in the trace
def demand(step, well, kind):
    if step != "1":
        return [0] * 7
    w, k = well == "1", kind == "1"
    return [int(not w and not k), int(w and not k), int(not w and k), 1, 1, int(not w), int(w)]

decided = [demand(step, well, kind) for _, step, well, kind, _ in trace]
enable = [[[int(word[6 - g]) for g in range(7)] for word in gates] for *_, gates in trace]
steps = [step == "1" for _, step, _, _, _ in trace]

# delay of each gate: the one shift at which the enable equals the decision in every cycle
delay = [[None] * 7 for _ in range(tiles)]
for tile in range(tiles):
    for g in range(7):
        for d in range(1, max_delay + 1):
            if all(enable[c][tile][g] == decided[c - d][g] for c in range(d, len(trace))):
                delay[tile][g] = d
                break

# every change between step and stall, measured where the record at the
# change opens the gate and the decision then holds for max_delay cycles
transitions = [c for c in range(1, len(trace)) if steps[c] != steps[c - 1]]
falls = sum(1 for c in transitions if not steps[c])
measured = {}
skipped = 0
for edge in transitions:
    rising = steps[edge]
    if edge + max_delay >= len(trace) or any(steps[c] != rising for c in range(edge, edge + max_delay)):
        skipped += 1
        continue
    record = edge if rising else edge - 1
    for tile in range(tiles):
        for g in range(7):
            if not decided[record][g]:
                continue
            window = range(edge, edge + max_delay + 1)
            if rising:
                change = next((c for c in window if enable[c][tile][g]), None)
            else:
                opened = [c for c in range(edge - 1, edge + max_delay + 1) if enable[c][tile][g]]
                change = opened[-1] + 1 if opened else None
            if change is None:
                stop(f"tile {tile} gate {gate_names[g]}: no enable change after the decision at cycle {trace[edge][0]}")
            measured.setdefault((tile, g), []).append(change - edge)

print(f"stall_latency: {len(trace)} cycles, {len(transitions)} changes between step and stall "
      f"({falls} to stall, {len(transitions) - falls} to step), {skipped} too short to measure")
print("stall_latency: edges from the decision register to each gate enable (all tiles)")
print("  gate      fixed delay   per change (min..max, none where no boundary record opens the gate)")
worst = 0
problems = []
for g in range(7):
    fixed = {delay[tile][g] for tile in range(tiles)}
    values = [v for tile in range(tiles) for v in measured.get((tile, g), [])]
    span = f"{min(values)}..{max(values)}" if values else "none"
    print(f"  {gate_names[g]:9} {','.join(str(d) for d in sorted(fixed, key=str)):13} {span}")
    if None in fixed:
        problems.append(f"gate {gate_names[g]} does not follow the decision at one fixed delay in every tile")
    if len(fixed) > 1:
        problems.append(f"gate {gate_names[g]} differs between tiles: {sorted(fixed, key=str)}")
    if values and (min(values) != max(values) or fixed != {max(values)}):
        problems.append(f"gate {gate_names[g]} changes at delays {min(values)}..{max(values)}, not at one fixed delay")
    worst = max([worst] + values + [d for d in fixed if d is not None])

for tile in range(tiles):
    if delay[tile] != delay[0]:
        problems.append(f"tile {tile} delays {delay[tile]} differ from tile 0 {delay[0]}")

if falls == 0 or len(transitions) - falls == 0 or len(measured) == 0:
    problems.append("the traffic gave no measurable change between step and stall")

# The row and column gates take the stall from the pin register. The cost,
# stage-1 and state gates close when the empty record reaches their stage, so
# the steps already issued complete; each must follow its stage exactly.
pin_gates = [d for tile in range(tiles) for d in delay[tile][:3] if d is not None]
if not pin_gates:
    stop("no pin-register gate followed the decision")
latency = max(pin_gates)
depth = {3: 1, 4: 2, 5: 3, 6: 3}
for tile in range(tiles):
    for g, extra in depth.items():
        if delay[tile][g] is not None and delay[tile][g] != latency + extra:
            problems.append(f"tile {tile} gate {gate_names[g]} closes {delay[tile][g]} edges after the decision, "
                            f"not {latency + extra}, one edge behind its stage")
print(f"FIGURE stall_latency_cycles {latency}")
print(f"FIGURE stall_drain_cycles {worst}")
for problem in problems:
    print(f"stall_latency: {problem}")
if problems:
    stop("see the lines above")
if latency > limit:
    stop(f"latency {latency} exceeds the limit of {limit} cycles")
print("stall_latency: PASS")
EOF
