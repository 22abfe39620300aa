#!/usr/bin/env bash
# Standard-cell power with the stall held against full load, on the final netlists of both levels.
# Usage: scripts/stall_power.sh [--activity-only | --activity DIR] [--out DIR]
set -u -o pipefail

cd "$(dirname "$0")/.."
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export PLATFORM_DIR="${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}"
export TILE_VIEWS="${TILE_VIEWS:-build/phmm_tile/views}"

# The limit is the specification's (Clocking and power).
limit=15
share_limit=1
tiles=16
stage=${POWER_STAGE:-final}
session_timeout=${POWER_TIMEOUT:-5400}
out=build/power/stall
given_activity=
activity_only=0

fail() {
  echo "stall_power: FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --activity-only) activity_only=1 ;;
    --activity) given_activity=${2:-}; shift ;;
    --out) out=${2:-}; shift ;;
    *) fail "unknown argument $1" ;;
  esac
  shift
done
[ -n "$out" ] || fail "no output folder"

# tool commands from the make files
make_value() {
  make -s --no-print-directory --eval 'print-value-%: ; @echo $($*)' "print-value-$1" 2>/dev/null | tail -1
}

openroad=$(make_value OPENROAD)
simulator=$(make_value SIMULATOR)
sim_command=$(make_value SIM_COMMAND)
sim_options=$(make_value POWER_SIM_OPTIONS)
[ -n "$openroad" ] || fail "no OPENROAD in flow/flow.mk"
command -v "$openroad" >/dev/null || fail "'$openroad' not found"
command -v python3 >/dev/null || fail "python3 not found"

# netlists: the sign-off run's extraction where it is newer than the final layout
declare -A def spef tree origin
for level in phmm_tile phmm_top; do
  case $stage in
    final)
      layout=build/$level/final.def
      signoff_dir=build/signoff/$level
      [ -f "$layout" ] || fail "no final netlist of $level ($layout)"
      if [ -f "$signoff_dir/layout/final.def" ] && [ -f "$signoff_dir/parasitics/TT.spef" ] \
         && [ "$signoff_dir/layout/final.def" -nt "$layout" ]; then
        def[$level]=$signoff_dir/layout/final.def
        spef[$level]=$signoff_dir/parasitics/TT.spef
      else
        def[$level]=$layout
        spef[$level]=
        echo "stall_power: note: no sign-off extraction of $level newer than $layout, so wires are estimated"
      fi
      tree[$level]=1
      ;;
    place)
      def[$level]=build/$level/place.def
      spef[$level]=
      tree[$level]=0
      [ -f "${def[$level]}" ] || fail "no placed netlist of $level (${def[$level]})"
      echo "stall_power: note: placed netlist of $level, not a final one (no clock tree, wires estimated)"
      ;;
    *) fail "POWER_STAGE is '$stage', where final or place is meant" ;;
  esac
done
[ -f "$TILE_VIEWS/phmm_tile.lef" ] && [ -f "$TILE_VIEWS/phmm_tile_typical.lib" ] \
  || fail "no tile views in $TILE_VIEWS"

# Each run works on its own copy of the layouts, which the flow may rewrite meanwhile.
netlists=$out/netlists
mkdir -p "$netlists" || fail "cannot create $netlists"
for level in phmm_tile phmm_top; do
  echo "stall_power: $level from ${def[$level]}, ${spef[$level]:-wires estimated from placement}"
  origin[$level]=${def[$level]}
  cp "${def[$level]}" "$netlists/$level.def" || fail "cannot copy ${def[$level]}"
  def[$level]=$netlists/$level.def
done
netlist_sums=$(sha256sum "${def[phmm_tile]}" "${def[phmm_top]}" | awk '{print $1}') \
  || fail "cannot read the netlists"

