#!/usr/bin/env bash
# Four-state reset check of phmm_top from an all-X start.
# Usage: scripts/reset_xcheck.sh [RTL_DIR]   (RTL_DIR replaces rtl/ in the file list)
set -u -o pipefail

cd "$(dirname "$0")/.."
rtl_dir=${1:-rtl}
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

fail() {
  echo "reset_xcheck: FAIL: $*"
  exit 1
}

check=reset_xcheck
bench=tests/reset_xcheck/phmm_reset_xcheck_tb.sv
out=${OWN_CHECK_OUT:-build/own_checks/reset_xcheck}

# Registers start unknown (no random start), so every X seen is real.
source scripts/top_rtl_sim.sh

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
