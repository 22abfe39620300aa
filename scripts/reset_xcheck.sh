#!/usr/bin/env bash
# Four-state reset check of phmm_top from an all-X start.
# Usage: scripts/reset_xcheck.sh [RTL_DIR]   (RTL_DIR replaces rtl/ in the file list)
set -u -o pipefail

cd "$(dirname "$0")/.."
root=$PWD
rtl_dir=${1:-rtl}
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

fail() {
  echo "reset_xcheck: FAIL: $*"
  exit 1
}

# simulator command from the tool settings
make_value() {
  make -s --no-print-directory --eval 'print-value-%: ; @echo $($*)' "print-value-$1" 2>/dev/null | tail -1
}

simulator=$(make_value SIMULATOR)
sim_command=$(make_value SIM_COMMAND)
[ -n "$simulator" ] && [ -n "$sim_command" ] || fail "no simulator command in tools/tools.mk"
command -v "$simulator" >/dev/null || fail "simulator '$simulator' not found"
command -v python3 >/dev/null || fail "python3 not found"

bench=tests/reset_xcheck/phmm_reset_xcheck_tb.sv
cell_folder=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_models="$cell_folder/asap7sc7p5t_SEQ_RVT_TT_220101.v $cell_folder/asap7sc7p5t_AO_RVT_TT_201020.v"
[ -f "$bench" ] || fail "missing $bench"
for file in $cell_models; do
  [ -f "$file" ] || fail "missing $file"
done
[ -d "$rtl_dir" ] || fail "missing RTL folder $rtl_dir"
rtl_dir=$(cd "$rtl_dir" && pwd)

out=${OWN_CHECK_OUT:-build/own_checks/reset_xcheck}
mkdir -p "$out" || fail "cannot create $out"
log=$out/sim.log

# file list of the top, with the RTL folder swapped
python3 - "$rtl_dir" "$cell_models" "$bench" > "$out/files.f" <<'EOF' || fail "cannot read designs/phmm_top.json"
import json, sys
rtl_dir, cells, bench = sys.argv[1:]
files = json.load(open("designs/phmm_top.json"))["files"]
print("\n".join(cells.split()))
for name in files:
    print(rtl_dir + name[3:] if name.startswith("rtl/") else name)
print(bench)
EOF
while read -r file; do
  [ -f "$file" ] || fail "missing source $file"
done < "$out/files.f"

# Registers start unknown (no random start), so every X seen is real.
echo "reset_xcheck: RTL from $rtl_dir"
status=0
$sim_command -f "$out/files.f" --top phmm_reset_xcheck_tb --seed 1 --threads 4 > "$log" 2>&1 || status=$?
[ $status -eq 124 ] && fail "simulation timed out (log $log)"
[ $status -eq 0 ] || { tail -20 "$log"; fail "simulator exit $status (log $log)"; }

# Every line of the log must be one the bench prints.
unknown_lines=$(grep -v -E '^(X [0-9.]+ ns: |CHECK FAIL |SUMMARY |BENCH PASS$|BENCH FAIL$)' "$log")
if [ -n "$unknown_lines" ]; then
  echo "$unknown_lines" | head -20
  fail "unparsed simulator output (log $log)"
fi

grep -E '^(X |CHECK FAIL )' "$log"
summary=$(grep -E '^SUMMARY ' "$log") || fail "no summary line (log $log)"
x_count=$(echo "$summary" | sed -n 's/.*unknown_signals \([0-9]*\).*/\1/p')
check_count=$(echo "$summary" | sed -n 's/.*failed_checks \([0-9]*\).*/\1/p')
[ -n "$x_count" ] && [ -n "$check_count" ] || fail "summary not understood: $summary"
bench_pass=$(grep -c '^BENCH PASS$' "$log")
bench_fail=$(grep -c '^BENCH FAIL$' "$log")

echo "reset_xcheck: unknown signals $x_count, failed checks $check_count"
echo "reset_xcheck: ${summary#SUMMARY }"
if [ "$x_count" -ne 0 ] || [ "$check_count" -ne 0 ] || [ "$bench_fail" -ne 0 ] || [ "$bench_pass" -ne 1 ]; then
  fail "see the lines above (log $log)"
fi
echo "reset_xcheck: PASS"
