# Carnotite-PHMM top, functional mode (ps, fF)

set period 1066.7
set apb_period 5000

# clocks
create_clock -name clk -period $period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

# scan
# Scan is off in functional mode. The layout flow sets PHMM_SCAN_FREE=1 to
# leave both pins free, so that repair also sees the shift paths.
if {![info exists ::env(PHMM_SCAN_FREE)] || !$::env(PHMM_SCAN_FREE)} {
  # functional mode: no shift, clock gates under their functional enables
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: the resets pass their synchronizers
  set_case_analysis 0 [get_ports scan_mode]
}

source [file join [file dirname [info script]] phmm_common.sdc]

# memories
# The fakeram macros have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# pulse link
set_input_delay {*}$core -max 580 [get_ports {pulse_valid pulse_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {pulse_valid pulse_data[*]}]
set_output_delay {*}$core -max 580 [get_ports pulse_ready]
set_output_delay {*}$core -min 0 [get_ports pulse_ready]

# candidate link
set_input_delay {*}$core -max 430 [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core -max 430 [get_ports cand_ready]
set_output_delay {*}$core -min 0 [get_ports cand_ready]

# score link
set_input_delay {*}$core -max 480 [get_ports score_ready]
set_input_delay {*}$core -min 0 [get_ports score_ready]
set_output_delay {*}$core -max 480 [get_ports {score_valid score_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {score_valid score_data[*]}]

# scan
set scan [expr {0.4 * $period}]
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -max $scan $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# APB slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# resets
# rst_n is an asynchronous pin that only the first synchronizer stage reads in
# this mode: its delay there is bounded by one clk period
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# apb_rst_n likewise, bounded by one apb_clk period
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
if {[info exists ::env(PHMM_SCAN_FREE)] && $::env(PHMM_SCAN_FREE)} {
  # In test mode the tester drives both resets in step with their clocks, so
  # the layout repairs their hold as the shift mode times it.
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  set_input_delay {*}$apb -min 0 [get_ports apb_rst_n]
} else {
  # rst_n has no clock of its own, so no hold check applies
  set_false_path -hold -from [get_ports rst_n]
  # apb_rst_n has no clock of its own, so no hold check applies
  set_false_path -hold -from [get_ports apb_rst_n]
}

# APB and core crossings
# The committed set leaves apb_clk flip-flops at the same edge as its request
# toggle, which needs at least two clk edges through phmm_sync2. One clk period
# keeps the set settled before the core takes it.
set_max_delay $period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# apb_clk and clk are unrelated, so hold has no meaning from one to the other
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# The acknowledge, core_ready and error toggles enter phmm_sync2 in apb_clk.
# One clk period keeps each toggle far inside the synchronizer's sample window.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# clk and apb_clk are unrelated, so hold has no meaning from one to the other
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
