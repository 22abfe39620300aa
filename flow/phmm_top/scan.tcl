# phmm_top scan chains: sixteen, chain n through the four chains of u_tile_n

# Chain n takes a share of the top's clk flops from the spine above its tile,
# then the tile's chains 0 to 3 in turn. The apb_clk flops join the chains of
# the tiles nearest them, behind a lockup latch. No chain may end on a
# synchronizer's first stage.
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

  set columns [expr {$::scan_chains / 2}]
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set share($chain) {}
    set tail($chain) {}
  }
  set column 0
  foreach group [split_by_x $main $columns] {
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
    set order [serpentine $tail($chain) $::scan_lanes]
    if {[llength $order]} {
      set order [fit_chain_end $order first_sync_stage]
    }
    foreach inst $order {
      lappend elements [list $inst SI QN]
    }
    lappend records [stitch_chain $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $elements \
                       $::scan_lockup $::scan_buffer]
    puts "scan: chain $chain has [llength $share($chain)] clk flops, u_tile_$chain and [llength $tail($chain)] apb_clk flops"
  }
  return $records
}
