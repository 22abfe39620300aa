# Views, constraints and stage databases

proc read_platform {corner {macro_names {}} {extra_lefs {}} {extra_libs {}}} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach name $macro_names {
    read_lef $platform/lef/$name.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }

  set lib_dir $platform/lib/NLDM
  foreach vt {L R SL} {
    foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                     OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}VT_${corner}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$group
    }
  }
  # The fakeram macros ship one typical view, which serves every corner.
  foreach name $macro_names {
    read_liberty $lib_dir/$name.lib
  }
  foreach lib $extra_libs {
    read_liberty $lib
  }
}

# Reads an SDC and stops if any object query in it finds nothing. STA only
# warns there, and a constraint that silently applies to nothing would pass.
proc read_constraints {path} {
  set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::sdc_misses {}
  foreach finder $finders {
    rename ::$finder ::_sdc_$finder
    proc ::$finder {args} [string map [list FINDER $finder] {
      set found [uplevel 1 [list ::_sdc_FINDER {*}$args]]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::sdc_misses "FINDER $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $path} message]
  foreach finder $finders {
    rename ::$finder {}
    rename ::_sdc_$finder ::$finder
  }
  if {$failed} {
    error "reading $path: $message"
  }
  if {[llength $::sdc_misses]} {
    error "constraints in $path match nothing: [join $::sdc_misses {; }]"
  }
}

proc save_stage {stage {with_netlist 0}} {
  set build $::env(BUILD_DIR)
  file mkdir $build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  if {$with_netlist} {
    write_verilog $build/$stage.v
  }
  puts "saved stage $stage in $build"
}

proc load_stage {stage} {
  set build $::env(BUILD_DIR)
  if {![file exists $build/$stage.odb]} {
    error "stage $stage has no database in $build: run it first"
  }
  read_db $build/$stage.odb
}

# Several corners in one session, for the repairs after the clock tree: the
# slow corner for setup, the fast one for hold. extra_libs maps each corner to
# its own list of block views.
proc read_platform_corners {corners {macro_names {}} {extra_lefs {}} {extra_libs {}}} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach name $macro_names {
    read_lef $platform/lef/$name.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }

  define_corners {*}[dict keys $corners]
  set lib_dir $platform/lib/NLDM
  dict for {name corner} $corners {
    foreach vt {L R SL} {
      foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                       OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}VT_${corner}_nldm_220123.lib] {
        read_liberty -corner $name $lib_dir/asap7sc7p5t_$group
      }
    }
    foreach macro $macro_names {
      read_liberty -corner $name $lib_dir/$macro.lib
    }
    if {[dict exists $extra_libs $name]} {
      foreach lib [dict get $extra_libs $name] {
        read_liberty -corner $name $lib
      }
    }
  }
}

# The constraints once the tree is built: port budgets then count from the
# mean arrival at the registers, which the SDC's helper finds only with
# propagated clocks.
proc read_constraints_built {path} {
  set ::clock_tree_built 1
  read_constraints $path
  set_propagated_clock [all_clocks]
}
