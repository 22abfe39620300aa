# phmm_top clock tree and the repairs behind it

source [file join [file dirname [info script]] setup.tcl]

read_views
load_stage place
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# memories off the tree
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $memory_masters} {
    set pin [$inst findITerm $memory_clock_pin]
    lappend memories [list $inst [$pin getNet]]
    $pin disconnect
  }
}
puts "clock tree: [llength $memories] memories taken off the clock"

# trunk and taps
source $block_dir/clock_trunk.tcl
source $block_dir/clock_balance.tcl

# trees below the taps, behind the gates and of apb_clk
# The gates on apb_clk stay out of the balance against the tiles, which
# concerns clk alone.
set apb_net [[[$block findBTerm $apb_clock_port] getNet] getName]
set gated_nets {}
set core_gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated_net [[[$inst findITerm GCLK] getNet] getName]
    lappend gated_nets $gated_net
    if {[[[$inst findITerm CLK] getNet] getName] ne $apb_net} {
      lappend core_gated_nets $gated_net
    }
  }
}
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets [list $apb_net]] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew

# scan order by leaf clock net
# The placed order crossed leaf nets at almost every hop, and about 3,600
# hold buffers stood on those hops. The placed order stays beside the placed
# DEF for the floorplan check of that stage.
source $flow_dir/common/scan_reorder.tcl
set build $::env(BUILD_DIR)
lassign [reorder_scan_chains $build/scan_chains.tsv] placed_rows reordered_rows
write_chain_record $build/place.scan_chains.tsv $placed_rows
write_chain_record $build/scan_chains.tsv $reordered_rows "after the reorder by leaf clock net"

# balance against the tiles, at SS and FF
read_constraints_built $::env(SDC_FILE)
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tile_pins [$inst getName]/$clock_port
  }
}
set tile_latencies {}
foreach {scene corner} $repair_corners {
  set view $tile_views/phmm_tile_[dict get {SS slow TT typical FF fast} $corner].lib
  set point [dict get $balance_tile_points $scene]
  dict set tile_latencies $scene [tile_tree_latency $view $point]
  puts [format "clock balance: the tile's %s register at %s is %.1f ps behind its clock pin" $point $corner [dict get $tile_latencies $scene]]
}
balance_clock_roots [concat $tap_nets $core_gated_nets] $tile_pins $tile_latencies $balance_tolerances \
  $balance_samples $pad_buffer $pad_delays $balance_rounds

# memories ahead of their registers
# Each SRAM is clocked from the nearest free-running register tree, through a
# buffer on the lowest net of that tree at which every SRAM input meets hold
# at FF by memory_hold_margin without a hold buffer, and through further pad
# buffers while that still holds. Clocked like the registers beside them, the
# SRAMs' 50 ps hold time cost about 2,400 hold buffers. The climb stops at the
# tree's root below the pads: one pad higher took an entry SRAM 34 ps earlier
# at SS for 18 ps at FF, which would bring the skew through the hierarchy to
# its limit of 100 ps.

# nets from a leaf net's parent up to the root of its tree below the pads, or
# none if the leaf is behind a clock gate
proc tree_path {leaf} {
  set path {}
  set net $leaf
  while {[$net getName] ni $::tap_nets} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || $net eq ""} {
      return {}
    }
    lappend path $net
  }
  return $path
}

