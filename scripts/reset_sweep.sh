#!/usr/bin/env bash
# Reset sweep of phmm_top: the top testbench's reset runs of tb/reset_runs.txt.
# Usage: scripts/reset_sweep.sh [RTL_DIR]   (RTL_DIR replaces rtl/ in the file list)
set -u -o pipefail

cd "$(dirname "$0")/.."
rtl_dir=${1:-rtl}
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
runs=${RESET_SWEEP_RUNS:-tb/reset_runs.txt}
out=${OWN_CHECK_OUT:-build/own_checks/reset_sweep}
jobs=${RESET_SWEEP_JOBS:-2}

fail() {
  echo "reset_sweep: FAIL: $*"
  exit 1
}

# simulator command and options from the tool settings
make_value() {
  local name=$1
  shift
  make -s --no-print-directory "$@" --eval 'print-value-%: ; @echo $($*)' "print-value-$name" 2>/dev/null | tail -1
}

simulator=$(make_value SIMULATOR)
sim_command=$(make_value SIM_COMMAND)
sweep_options=$(make_value SWEEP_SIM_OPTIONS)
[ -n "$simulator" ] && [ -n "$sim_command" ] && [ -n "$sweep_options" ] \
  || fail "no simulator command or sweep options in tools/tools.mk"
command -v "$simulator" >/dev/null || fail "simulator '$simulator' not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -f "$runs" ] || fail "missing $runs"
[ -d "$rtl_dir" ] || fail "missing RTL folder $rtl_dir"
rtl_dir=$(cd "$rtl_dir" && pwd)

rm -rf "$out" && mkdir -p "$out" || fail "cannot create $out"

# file list of the top's bench, with the RTL folder swapped
python3 - "$rtl_dir" > "$out/files.f" <<'PYTHON' || fail "cannot read designs/phmm_top.json"
import json, os, sys
rtl_dir = sys.argv[1]
design = json.load(open("designs/phmm_top.json"))
support = [name for name in design["bench"]["files"] if not name.startswith("tb/")]
benches = [name for name in design["bench"]["files"] if name.startswith("tb/")]
for name in support + design["files"] + benches:
    path = os.path.expandvars(name)
    if path.startswith("rtl/"):
        path = rtl_dir + path[3:]
    print(path)
PYTHON
while read -r file; do
  [ -f "$file" ] || fail "missing source $file"
done < "$out/files.f"
bench_top=$(python3 -c 'import json; print(json.load(open("designs/phmm_top.json"))["bench"]["top"])') \
  || fail "no bench top in designs/phmm_top.json"

# One run per line: the seed of the random start, then the plusargs.
mapfile -t lines < <(grep -v -E '^\s*(#|$)' "$runs")
[ ${#lines[@]} -gt 0 ] || fail "no runs in $runs"
echo "reset_sweep: ${#lines[@]} runs, $jobs at a time, RTL from $rtl_dir"

run_one() {
  local number=$1 seed=$2
  shift 2
  local log=$out/run_$number.log begin=$SECONDS status=0 start_options
  start_options=$(make_value RANDOM_START_OPTIONS START_SEED="$seed")
  if [ -z "$start_options" ]; then
    echo "no random start options" > "$log"
    status=99
  else
    echo "$sim_command -f $out/files.f --top $bench_top --seed 1 $sweep_options $start_options $*" > "$log.cmd"
    $sim_command -f "$out/files.f" --top "$bench_top" --seed 1 $sweep_options $start_options "$@" > "$log" 2>&1 \
      || status=$?
  fi
  echo "$status $((SECONDS - begin))" > "$out/run_$number.result"
}

begin=$SECONDS
for number in "${!lines[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  read -r -a words <<< "${lines[$number]}"
  [[ ${words[0]} =~ ^[0-9]+$ ]] || fail "line $((number + 1)) of $runs does not begin with a seed: ${lines[$number]}"
  run_one "$number" "${words[@]}" &
done
wait

# A run passes when the simulator ends with 0 and the bench's last line is BENCH PASS.
failed=0
for number in "${!lines[@]}"; do
  log=$out/run_$number.log
  status=99
  seconds=0
  [ -f "$out/run_$number.result" ] && read -r status seconds < "$out/run_$number.result"
  last=$(grep -v '^\s*$' "$log" 2>/dev/null | tail -1)
  verdict=PASS
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf 'reset_sweep: %s  %4d s  start %s\n' "$verdict" "$seconds" "${lines[$number]}"
  if [ "$verdict" = FAIL ]; then
    grep -E '^(ERROR|BENCH)' "$log" | head -8 | sed 's/^/    /'
    [ "$status" -ne 0 ] && echo "    simulator exit $status (log $log)"
  fi
done

echo "FIGURE reset_sweep_seconds $((SECONDS - begin))"
[ "$failed" -eq 0 ] || fail "$failed of ${#lines[@]} runs failed (logs in $out)"
echo "reset_sweep: PASS"
