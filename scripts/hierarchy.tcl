# Flat view of the top and its sixteen tiles, for the flat timing and clock checks (sta)

set root [file dirname [file dirname [file normalize [info script]]]]
fconfigure stdout -buffering line
set failures {}

set tile_master phmm_tile
set tile_count 16
set memory_masters {fakeram_256x64 fakeram7_64x256}
set memory_count 6

# Cells with no signal pins, which the netlists list but no Liberty file has
set physical_masters {TAPCELL_* FILLER* DECAP*}

proc fail {check message} {
  lappend ::failures "$check: $message"
  puts "FAIL $check: $message"
  note "FAIL $check: $message"
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

# progress in the log, with time and peak memory
set started [clock seconds]
proc step {message} {
  set peak ?
  if {![catch {open /proc/[pid]/status} channel]} {
    regexp -line {^VmHWM:\s+(\d+) kB} [read $channel] -> peak
    close $channel
    set peak [format %.1f [expr {$peak / 1048576.0}]]
  }
  puts "step $message ([expr {[clock seconds] - $::started}] s, peak $peak GB)"
}

proc note {text} {
  if {[info exists ::report]} {
    puts $::report $text
  }
}

proc finish {} {
  if {[llength $::failures]} {
    note "\nResult: FAIL, [llength $::failures] failure(s)"
    puts "result: FAIL, [llength $::failures] failure(s)"
    set status 1
  } else {
    note "\nResult: pass"
    puts "result: pass"
    set status 0
  }
  if {[info exists ::report]} {
    close $::report
  }
  exit $status
}

# A failure that leaves nothing to measure ends the session.
proc stop {check message} {
  fail $check $message
  finish
}

proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {string cat %- $width s}] "  "]
  note $rule
  note [string trimright [format $format {*}$header]]
  note $rule
  foreach row $rows {
    note [string trimright [format $format {*}$row]]
  }
  note $rule
}

proc ps {value} {
  format %.1f $value
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop setup "$name is not set"
  }
  return $::env($name)
}

proc level_of {name} {
  if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
    return $tile
  }
  return top
}

# The output of a command, which stops the session if the command fails.
# with_output_to_variable would swallow the error.
proc capture {check command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts $text
    stop $check $message
  }
  return $text
}

# Messages of a reading step: every line must match one of the patterns that
# the caller accepts.
proc read_quietly {check command accepted} {
  set text [capture $check $command]
  set known {}
  set unknown {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    set matched 0
    foreach pattern $accepted {
      if {[regexp $pattern $line]} {
        set matched 1
        break
      }
    }
    if {$matched} {
      lappend known $line
    } else {
      lappend unknown $line
    }
  }
  if {[llength $unknown]} {
    foreach line [lrange $unknown 0 9] {
      puts "  $line"
      note "  $line"
    }
    stop $check "[llength $unknown] unexpected message(s) from: [lindex $command 0]"
  }
  return $known
}

proc read_corner_libraries {corner} {
  set lib_dir [setting PLATFORM_DIR]/lib/NLDM
  set files {}
  foreach vt {L R SL} {
    foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                     OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}VT_${corner}_nldm_220123.lib] {
      lappend files $lib_dir/asap7sc7p5t_$group
    }
  }
  # The fakeram macros ship one typical view, which serves every corner.
  foreach name $::memory_masters {
    lappend files $lib_dir/$name.lib
  }
  foreach file $files {
    if {![file readable $file]} {
      stop missing "Liberty file $file"
    }
    if {[catch {read_liberty $file} message]} {
      stop liberty "$file: $message"
    }
  }
}

