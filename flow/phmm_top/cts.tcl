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

# memories onto the nearest leaf net of the register tree
# A leaf net qualifies if buffers alone lead up to the memory's own clock net,
# so that a memory on the free clock never lands behind a clock gate.
proc tree_root_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
  }
}

set memory_buffers 0
foreach entry $memories {
  lassign $entry inst clock_net
  set clock_name [$clock_net getName]
  set pin [$inst findITerm $memory_clock_pin]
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
    if {$registers == 0} {
      continue
    }
    set root [tree_root_of $net]
    if {$root eq "" || [$root getName] ne $clock_name} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no register leaf net under $clock_name for [$inst getName]"
  }

  # A copy of the leaf's buffer, on the leaf's own input net, drives the
  # memory alone. Hung on the leaf net itself, the memories slowed its edge
  # to 141 ps at TT and came 45 to 90 ps after the registers beside them.
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set name clock_memory_[incr memory_buffers]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
  set memory_net [odb::dbNet_create $block ${name}_net]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $memory_net
  $pin connect $memory_net
  set pin_box [$pin getBBox]
  set memory_box [$inst getBBox]
  set halo [expr {round(($macro_halo + 0.5) * [$block getDbUnitsPerMicron])}]
  if {[$pin_box xMin] - [$memory_box xMin] < [$memory_box xMax] - [$pin_box xMax]} {
    set buffer_x [expr {[$memory_box xMin] - $halo - [[$buffer getMaster] getWidth]}]
  } else {
    set buffer_x [expr {[$memory_box xMax] + $halo}]
  }
  $buffer setLocation $buffer_x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "clock tree: [$inst getName] behind $name on [$parent getName] under $clock_name, leaf driver [expr {$best_distance / 1000.0}] um away"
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