proc nearest_register_leaf {inst} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      continue
    }
    set registers 0
    foreach load [$net getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers == 0 || ![llength [tree_path $net]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A chain from a tree net to the memory's clock pin, beside the pin: pad
# buffers for delay, then the memory's own driver. Hung on the tree net
# itself, the memories slowed a leaf's edge to 141 ps at TT. With the chain
# beside the net's driver instead, the wire to the memory came some 50 ps
# later at FF.
proc hang_memory {inst net count} {
  set block [ord::get_db_block]
  set pad [[ord::get_db] findMaster $::pad_buffer]
  set driver [[ord::get_db] findMaster $::memory_clock_buffer]
  set pin [$inst findITerm $::memory_clock_pin]
  set pin_box [$pin getBBox]
  set memory_box [$inst getBBox]
  set halo [um_to_dbu [expr {$::macro_halo + 0.5}]]
  if {[$pin_box xMin] - [$memory_box xMin] < [$memory_box xMax] - [$pin_box xMax]} {
    set x [expr {[$memory_box xMin] - $halo}]
    set side -1
  } else {
    set x [expr {[$memory_box xMax] + $halo}]
    set side 1
  }

  # from the memory outward: its driver first, then the pads
  set prefix clock_memory_[string map {. _} [$inst getName]]
  set cells {}
  for {set index 1} {$index <= $count} {incr index} {
    set master [expr {$index == $count ? $driver : $pad}]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set output [odb::dbNet_create $block ${prefix}_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend cells $buffer
    set net $output
  }
  $pin connect $net
  foreach buffer [lreverse $cells] {
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {$side < 0 ? $x - $width : $x}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set x [expr {$x + $side * $width}]
  }
  return $cells
}

proc unhang_memory {inst cells} {
  [$inst findITerm $::memory_clock_pin] disconnect
  foreach buffer $cells {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# worst slack in ps: hold at FF or setup at SS of the memory's inputs, or
# setup at SS of its read paths
proc memory_slack {inst check} {
  set name [$inst getName]
  set inputs {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne "$name/$::memory_clock_pin"} {
      lappend inputs $pin
    }
  }
  switch $check {
    hold {
      set paths [find_timing_paths -to $inputs -path_delay min -scene fast -group_path_count 1]
    }
    setup {
      set paths [find_timing_paths -to $inputs -path_delay max -scene slow -group_path_count 1]
    }
    read {
      set paths [find_timing_paths -through [get_pins $name/rd_out*] -path_delay max -scene slow -group_path_count 1]
    }
  }
  set worst Inf
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc memory_hold_met {inst} {
  estimate_parasitics -placement
  return [expr {[memory_slack $inst hold] >= $::memory_hold_margin}]
}

# The SRAMs count among the sinks of the skew through the hierarchy, so
# each clock pin must stay within memory_skew_window of the latest register
# at SS, the top's or a tile's, and no later than it.
estimate_parasitics -placement
set register_pins {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend register_pins [$inst getName]/CLK
  }
}
set latest_register 0.0
set step [expr {max(1, [llength $register_pins] / $memory_register_samples)}]
for {set index 0} {$index < [llength $register_pins]} {incr index $step} {
  # registers of apb_clk have no clk arrival and are passed by
  if {![catch {clock_arrival [lindex $register_pins $index] slow} arrival]} {
    set latest_register [expr {max($latest_register, $arrival)}]
  }
}
if {$latest_register <= 0.0} {
  error "clock tree: no clk arrival at any sampled register"
}
set latest_top_register $latest_register

# tiles' latest registers, from the slow view's latest clock tree path
set latest_tile_register 0.0
set slow_tile_latency [tile_tree_latency $tile_views/phmm_tile_slow.lib max]
foreach pin $tile_pins {
  set latest_tile_register [expr {max($latest_tile_register, [clock_arrival $pin slow] + $slow_tile_latency)}]
}
set latest_register [expr {max($latest_top_register, $latest_tile_register)}]
set earliest_memory [expr {$latest_register - $memory_skew_window}]
puts [format "clock tree: the latest registers reach %.1f ps at SS (top %.1f ps, tiles %.1f ps), so an SRAM clock lies between %.1f and %.1f ps" \
        $latest_register $latest_top_register $latest_tile_register $earliest_memory $latest_register]

foreach entry $memories {
  lassign $entry inst clock_net
  set leaf [nearest_register_leaf $inst]
  if {$leaf eq ""} {
    error "clock tree: no free-running register tree under [$clock_net getName] for [$inst getName]"
  }
  set clock_pin [$inst getName]/$memory_clock_pin

  # up the tree to the first net that meets hold and lies in the window
  # A net that comes earlier than the window ends the climb one net lower.
  set count 1
  set chosen ""
  foreach net [tree_path $leaf] {
    set cells [hang_memory $inst $net $count]
    estimate_parasitics -placement
    set arrival [clock_arrival $clock_pin slow]
    if {$arrival < $earliest_memory && $chosen ne ""} {
      unhang_memory $inst $cells
      set net $chosen
      set cells [hang_memory $inst $net $count]
      puts "clock tree: [$inst getName] stops at [$net getName], since the next net up comes earlier than the window"
      break
    }
    set chosen $net
    if {$arrival <= $latest_register && [memory_hold_met $inst]} {
      break
    }
    if {[$net getName] in $tap_nets} {
      puts "clock tree: [$inst getName] misses its hold margin or the window even from [$net getName], left to hold repair"
      break
    }
    unhang_memory $inst $cells
  }

  estimate_parasitics -placement
  set clock_pin [$inst getName]/$memory_clock_pin
  puts [format "clock tree: %s on %s, chain of %d, clock at SS %.1f ps, FF %.1f ps; hold %+.1f ps, setup %+.1f ps, read %+.1f ps" \
          [$inst getName] [$net getName] $count [clock_arrival $clock_pin slow] [clock_arrival $clock_pin fast] \
          [memory_slack $inst hold] [memory_slack $inst setup] [memory_slack $inst read]]
}

set_dont_touch $trunk_cells
read_constraints_built $::env(SDC_FILE)
estimate_parasitics -placement
report_functional_timing cts_tree
report_clock_tree_summary cts_tree

# repairs
repair_design
foreach port $setup_repair_held {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $setup_margin
foreach port $setup_repair_held {
  unset_case_analysis [get_ports $port]
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
report_utilization "after the clock tree"

# checks
global_connect
check_supply_pins
save_stage cts 1

# timing
estimate_parasitics -placement
report_clock_tree_summary cts
report_mode_timing cts {estimate_parasitics -placement}
