# Pins in a written order along one die edge

# Expands one entry of a pin order: a port name, name[*] for every bit of a
# bus, or name[first:last] for a range of bits in that order.
proc expand_pin_entry {entry} {
  set block [ord::get_db_block]
  if {[regexp {^(.+)\[(\d+):(\d+)\]$} $entry -> bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend names "$bus\[$bit\]"
    }
  } elseif {[regexp {^(.+)\[\*\]$} $entry -> bus]} {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^[string map {[ \\[ ] \\]} $bus]\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
        lappend bits $bit
      }
    }
    set names {}
    foreach bit [lsort -integer $bits] {
      lappend names "$bus\[$bit\]"
    }
  } else {
    set names [list $entry]
  }
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin order names $name, which the design lacks"
    }
  }
  if {![llength $names]} {
    error "pin order entry $entry matches no port"
  }
  return $names
}

proc nearest_track {layer_name axis coordinate used} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "layer $layer_name has no tracks"
  }
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set best ""
  foreach track $tracks {
    if {[dict exists $used $layer_name,$track]} {
      continue
    }
    if {$best eq "" || abs($track - $coordinate) < abs($best - $coordinate)} {
      set best $track
    }
  }
  return $best
}

# Marks the tracks of a layer that a set of straps covers, with a clearance,
# as taken, so that no pin lands beside a strap closer than the wide-metal
# spacing allows. Each strap pair is two straps of one width at one spacing,
# repeated at a pitch from an offset, in microns along the axis.
proc block_strap_tracks {layer_name axis width spacing pitch offset extent clearance} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  if {![info exists ::pins_used]} {
    set ::pins_used [dict create]
  }
  set blocked 0
  for {set start $offset} {$start < $extent} {set start [expr {$start + $pitch}]} {
    set low [expr {($start - $clearance) * $dbu}]
    set high [expr {($start + 2 * $width + $spacing + $clearance) * $dbu}]
    foreach track $tracks {
      if {$track >= $low && $track <= $high} {
        dict set ::pins_used $layer_name,$track 1
        incr blocked
      }
    }
  }
  puts "pins: $blocked tracks of $layer_name kept clear of the straps"
}

# Places pins evenly along one die edge between two coordinates in microns
# (x on the north and south edges, y on the west and east ones), in the order
# given. Consecutive pins alternate between the given layers, which must run
# across the edge, and each sits on a free track of its layer.
proc place_pins_along {edge entries layers from_um to_um length_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set names {}
  foreach entry $entries {
    lappend names {*}[expand_pin_entry $entry]
  }
  set half [expr {$length_um / 2.0}]
  switch $edge {
    north { set axis x; set fixed [expr {[$die yMax] / double($dbu) - $half}] }
    south { set axis x; set fixed [expr {[$die yMin] / double($dbu) + $half}] }
    west  { set axis y; set fixed [expr {[$die xMin] / double($dbu) + $half}] }
    east  { set axis y; set fixed [expr {[$die xMax] / double($dbu) - $half}] }
    default { error "unknown edge $edge" }
  }
  if {![info exists ::pins_used]} {
    set ::pins_used [dict create]
  }
  set count [llength $names]
  set index 0
  foreach name $names {
    set place [expr {($from_um + ($to_um - $from_um) * ($index + 0.5) / $count) * $dbu}]
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set track [nearest_track $layer_name $axis $place $::pins_used]
    dict set ::pins_used $layer_name,$track 1
    set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
    set along [expr {$track / double($dbu)}]
    if {$axis eq "x"} {
      place_pin -pin_name $name -layer $layer_name -location [list $along $fixed] -pin_size [list $width $length_um]
    } else {
      place_pin -pin_name $name -layer $layer_name -location [list $fixed $along] -pin_size [list $length_um $width]
    }
    lappend ::pins_placed $name
    incr index
  }
  puts "pins: $count on the $edge edge from $from_um to $to_um um"
}

# Every signal port must have been placed exactly once.
proc check_pins_placed {} {
  set block [ord::get_db_block]
  set placed [lsort $::pins_placed]
  if {[llength [lsort -unique $placed]] != [llength $placed]} {
    error "the pin order names a port twice"
  }
  foreach bterm [$block getBTerms] {
    set kind [$bterm getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND" && [lsearch -exact -sorted $placed [$bterm getName]] < 0} {
      error "the pin order leaves out port [$bterm getName]"
    }
  }
  puts "pins: all [llength $placed] signal ports placed"
}
