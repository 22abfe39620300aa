# Carnotite-PHMM tile, functional mode (ps, fF)

set period 1066.7

# core clock
create_clock -name clk -period $period [get_ports clk]

# scan
# Scan shift is off in functional mode. The layout flow sets PHMM_SCAN_FREE=1
# to leave scan_en free, so that repair also sees the shift paths.
if {![info exists ::env(PHMM_SCAN_FREE)] || !$::env(PHMM_SCAN_FREE)} {
  # functional mode: no shift, clock gates under their functional enables
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] phmm_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Budgets at the spine side. The broadcast record and the tile reset leave an
# edge-1 register of the tile's spine group and the return bus ends in one, 100
# to 200 um away. Outside the tile such a path spends about 70 ps of
# clock-to-output, 150 ps of buffered wire over 200 um, 60 ps for the fan-out to
# four tiles or the group's AND-OR, and 50 ps of clock arrival between the two
# levels, about 330 ps (31% of the period). Every tile input is registered at
# its pin and every output leaves a flip-flop, so the tile needs only some 150
# ps inside. We give the outside half of the period (533 ps), which leaves the
# top 200 ps of spare on each side.
set spine [expr {0.5 * $period}]

# spine inputs
set spine_inputs [get_ports {rst_n tile_id[*] bc_stall bc_op[*] bc_data[*]}]
set_input_delay {*}$core -max $spine $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs

# spine outputs
set spine_outputs [get_ports {rt_score[*] rt_score_valid rt_column[*] rt_column_valid}]
set_output_delay {*}$core -max $spine $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# scan chains
set scan [expr {0.4 * $period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max $scan $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
