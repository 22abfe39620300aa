# Clock insertion and skew from the clk port through the tiles at one corner (sta)

source [file join [file dirname [file normalize [info script]]] hierarchy.tcl]

set corner [setting HIER_CORNER]

# limits of the specification, Clocking and power
set insertion_limit 600.0
set skew_limit 100.0

open_report "Clock insertion and skew at $corner, from the clk port"

# Each sink's arrival is taken midway between the early and the late arrival
# of the clock's rising edge, which the symmetric derates of the SDC leave at
# the nominal delay.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return ""
    }
  }
  expr {($late + $early) / 2.0}
}

if {[catch {
  load_flat_view

  # sinks
  set clock_pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  set apb_pins {}
  set both {}
  foreach pin [all_registers -clock apb_clk -clock_pins] {
    set name [get_full_name $pin]
    dict set apb_pins $name 1
    if {[dict exists $clock_pins $name]} {
      lappend both $name
    }
  }
  set apb_count [dict size $apb_pins]
  if {[llength $both]} {
    stop sinks "[llength $both] register(s) are clocked by both clk and apb_clk, such as [lindex $both 0]"
  }
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $clock_pins $name] && ![dict exists $apb_pins $name]} {
      lappend unclocked $name
    }
  }
  if {[llength $unclocked]} {
    stop sinks "[llength $unclocked] register(s) have no clock, such as [join [lrange $unclocked 0 4] {, }]"
  }
  set memory_pins {}
  foreach memory $memories {
    set pin [get_pins [get_full_name $memory]/clk]
    dict set clock_pins [get_full_name $pin] $pin
    dict set memory_pins [get_full_name $pin] 1
  }
  step "sinks: [dict size $clock_pins] on clk (with [llength $memories] SRAMs), $apb_count on apb_clk left out"

  # The edge at the port is time zero of every insertion.
  set port_arrival [arrival [sta::get_port_pin [get_ports clk]]]
  if {$port_arrival eq ""} {
    stop arrival "no arrival at the clk port"
  }

  # arrivals by level
  set missing {}
  set levels {}
  set count 0
  dict for {name pin} $clock_pins {
    set time [arrival $pin]
    if {$time eq ""} {
      lappend missing $name
      continue
    }
    set time [expr {$time - $port_arrival}]
    set level [level_of $name]
    if {[dict exists $memory_pins $name]} {
      set level sram
    }
    if {![dict exists $levels $level]} {
      dict set levels $level [list 0 $time $name $time $name]
    }
    lassign [dict get $levels $level] sinks earliest first latest last
    incr sinks
    if {$time < $earliest} {
      set earliest $time
      set first $name
    }
    if {$time > $latest} {
      set latest $time
      set last $name
    }
    dict set levels $level [list $sinks $earliest $first $latest $last]
    incr count
  }
  if {[llength $missing]} {
    stop arrival "[llength $missing] sink(s) have no arrival of clk, such as [join [lrange $missing 0 4] {, }]"
  }
  foreach level [concat top sram $tile_names] {
    if {![dict exists $levels $level]} {
      stop sinks "no sink of clk in $level"
    }
  }
  step "arrivals of $count sinks"

  # whole design
  set earliest 1e9
  set latest -1e9
  dict for {level entry} $levels {
    lassign $entry sinks low low_name high high_name
    if {$low < $earliest} {
      set earliest $low
      set first $low_name
    }
    if {$high > $latest} {
      set latest $high
      set last $high_name
    }
  }
  set skew [expr {$latest - $earliest}]

  # tiles
  set tile_rows {}
  set tile_skew 0
  set tile_inside 0
  set entry_latest 0
  foreach tile $tile_names {
    set entry_times {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $tile/clk]] {
      if {[get_property $load direction] eq "input"} {
        set time [arrival $load]
        if {$time eq ""} {
          stop arrival "no arrival of clk at [get_full_name $load]"
        }
        lappend entry_times [expr {$time - $port_arrival}]
      }
    }
    if {![llength $entry_times]} {
      stop sinks "nothing inside $tile is on its clk pin"
    }
    set entry [tcl::mathfunc::min {*}$entry_times]
    lassign [dict get $levels $tile] sinks low low_name high high_name
    set inside [expr {$high - $entry}]
    set tile_skew [expr {max($tile_skew, $high - $low)}]
    set tile_inside [expr {max($tile_inside, $inside)}]
    set entry_latest [expr {max($entry_latest, $entry)}]
    lappend tile_rows [list $tile $sinks [ps $entry] [ps $low] [ps $high] [ps [expr {$high - $low}]] [ps $inside]]
  }

  figure clock_insertion_max_${corner}_ps [ps $latest]
  figure clock_insertion_min_${corner}_ps [ps $earliest]
  figure clock_skew_${corner}_ps [ps $skew]
  figure clock_sinks_${corner} $count
  figure clock_tile_entry_max_${corner}_ps [ps $entry_latest]
  figure clock_tile_inside_max_${corner}_ps [ps $tile_inside]
  figure clock_tile_skew_max_${corner}_ps [ps $tile_skew]

  note "Arrivals of the clock's rising edge, midway between early and late, counted from"
  note "the arrival at the clk port ([ps $port_arrival] ps). They include the delay of the driving"
  note "cell that the SDC sets on the port, which path reports show on the step \"clk (in)\"."
  note "apb_clk's $apb_count registers are not on this clock.\n"
  table {figure ps limit} [list \
    [list "latest arrival" [ps $latest] $insertion_limit] \
    [list "earliest arrival" [ps $earliest] ""] \
    [list "skew over all $count sinks" [ps $skew] $skew_limit] \
  ]
  note "\nlatest:   $last\nearliest: $first\n"

  set rows {}
  foreach level [list top sram] label {"top's registers" "SRAMs"} {
    lassign [dict get $levels $level] sinks low low_name high high_name
    lappend rows [list $label $sinks [ps $low] [ps $high] [ps [expr {$high - $low}]]]
  }
  table {level sinks earliest latest skew} $rows

  note "\nTiles: arrival at the tile's clk pin and at its registers (ps)\n"
  table {tile sinks pin earliest latest skew "after the pin"} $tile_rows

  if {$latest > $insertion_limit} {
    fail insertion "latest arrival at $corner is [ps $latest] ps at $last, over $insertion_limit ps"
  }
  if {$skew > $skew_limit} {
    fail skew "skew at $corner is [ps $skew] ps, from $first to $last, over $skew_limit ps"
  }
} message]} {
  puts $::errorInfo
  stop error $message
}

finish