# Reads netlists and parasitics of one corner.
proc load_flat_netlist {} {
  global tile_master tile_count

  set corner [setting HIER_CORNER]
  set top_netlist [setting HIER_TOP_NETLIST]
  set tile_netlist [setting HIER_TILE_NETLIST]
  set top_spef [setting HIER_TOP_SPEF]
  set tile_spef [setting HIER_TILE_SPEF]
  set sdc [setting HIER_SDC]

  # A bad case may give one tile instance parasitics of its own.
  set substitutes {}
  if {[info exists ::env(HIER_SPEF_SUBSTITUTE)]} {
    foreach entry $::env(HIER_SPEF_SUBSTITUTE) {
      if {![regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
        stop setup "HIER_SPEF_SUBSTITUTE entry '$entry' is not INSTANCE=FILE"
      }
      dict set substitutes $instance $file
    }
  }

  foreach file [concat [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc] [dict values $substitutes]] {
    if {![file readable $file]} {
      stop missing "$file"
    }
  }
  note "Inputs at $corner:"
  note "  top netlist   $top_netlist"
  note "  tile netlist  $tile_netlist"
  note "  top SPEF      $top_spef"
  note "  tile SPEF     $tile_spef"
  dict for {instance file} $substitutes {
    note "  $instance SPEF  $file (in place of the tile SPEF)"
  }
  note "  constraints   $sdc\n"

  read_corner_libraries $corner
  step "Liberty files of $corner read"

  # netlists
  foreach file [list $tile_netlist $top_netlist] {
    read_quietly netlist [list read_verilog $file] {}
  }
  set black_boxes {}
  foreach line [read_quietly link {link_design phmm_top} {{module \S+ not found\. Creating black box}}] {
    regexp {module (\S+) not found} $line -> master
    lappend black_boxes $master
  }

  # Only physical cells may stay black boxes, and only with nothing connected.
  foreach master $black_boxes {
    set physical 0
    foreach pattern $::physical_masters {
      if {[string match $pattern $master]} {
        set physical 1
      }
    }
    set cells [get_cells -hierarchical -quiet -filter "ref_name == $master"]
    if {!$physical} {
      stop unlinked "[llength $cells] instance(s) of $master have no netlist or Liberty cell, such as [get_full_name [lindex $cells 0]]"
    }
    foreach cell $cells {
      if {[llength [get_pins -quiet -of_objects $cell]]} {
        stop unlinked "[get_full_name $cell] ($master) is connected but has no Liberty cell"
      }
    }
    note "Physical cells without a Liberty cell, left out: [llength $cells] of $master"
  }

  set tiles [get_cells -quiet -filter "ref_name == $tile_master"]
  if {[llength $tiles] != $tile_count} {
    stop unlinked "the top holds [llength $tiles] instances of $tile_master, not $tile_count"
  }
  set ::tile_names {}
  foreach tile $tiles {
    if {![get_property $tile is_hierarchical]} {
      stop unlinked "[get_full_name $tile] is not linked to the tile's netlist"
    }
    lappend ::tile_names [get_full_name $tile]
  }
  set ::tile_names [lsort -dictionary $::tile_names]

  set memories [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
  if {[llength $memories] != $::memory_count} {
    stop unlinked "the top holds [llength $memories] SRAMs, not $::memory_count"
  }
  set ::memories $memories
  step "netlists linked: [llength $tiles] tiles, [llength $memories] SRAMs"

  # parasitics
  # The top is read first, then each tile: a tile's half of a boundary net
  # joins the top's network of that net, whereas a top half read after a
  # tile's replaces the net's whole network.
  set work [setting HIER_WORK]
  file mkdir $work
  set top_parts [split_spef $top_spef $work/top $::tile_names]
  read_parts $top_parts {}
  set tile_parts [split_spef $tile_spef $work/tile]
  set ::tile_parts {}
  foreach instance $::tile_names {
    set parts $tile_parts
    if {[dict exists $substitutes $instance]} {
      set parts [split_spef [dict get $substitutes $instance] $work/$instance]
      dict unset substitutes $instance
    }
    read_parts $parts [list -path $instance]
    dict set ::tile_parts $instance $parts
  }
  if {[dict size $substitutes]} {
    stop setup "no tile instance named [dict keys $substitutes]"
  }
  step "parasitics read"
  check_annotation
  step "parasitics complete"
  return $top_parts
}

proc load_flat_view {} {
  set top_parts [load_flat_netlist]
  set sdc [setting HIER_SDC]

  # Constraints once the tree is built, as the layout flow reads them: port
  # budgets count from the mean arrival at the registers.
  source $::root/flow/common/platform.tcl
  if {[catch {read_constraints_built $sdc} message]} {
    stop constraints $message
  }

  # The SDC's port loads come after the parasitics, which only a second
  # reading of the top's SPEF applies. That reading replaces the networks of
  # the boundary nets, so the tiles' halves of them are read again after it.
  # A bad case leaves that out (HIER_BAD_SKIP_REREAD).
  read_parts $top_parts {}
  if {![info exists ::env(HIER_BAD_SKIP_REREAD)]} {
    dict for {instance parts} $::tile_parts {
      read_quietly spef [list read_spef -path $instance [lindex $parts 1]] {}
    }
  }
  step "constraints read"
  check_boundary_caps $top_parts
}

# boundary wire capacitance
# Every net across a tile's edge must carry the wire capacitance of both its
# halves, as the two SPEF files give it: the top's net and, for each tile pin
# on it, the tile's net on that port. A half lost or read twice fails.
proc check_boundary_caps {top_parts} {
  set top_nets [lindex $top_parts 2]
  set checked 0
  set wrong {}
  set tolerance 0.005
  dict for {key entry} $top_nets {
    lassign $entry top_cap tile_pins
    set expected $top_cap
    set counted {}
    foreach {instance port} $tile_pins {
      set tile_ports [lindex [dict get $::tile_parts $instance] 2]
      if {[dict exists $tile_ports $port]} {
        lassign [dict get $tile_ports $port] tile_net tile_cap
        if {"$instance $tile_net" ni $counted} {
          lappend counted "$instance $tile_net"
          set expected [expr {$expected + $tile_cap}]
        }
      }
    }
    lassign $tile_pins instance port
    set pin_name $instance/$port
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      stop boundary "the top's SPEF names tile pin $pin_name, which the netlist lacks"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      stop boundary "tile pin $pin_name is on no net"
    }
    set wire ""
    foreach line [split [capture boundary [list report_net -digits 4 [get_full_name $net]]] \n] {
      if {[regexp {^\s*Wire capacitance:\s+(-?[0-9.]+)(-(-?[0-9.]+))?\s*$} $line -> low - high]} {
        set wire [expr {$high eq "" ? $low : max($low, $high)}]
      }
    }
    if {$wire eq ""} {
      stop boundary "report_net on the net of $pin_name gave no wire capacitance"
    }
    incr checked
    if {abs($wire - $expected) > $tolerance + 0.01 * $expected} {
      lappend wrong [list $pin_name $wire $expected]
    }
  }
  if {$checked == 0} {
    stop boundary "no net across a tile's edge was checked"
  }
  note "Boundary nets: $checked checked for the wire capacitance of both halves, [llength $wrong] wrong"
  if {[llength $wrong]} {
    fail boundary "[llength $wrong] of $checked nets across a tile's edge carry other than the wire capacitance of both halves"
    foreach row [lrange $wrong 0 9] {
      lassign $row pin_name wire expected
      note "  $pin_name: [format %.3f $wire] fF read, [format %.3f $expected] fF in the SPEF files"
    }
    finish
  }
  step "boundary: $checked nets carry both halves' wire capacitance"
}

# Parasitics are read in two parts. Nets that cross a tile's boundary (a
# tile's ports, the top's nets on the pins of the tiles named) are read whole,
# so that the top's and the tile's halves join into one network. Every other
# net is reduced as it is read, which saves about 1 GB in a flat session.
# The third element returned gives, for the top, each boundary net's wire
# capacitance (fF) and tile pins; for a tile, each port's net and that net's
# wire capacitance (fF).
proc split_spef {source stem {tiles {}}} {
  set inner $stem.inner.spef
  set boundary $stem.boundary.spef
  if {[catch {
    set in [open $source]
    set inner_out [open $inner w]
    set boundary_out [open $boundary w]
  } message]} {
    stop spef "splitting $source: $message"
  }
  set names {}
  set boundary_instances {}
  foreach tile $tiles {
    dict set boundary_instances $tile 1
  }
  set header 1
  set block {}
  set crossing 0
  set nets 0
  set crossing_nets 0
  set unit ""
  set caps {}
  while {[gets $in line] >= 0} {
    if {$header} {
      if {[string match {\*D_NET *} $line]} {
        set header 0
        if {$unit eq ""} {
          stop spef "$source gives no capacitance unit of 1 PF or 1 FF"
        }
      } else {
        if {[regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
          dict set names $index $name
        } elseif {[regexp {^\*C_UNIT\s+1\s+(PF|FF)\s*$} $line -> prefix]} {
          set unit [expr {$prefix eq "PF" ? 1000.0 : 1.0}]
        }
        puts $inner_out $line
        puts $boundary_out $line
        continue
      }
    }
    lappend block $line
    if {![llength $tiles] && [string match {\*P *} $line]} {
      set crossing 1
    } elseif {[llength $tiles] && [regexp {^\*I\s+(\S+):\S+\s} $line -> instance]} {
      if {[dict exists $names $instance]} {
        set instance [dict get $names $instance]
      }
      if {[dict exists $boundary_instances $instance]} {
        set crossing 1
      }
    }
    if {[string match {\*END*} $line]} {
      incr nets
      if {$crossing} {
        incr crossing_nets
        if {![llength $tiles]} {
          set block [ground_port_couplings $block]
        }
        puts $boundary_out [join $block \n]
        boundary_entry caps $block $names $boundary_instances $unit $source
      } else {
        puts $inner_out [join $block \n]
      }
      set block {}
      set crossing 0
    }
  }
  if {[llength $block]} {
    puts $inner_out [join $block \n]
  }
  close $in
  close $inner_out
  close $boundary_out
  if {$nets == 0 || $crossing_nets == 0} {
    stop spef "$source has $nets nets, $crossing_nets of them on the tile boundary"
  }
  step "$source: $nets nets, $crossing_nets on the tile boundary"
  return [list $inner $boundary $caps]
}

# A tile's port node becomes the tile pin when the tile's SPEF is read with
# -path, and sta then drops the coupling capacitors on that node (on L16 up
# to 0.19 fF a net, on 339 of 5001 boundary nets), where it grounds every
# other coupling capacitor. Each one on a port node of the net is therefore
# written as a ground capacitor on that node, as sta would read it.
proc ground_port_couplings {block} {
  set ports {}
  set section ""
  foreach line $block {
    if {[regexp {^\*P\s+(\S+)\s} $line -> port]} {
      lappend ports $port
    }
  }
  set result {}
  foreach line $block {
    if {[regexp {^\*(CONN|CAP|RES|END)\s*$} $line -> section]} {
    } elseif {$section eq "CAP" && [regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> id one two value]} {
      if {$one in $ports} {
        set line "$id $one $value"
      } elseif {$two in $ports} {
        set line "$id $two $value"
      }
    }
    lappend result $line
  }
  return $result
}

# One boundary net's entry in the dict named by caps_name: its wire
# capacitance in fF (ground and coupling capacitors, as sta grounds coupling
# when it reads), and for the top the tile pins on it, for a tile its ports.
proc boundary_entry {caps_name block names instances unit source} {
  upvar 1 $caps_name caps
  set start [lsearch -regexp $block {^\*D_NET\s}]
  if {$start < 0 || ![regexp {^\*D_NET\s+(\S+)\s} [lindex $block $start] -> net]} {
    stop spef "$source: a net without a header, ending '[lindex $block end]'"
  }
  set section ""
  set cap 0.0
  set pins {}
  set ports {}
  foreach line [lrange $block [expr {$start + 1}] end] {
    if {[regexp {^\*(CONN|CAP|RES|END)\s*$} $line -> section]} {
      continue
    }
    if {$section eq "CONN"} {
      if {[regexp {^\*I\s+(\S+):(\S+)\s} $line -> instance port]} {
        if {[dict exists $names $instance]} {
          set instance [dict get $names $instance]
        }
        if {[dict exists $instances $instance]} {
          lappend pins $instance [regsub -all {\\(.)} $port {\1}]
        }
      } elseif {[regexp {^\*P\s+(\S+)\s} $line -> port]} {
        if {[dict exists $names $port]} {
          set port [dict get $names $port]
        }
        lappend ports [regsub -all {\\(.)} $port {\1}]
      }
    } elseif {$section eq "CAP" && [string trim $line] ne ""} {
      if {![regexp {^\d+\s+\S+(\s+\S+)?\s+(\S+)\s*$} $line -> - value]
          || ![string is double -strict $value]} {
        stop spef "$source: unparsed capacitor line '$line' of net $net"
      }
      set cap [expr {$cap + $value * $unit}]
    }
  }
  if {[dict size $instances]} {
    if {[llength $pins]} {
      dict set caps $net [list $cap $pins]
    }
  } else {
    foreach port $ports {
      dict set caps $port [list $net $cap]
    }
  }
}

proc read_parts {parts options} {
  lassign $parts inner boundary
  read_quietly spef [concat [list read_spef -reduce] $options [list $inner]] {}
  read_quietly spef [concat [list read_spef] $options [list $boundary]] {}
}

# Every driver of a net with loads must have parasitics. Drivers of nets
# without a load (an unused adder output, an unread address bit) have no wire
# to extract and are counted apart.
proc check_annotation {} {
  set text [read_quietly annotation {report_parasitic_annotation -report_unannotated} {.}]
  set section ""
  set unannotated {}
  set partial {}
  set counts {}
  foreach line $text {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counts unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts partial $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> pin]} {
      lappend unannotated $pin
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> pin]} {
      lappend partial $pin
    } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line]} {
      continue
    } else {
      stop annotation "unparsed line of report_parasitic_annotation: '$line'"
    }
  }
  if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
    stop annotation "report_parasitic_annotation gave no counts"
  }
  if {[dict get $counts unannotated] != [llength $unannotated]} {
    stop annotation "report_parasitic_annotation counts [dict get $counts unannotated] unannotated drivers and lists [llength $unannotated]"
  }

  set loaded {}
  set unloaded 0
  foreach name $unannotated {
    if {[driver_loads $name] > 0} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  note "Parasitics: $unloaded driver(s) of nets without loads have none (no wire to extract)"
  if {[llength $loaded] || [llength $partial]} {
    fail annotation "[llength $loaded] loaded net(s) without parasitics, [llength $partial] partly annotated"
    foreach name [lrange [concat $loaded $partial] 0 19] {
      note "  [level_of $name]  $name"
    }
    finish
  }
}

proc driver_loads {name} {
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } elseif {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    stop annotation "report_parasitic_annotation names $name, which is no port or pin"
  }
  if {$net in {"" NULL}} {
    return 0
  }
  set text [read_quietly annotation [list report_net [get_full_name $net]] {.}]
  foreach line $text {
    if {[regexp {^\s*Number of loads:\s+(\d+)$} $line -> loads]} {
      return $loads
    }
  }
  stop annotation "report_net on [get_full_name $net] gave no load count"
}

proc open_report {title} {
  set path [setting HIER_REPORT]
  file mkdir [file dirname $path]
  set ::report [open $path w]
  note $title
  note [string repeat = [string length $title]]\n
}
