# Picture of a stage's DEF, drawn by OpenROAD's viewer

proc draw {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)

  # cells, macros and pins; the supply straps would cover the cells
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # clock gates and other marked cells in colour
  set marked 0
  foreach pattern $::env(PICTURE_HIGHLIGHT) {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        gui::highlight_inst [$inst getName] 3
        incr marked
      }
    }
  }
  puts "picture: $marked cells highlighted"
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set margin [expr {0.02 * [$die dx] / $dbu}]
  set area [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
              [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]
  save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}

if {[catch draw message]} {
  puts stderr "picture: $message"
  exit 1
}
exit 0
