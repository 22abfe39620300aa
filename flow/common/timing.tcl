# Timing summary of a stage

proc report_stage_timing {stage {path_count 10}} {
  set reports $::env(BUILD_DIR)/reports
  file mkdir $reports
  set summary $reports/$stage.timing.rpt

  report_worst_slack -max -digits 1 > $reports/$stage.wns.rpt
  report_tns -max -digits 1 > $reports/$stage.tns.rpt
  report_worst_slack -min -digits 1 > $reports/$stage.whs.rpt
  report_checks -path_delay max -group_path_count $path_count -fields {slew cap fanout} -digits 1 \
    > $reports/$stage.paths.rpt

  set rows {}
  foreach end [find_timing_paths -path_delay max -group_path_count $path_count -sort_by_slack] {
    lappend rows [list [get_property $end slack] \
                    [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]]]
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$path_count - 1}]]

  set channel [open $summary w]
  puts $channel "timing: $stage"
  foreach file [list $reports/$stage.wns.rpt $reports/$stage.tns.rpt $reports/$stage.whs.rpt] {
    set in [open $file]
    puts -nonewline $channel [read $in]
    close $in
  }
  puts $channel ""
  puts $channel [format "%10s  %-60s  %s" "slack (ps)" startpoint endpoint]
  foreach row $rows {
    puts $channel [format "%10.1f  %-60s  %s" {*}$row]
  }
  close $channel

  set in [open $summary]
  puts [read $in]
  close $in
}

# Hold repair to a margin
# Where a level sets hold_to_margin, no end that already meets the margin is
# padded. The router's options for that come with its command line, and a
# missing one stops the run rather than padding again.
proc repair_hold {margin} {
  set options {}
  if {[info exists ::hold_to_margin] && $::hold_to_margin} {
    set options $::env(HOLD_TO_MARGIN_OPTIONS)
  }
  repair_timing -hold -hold_margin $margin {*}$options
}

# Insertion delay and skew of the built tree at each corner
proc report_clock_tree_summary {stage} {
  set report $::env(BUILD_DIR)/reports/$stage.clock.rpt
  set channel [open $report w]
  foreach corner [sta::corners] {
    set name [$corner name]
    puts $channel "corner $name"
    foreach command [list "report_clock_latency -corner $name -digits 1" \
                       "report_clock_skew -setup -corner $name -digits 1" \
                       "report_clock_skew -hold -corner $name -digits 1"] {
      with_output_to_variable text {eval $command}
      puts $channel $text
    }
  }
  close $channel
  set in [open $report]
  puts [read $in]
  close $in
}

# The same in functional mode: the ports that the functional constraints hold
# at 0 are held here too, and released after.
proc report_functional_timing {stage} {
  foreach port $::functional_holds {
    set_case_analysis 0 [get_ports $port]
  }
  report_stage_timing ${stage}_func
  foreach port $::functional_holds {
    unset_case_analysis [get_ports $port]
  }
}

# Timing of a finished stage in the two modes that the sign-off times. The
# layout's own constraints leave the scan pins free, which joins paths that
# neither mode has (scan_mode through the reset bypass into the limits
# between the clocks), so their slack is not printed. Shift mode replaces the
# session's constraints, so it comes last.
proc report_mode_timing {stage parasitics} {
  report_functional_timing $stage
  set_mode shift
  set shift_sdc [string map {.func.sdc .shift.sdc} $::env(SDC_FILE)]
  if {[info exists ::clock_tree_built]} {
    read_constraints_built $shift_sdc
  } else {
    read_constraints $shift_sdc
  }
  eval $parasitics
  report_stage_timing ${stage}_shift
}
