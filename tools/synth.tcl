# gatesyn synthesis of one level: gatesyn tools/synth.tcl TOP FILES.f SDC OUT
# Optional environment: SYNTH_THREADS, SYNTH_MACRO_LIBS, SYNTH_BLACKBOXES, SYNTH_EFFORT

lassign $argv top file_list sdc out
foreach word {top file_list sdc out} {
  if {[set $word] eq ""} { error "usage: gatesyn tools/synth.tcl TOP FILES.f SDC OUT" }
}
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
file mkdir $out

set_thread_count [env_or SYNTH_THREADS 8]

# libraries: slow corner, LVT first so that flops and clock buffers are LVT,
# RVT and SLVT beside it, the macros' views last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
foreach lib [env_or SYNTH_MACRO_LIBS {}] { read_liberty $lib }

# cells
# The platform's own bars, then every flop without a scan twin, so that plain
# flops map to DFFHQNx1 and the layout can swap them for SDFHx1. Clock gates
# are barred from inference only: the instantiated ones stay.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*}

# registers as written, for the RTL comparison at sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hierarchy kept for the per-unit report, optimised across its borders
set_keep_hierarchy -all -across

# Synchronizers keep hard borders, so that no logic merges into a first stage.
set_keep_hierarchy phmm_sync2* phmm_reset_sync*

# sources
set files {}
foreach line [split [string trim [read [set channel [open $file_list]]]] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
}
close $channel
set boxes {}
foreach box [env_or SYNTH_BLACKBOXES {}] { lappend boxes -blackbox $box }
read_rtl -top $top -include rtl {*}$boxes {*}$files

# constraints
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort [env_or SYNTH_EFFORT medium] -stages $out/stages

# results
write_netlist -flat -paths $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells_by_module.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt

# cells, flops and area by instance of the hierarchy
set units {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set cut [string last / $name]
  set unit [expr {$cut < 0 ? "(top)" : [string range $name 0 [expr {$cut - 1}]]}]
  if {![dict exists $units $unit]} { dict set units $unit {cells 0 flops 0 area 0.0} }
  set counts [dict get $units $unit]
  dict incr counts cells
  set type [get_property $cell ref_name]
  if {[string match DFF* $type] || [string match SDF* $type]} { dict incr counts flops }
  set master [get_lib_cells -quiet -of_objects $cell]
  if {[llength $master]} { dict set counts area [expr {[dict get $counts area] + [get_property $master area]}] }
  dict set units $unit $counts
}
set channel [open $out/units.rpt w]
puts $channel [format "%-28s %8s %8s %10s" unit cells flops area_um2]
foreach unit [lsort -dictionary [dict keys $units]] {
  set counts [dict get $units $unit]
  puts $channel [format "%-28s %8d %8d %10.2f" $unit [dict get $counts cells] [dict get $counts flops] [dict get $counts area]]
}
close $channel
