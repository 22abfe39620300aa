# phmm_tile power grid: M1 and M2 rails, M5 and M6 straps, pins on M6

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# straps
# M5 straps every 10 rows (2.7 um) keep each rail's run to a via stack under
# 1.4 um. M6 straps every 20 rows are the block's supply pins, which the top's
# M7 straps cross. Widths are those of the kit's own grid, whose spacing rules
# they are known to meet. At twice these pitches the first routed tile dropped
# 1.47% on VSS (10.3 mV at its north-east corner), against its share of 0.8%.
# The last M6 pair ends 0.15 um short of the pins on the north edge, because
# the top lands its vias to the M5 pins on M6 there: with the pair reaching
# the edge, the top's route shorted with it at every tile.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
lassign $m5_straps m5_width m5_spacing m5_pitch m5_offset
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(BUILD_DIR)/reports/grid_$net.rpt
}
