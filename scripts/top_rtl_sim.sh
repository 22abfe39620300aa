# Simulation of phmm_top's RTL under a bench of the project's own checks.
# Sourced after the caller has set check, bench, rtl_dir and out, and defined
# fail; runs the bench's top module and leaves its log in $log.

# simulator command from the tool settings
make_value() {
  make -s --no-print-directory --eval 'print-value-%: ; @echo $($*)' "print-value-$1" 2>/dev/null | tail -1
}

simulator=$(make_value SIMULATOR)
sim_command=$(make_value SIM_COMMAND)
[ -n "$simulator" ] && [ -n "$sim_command" ] || fail "no simulator command in tools/tools.mk"
command -v "$simulator" >/dev/null || fail "simulator '$simulator' not found"
command -v python3 >/dev/null || fail "python3 not found"

cell_folder=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_models="$cell_folder/asap7sc7p5t_SEQ_RVT_TT_220101.v $cell_folder/asap7sc7p5t_AO_RVT_TT_201020.v"
[ -f "$bench" ] || fail "missing $bench"
for file in $cell_models; do
  [ -f "$file" ] || fail "missing $file"
done
[ -d "$rtl_dir" ] || fail "missing RTL folder $rtl_dir"
rtl_dir=$(cd "$rtl_dir" && pwd)

mkdir -p "$out" || fail "cannot create $out"
log=$out/sim.log

# file list of the top, with the RTL folder swapped
python3 - "$rtl_dir" "$cell_models" "$bench" > "$out/files.f" <<'PYTHON' || fail "cannot read designs/phmm_top.json"
import json, sys
rtl_dir, cells, bench = sys.argv[1:]
files = json.load(open("designs/phmm_top.json"))["files"]
print("\n".join(cells.split()))
for name in files:
    print(rtl_dir + name[3:] if name.startswith("rtl/") else name)
print(bench)
PYTHON
while read -r file; do
  [ -f "$file" ] || fail "missing source $file"
done < "$out/files.f"

# the bench's top module is the file's name
bench_top=$(basename "$bench" .sv)
echo "$check: RTL from $rtl_dir"
status=0
$sim_command -f "$out/files.f" --top "$bench_top" --seed 1 --threads 4 > "$log" 2>&1 || status=$?
[ $status -eq 124 ] && fail "simulation timed out (log $log)"
[ $status -eq 0 ] || { tail -20 "$log"; fail "simulator exit $status (log $log)"; }
