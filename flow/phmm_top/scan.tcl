# phmm_top scan chains: sixteen, chain n through the four chains of u_tile_n

# Chain n takes a share of the top's clk flops from the spine above its tile,
# then the tile's chains 0 to 3 in turn, and ends on clk flops beside the scan
# pins. The apb_clk flops join the chains of the tiles nearest them after the
# tile, with a lockup latch on each side. No chain may end on a synchronizer's
# first stage.
#
# A tile's scan output must not drive a scan port. Its clock-to-out of about
# 270 ps and the 400 um to the pins at the middle of the south edge do not fit
# in what the port's output delay leaves of the clk period, so every chain ends
# on the top flops nearest the pins instead.
proc stitch_top_chains {} {
  set block [ord::get_db_block]
  set main {}
  set side {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq $::scan_main_clock} {
      lappend main $inst
    } elseif {$root eq "apb_clk"} {
      lappend side $inst
    } else {
      error "scan flop [$inst getName] has the clock root $root"
    }
  }

  # end flops
  # The nearest clk flops that may end a chain are dealt out nearest first,
  # so that each chain ends on one of the sixteen nearest the pins.
  set pins_x 0
  set pins_y 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    incr pins_x [expr {[$box xMin] + [$box xMax]}]
    incr pins_y [expr {[$box yMin] + [$box yMax]}]
  }
  set pins_x [expr {$pins_x / (2 * $::scan_chains)}]
  set pins_y [expr {$pins_y / (2 * $::scan_chains)}]
  set keyed {}
  foreach inst $main {
    lassign [inst_center $inst] x y
    lappend keyed [list $inst [expr {abs($x - $pins_x) + abs($y - $pins_y)}]]
  }
  set ending {}
  foreach member [lsort -integer -index 1 $keyed] {
    if {[llength $ending] == $::scan_chains * $::scan_end_flops} {
      break
    }
    if {![first_sync_stage [lindex $member 0]]} {
      lappend ending [lindex $member 0]
    }
  }
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set share($chain) {}
    set tail($chain) {}
    set end($chain) {}
  }
  set rank 0
  foreach inst $ending {
    set chain [expr {$rank % $::scan_chains}]
    set end($chain) [linsert $end($chain) 0 $inst]
    set taken($inst) 1
    incr rank
  }
  set rest {}
  foreach inst $main {
    if {![info exists taken($inst)]} {
      lappend rest $inst
    }
  }

  set columns [expr {$::scan_chains / 2}]
  set column 0
  foreach group [split_by_x $rest $columns] {
    set keyed [lsort -integer -index 1 [lmap inst $group {list $inst [lindex [inst_center $inst] 1]}]]
    set half [expr {[llength $keyed] / 2}]
    set share($column) [lmap member [lrange $keyed 0 [expr {$half - 1}]] {lindex $member 0}]
    set share([expr {$column + $columns}]) [lmap member [lrange $keyed $half end] {lindex $member 0}]
    incr column
  }

  # apb_clk flops go to the chains of the tile columns nearest their centre
  set sum 0
  foreach inst $side {
    incr sum [lindex [inst_center $inst] 0]
  }
  set centre [expr {[llength $side] ? $sum / [llength $side] : 0}]
  set ranked {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set tile [$block findInst u_tile_$chain]
    lappend ranked [list $chain [expr {abs([lindex [inst_center $tile] 0] - $centre)}]]
  }
  set chosen [lmap entry [lrange [lsort -integer -index 1 $ranked] 0 [expr {$::scan_side_chains - 1}]] {lindex $entry 0}]
  set index 0
  foreach group [split_by_x $side [llength $chosen]] {
    set tail([lindex $chosen $index]) $group
    incr index
  }

  set records {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set elements {}
    foreach inst [serpentine $share($chain) $::scan_lanes] {
      lappend elements [list $inst SI QN]
    }
    set tile [$block findInst u_tile_$chain]
    if {$tile eq "NULL"} {
      error "scan chain $chain has no tile u_tile_$chain"
    }
    set domain [clock_root [$tile findITerm clk]]
    for {set segment 0} {$segment < 4} {incr segment} {
      lappend elements [list $tile "scan_in\[$segment\]" "scan_out\[$segment\]" $domain clk]
    }
    foreach inst [concat [serpentine $tail($chain) $::scan_lanes] $end($chain)] {
      lappend elements [list $inst SI QN]
    }
    lappend records [stitch_chain $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $elements \
                       $::scan_lockup $::scan_buffer]
    puts "scan: chain $chain has [llength $share($chain)] clk flops, u_tile_$chain, [llength $tail($chain)] apb_clk flops and [llength $end($chain)] clk flops at the end"
  }
  return $records
}
