# phmm_tile scan chains: four, each over a quarter of the tile from west to east

# Each quarter is walked in a serpentine of lanes from the north edge and back,
# so a chain starts and ends near the pins. Chain order by x follows the
# scan pins, which all sit at the west end of the north edge. No chain ends on
# a flop that drives an output port.
proc drives_port_qn {inst} {
  return [drives_port $inst QN]
}

proc stitch_tile_chains {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set records {}
  set chain 0
  foreach quarter [split_by_x $flops $::scan_chains] {
    set elements {}
    set order [fit_chain_end [serpentine $quarter $::scan_lanes] {drives_port_qn}]
    foreach inst $order {
      lappend elements [list $inst SI QN]
    }
    lappend records [stitch_chain $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $elements \
                       $::scan_lockup $::scan_buffer]
    puts "scan: chain $chain has [llength $elements] flops"
    incr chain
  }
  return $records
}
