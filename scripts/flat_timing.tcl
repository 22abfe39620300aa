# Flat timing of the top with its tiles at one corner, functional mode (sta)

source [file join [file dirname [file normalize [info script]]] hierarchy.tcl]

set corner [setting HIER_CORNER]
set worst_count 200
set listed_count 10
set failing_cap 10000
open_report "Flat timing at $corner, functional mode"

proc path_class {from to} {
  set from [level_of $from]
  set to [level_of $to]
  if {$from eq "top" && $to eq "top"} {
    return "inside the top"
  } elseif {$from eq "top"} {
    return "top to tile"
  } elseif {$to eq "top"} {
    return "tile to top"
  } elseif {$from eq $to} {
    return "inside a tile"
  }
  return "tile to tile"
}

proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    stop error "$what is '$value', no number"
  }
  return $value
}

# The worst paths as {slack startpoint endpoint class}. The path objects are
# read at once, because the next search frees them.
proc worst_paths {side count args} {
  if {[catch {find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
                -sort_by_slack {*}$args} paths]} {
    stop error "find_timing_paths: $paths"
  }
  set rows {}
  foreach path $paths {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set slack [number [get_property $path slack] "slack of the path to $to"]
    lappend rows [list $slack $from $to [path_class $from $to]]
  }
  return $rows
}

proc total_negative_slack {side} {
  set text [read_quietly error [list report_tns -$side -digits 3] {.}]
  if {[llength $text] != 1 || ![regexp "^tns $side (-?\[0-9.\]+)\$" [lindex $text 0] -> total]} {
    stop error "unparsed report_tns output: '[join $text { / }]'"
  }
  return $total
}

# The worst crossing pins, each with the slack of the worst path through it.
# A pin that no constrained path passes (a scan pin in this mode) is counted
# apart.
proc worst_pins {pins side count} {
  set ranked {}
  set unconstrained 0
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      incr unconstrained
      continue
    }
    lappend ranked [list $slack $pin]
  }
  list [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] $unconstrained
}

proc path_rows {paths} {
  lmap path $paths {
    lassign $path slack from to class
    list [ps $slack] $class $from $to
  }
}

proc pin_rows {ranked} {
  lmap entry $ranked {
    lassign $entry slack pin
    list [ps $slack] [get_full_name $pin]
  }
}

proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    return $pin
  }
  return [get_ports $name]
}

proc path_detail {title side args} {
  set text [capture error [concat [list report_checks -path_delay $side -format full_clock_expanded \
                                     -fields {slew cap fanout} -digits 1] $args]]
  # clk and apb_clk have no common period, which every report repeats
  set lines [lsearch -all -inline -not -regexp [split [string trimright $text] \n] {^Warning 1010: }]
  note "\n$title\n"
  note [join $lines \n]
}

if {[catch {
  load_flat_view

  # boundary pins
  # A path crosses into a tile through a load of a tile input's inner net, and
  # out of one through a top-level load of a tile output's net. Their slack is
  # the worst of exactly the crossing paths, which spares a -through search over
  # thousands of pins.
  set crossing_in {}
  set crossing_out {}
  foreach tile $tile_names {
    foreach pin [get_pins $tile/*] {
      set name [get_full_name $pin]
      if {$name eq "$tile/clk"} {
        continue
      }
      switch [get_property $pin direction] {
        input {
          foreach load [get_pins -quiet -of_objects [get_nets -quiet $name]] {
            if {[get_property $load direction] eq "input"} {
              lappend crossing_in $load
            }
          }
        }
        output {
          foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]} {
              lappend crossing_out $load
            }
          }
        }
      }
    }
  }
  if {![llength $crossing_in] || ![llength $crossing_out]} {
    stop boundary "found [llength $crossing_in] loads behind tile inputs and [llength $crossing_out] behind tile outputs"
  }
  step "boundary: [llength $crossing_in] loads behind tile inputs, [llength $crossing_out] behind tile outputs"

  set summary {}
  set misses {}
  foreach side {max min} check {setup hold} {
    set paths [worst_paths $side $worst_count]
    if {![llength $paths]} {
      stop $check "no constrained $check paths"
    }
    set worst [lindex $paths 0 0]
    step "$check: worst slack [ps $worst] ps"

    # failing endpoints, counted up to a cap
    set count 0
    foreach path [worst_paths $side $failing_cap -slack_max 0] {
      if {[lindex $path 0] < 0} {
        incr count
      }
    }
    set counted $count
    if {$count >= $failing_cap} {
      set counted "at least $count"
    }
    set total [total_negative_slack $side]

    lassign [worst_pins $crossing_in $side $listed_count] into into_free
    lassign [worst_pins $crossing_out $side $listed_count] out out_free
    note "$check: $into_free of [llength $crossing_in] loads behind tile inputs and $out_free of\
      [llength $crossing_out] top-level loads of tile outputs are on no constrained path"
    if {![llength $into] || ![llength $out]} {
      stop boundary "no constrained $check path crosses the tile pins in both directions"
    }
    set boundary [expr {min([lindex $into 0 0], [lindex $out 0 0])}]
    step "$check: worst slack across the tile boundary [ps $boundary] ps"

    # worst of each class among the worst endpoints
    set classes {}
    foreach path $paths {
      lassign $path slack from to class
      if {![dict exists $classes $class]} {
        dict set classes $class $slack
      }
    }

    lappend summary [list $check [ps $worst] [ps $total] $counted [ps $boundary]]
    figure flat_${check}_wns_${corner}_ps [ps $worst]
    figure flat_${check}_tns_${corner}_ps [ps $total]
    figure flat_${check}_failing_${corner} $count
    figure flat_${check}_boundary_wns_${corner}_ps [ps $boundary]
    set results($check) [list $paths $into $out $classes]

    if {$worst < 0} {
      lassign [lindex $paths 0] -> from to
      lappend misses $check "worst $check slack at $corner is [ps $worst] ps at $to (from $from),\
        $counted endpoint(s) fail, [ps $total] ps in total"
    }
  }

  note "\nSlack (ps)\n"
  table {check worst total failing "worst across the tile boundary"} $summary

  foreach check {setup hold} side {max min} {
    lassign $results($check) paths into out classes
    note "\nWorst $check slack by path class, among the $worst_count worst endpoints (ps)\n"
    set rows {}
    foreach class {"inside the top" "inside a tile" "top to tile" "tile to top" "tile to tile"} {
      if {[dict exists $classes $class]} {
        lappend rows [list $class [ps [dict get $classes $class]]]
      } else {
        lappend rows [list $class "not among them"]
      }
    }
    table {class slack} $rows

    note "\nWorst $check paths (ps)\n"
    table {slack class startpoint endpoint} [path_rows [lrange $paths 0 [expr {$listed_count - 1}]]]
    note "\nWorst $check slack through a load behind a tile input (ps)\n"
    table {slack load} [pin_rows $into]
    note "\nWorst $check slack through a top-level load of a tile output (ps)\n"
    table {slack load} [pin_rows $out]

    lassign [lindex $paths 0] slack from to
    path_detail "Worst $check path" $side -from [pin_or_port $from] -to [pin_or_port $to]
    path_detail "Worst $check path into a tile" $side -through [lindex $into 0 1]
    path_detail "Worst $check path out of a tile" $side -through [lindex $out 0 1]
  }

  foreach {check message} $misses {
    fail $check $message
  }
} message]} {
  puts $::errorInfo
  stop error $message
}

finish