# activity: the workload run once to find the intervals, then again with a dump of them
make_activity() {
  local folder=$1 sim=$out/simulation
  [ -n "$simulator" ] && [ -n "$sim_command" ] || fail "no simulator command in tools/tools.mk"
  # The simulator's own options for this run (arrays in the dump, two cores) live in tools/tools.mk.
  [ -n "$sim_options" ] || fail "POWER_SIM_OPTIONS is empty: tools/tools.mk must give the simulator's options for the dump"
  command -v "$simulator" >/dev/null || fail "simulator '$simulator' not found"
  mkdir -p "$sim" "$folder" || fail "cannot create $sim"

  python3 - "$FLOW_HOME" > "$sim/files.f" <<'EOF' || fail "cannot read designs/phmm_top.json"
import json, sys
design = json.load(open("designs/phmm_top.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name.replace("$FLOW_HOME", sys.argv[1]))
print("tests/stall_power/phmm_power_tb.sv")
EOF
  while read -r file; do
    [ -f "$file" ] || fail "missing source $file"
  done < "$sim/files.f"
  local run
  run=$(grep -E '(^| )\+test=workload( |$)' tb/top_runs.txt) || fail "no workload run in tb/top_runs.txt"
  [ "$(echo "$run" | wc -l)" -eq 1 ] || fail "more than one workload run in tb/top_runs.txt"

  local stamp
  stamp=$( { cat "$sim/files.f" tb/top_runs.txt tests/stall_power/phmm_power_tb.sv scripts/stall_power.py \
             "$TILE_VIEWS/phmm_tile.lef" $(cat "$sim/files.f"); echo "$sim_command $sim_options $netlist_sums"; } | sha256sum) \
    || fail "cannot read the sources"
  if [ -f "$folder/inputs.sha256" ] && [ "$(cat "$folder/inputs.sha256")" = "$stamp" ] \
     && [ -f "$folder/mapping.json" ]; then
    echo "stall_power: activity in $folder is up to date"
    return
  fi
  rm -f "$folder"/*

  echo "stall_power: workload run ($run) to find the intervals"
  local status=0
  $sim_command -f "$sim/files.f" --top phmm_power_tb --seed 1 $sim_options $run > "$sim/find.log" 2>&1 || status=$?
  [ $status -eq 124 ] && fail "simulation timed out (log $sim/find.log)"
  [ $status -eq 0 ] || { tail -20 "$sim/find.log"; fail "simulator exit $status (log $sim/find.log)"; }
  local intervals
  intervals=$(python3 scripts/stall_power.py figures "$sim/find.log") || { echo "$intervals"; exit 1; }

  echo "stall_power: dump of the intervals" $intervals
  status=0
  $sim_command -f "$sim/files.f" --top phmm_power_tb --seed 1 $sim_options $run \
    +dump_file="$sim/intervals.vcd" $intervals > "$sim/dump.log" 2>&1 || status=$?
  [ $status -eq 124 ] && fail "simulation with the dump timed out (log $sim/dump.log)"
  [ $status -eq 0 ] || { tail -20 "$sim/dump.log"; fail "simulator exit $status (log $sim/dump.log)"; }
  local compare
  compare=$(python3 scripts/stall_power.py figures "$sim/dump.log" --compare "$sim/find.log") \
    || { echo "$compare"; exit 1; }
  [ -s "$sim/intervals.vcd" ] || fail "the simulator wrote no dump ($sim/intervals.vcd)"

  set -- $intervals
  python3 scripts/stall_power.py saif --vcd "$sim/intervals.vcd" --root phmm_power_tb/bench/dut \
    --top-def "${def[phmm_top]}" --tile-def "${def[phmm_tile]}" --tiles $tiles \
    --macro-lef "$TILE_VIEWS/phmm_tile.lef" --macro-lef "$PLATFORM_DIR/lef/fakeram_256x64.lef" \
    --macro-lef "$PLATFORM_DIR/lef/fakeram7_64x256.lef" \
    --full-load "${1#*=}" "${2#*=}" --stall "${3#*=}" "${4#*=}" --out "$folder" || exit 1
  echo "$netlist_sums" > "$folder/netlists.sha256"
  echo "$stamp" > "$folder/inputs.sha256"
  rm -f "$sim/intervals.vcd"
}

if [ -n "$given_activity" ]; then
  activity=$given_activity
  [ -f "$activity/mapping.json" ] && [ -f "$activity/netlists.sha256" ] || fail "no activity in $activity"
  [ "$(cat "$activity/netlists.sha256")" = "$netlist_sums" ] \
    || fail "the activity in $activity was made for other netlists"
  echo "stall_power: activity from $activity"
else
  activity=$out/activity
  make_activity "$activity"
fi
[ $activity_only -eq 1 ] && exit 0

# power: the top and seven tiles in one run, the other nine tiles in another
power=$out/power
rm -rf "$power" && mkdir -p "$power" || fail "cannot create $power"
scopes() {
  local index list=
  for index in "$@"; do
    list+=" {u_tile_$index phmm_power_tb/bench/dut/u_tile_$index}"
  done
  echo "$list"
}

session() {
  local level=$1 scope_list=$2 log=$3 status=0
  POWER_LEVEL=$level POWER_DEF=${def[$level]} POWER_ORIGIN=${origin[$level]} POWER_SPEF=${spef[$level]} \
    POWER_CLOCK_TREE=${tree[$level]} POWER_SDC=constraints/$level.func.sdc POWER_ACTIVITY=$activity \
    POWER_SCOPES=$scope_list POWER_OUT=$power \
    timeout "$session_timeout" "$openroad" -no_init -threads 1 -exit scripts/stall_power.tcl > "$log" 2>&1 || status=$?
  case $status in
    0) ;;
    124) echo "stall_power: $level power run timed out after $session_timeout s (log $log)"; return 1 ;;
    *) tail -20 "$log"; echo "stall_power: $level power run ended with $status (log $log)"; return 1 ;;
  esac
}

echo "stall_power: power at TT, log in $power"
( session phmm_top "{top phmm_power_tb/bench/dut}" "$power/top.log" \
  && session phmm_tile "$(scopes 0 1 2 3 4 5 6)" "$power/tiles_0.log" ) &
first=$!
session phmm_tile "$(scopes 7 8 9 10 11 12 13 14 15)" "$power/tiles_7.log" &
second=$!
status=0
wait $first || status=1
wait $second || status=1
[ $status -eq 0 ] || fail "a power run failed"

python3 scripts/stall_power.py verdict --mapping "$activity/mapping.json" --tiles $tiles \
  --limit $limit --share-limit $share_limit "$power"/*.tsv
