# Carnotite-PHMM top, scan shift (ps, fF)

set period 10000

# clocks
# The tester drives both clocks in shift, at one period and with their rising
# edges together at the pins. Every path between them is timed on that
# relation, with the latencies of both trees.
set waveform [list 0 [expr {$period / 2}]]
create_clock -name clk -period $period -waveform $waveform [get_ports clk]
create_clock -name apb_clk -period $period -waveform $waveform [get_ports apb_clk]

# scan
# shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# test mode: the resets come straight from their pins
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] phmm_common.sdc]

# memories
# The fakeram macros have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# every port
# In test mode the tester drives both resets in step with their clocks.
set budget [expr {0.4 * $period}]
set core_inputs [get_ports {rst_n pulse_valid pulse_data[*] cand_valid cand_data[*] score_ready scan_en scan_mode scan_in[*]}]
set core_outputs [get_ports {pulse_ready cand_ready score_valid score_data[*] scan_out[*]}]
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max $budget $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $budget $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# APB and core crossings
# The lockup hops of the four chains through the apb_clk flops are timed both
# ways. The D pins below end the functional crossings, and with scan_en at 1
# every scan flop takes SI, so they capture nothing in shift. Their setup is
# still timed, their hold from the other clock is not.
set core_crossing_data [get_pins {
  u_apb.u_request_sync.meta_q*/D
  u_apb.u_apb_reset_sync.meta_q*/D
  u_apb.g_error_return*.u_error_return_sync.meta_q*/D
  u_pulse_cost.costs_table_q*/D
  u_pulse_cost.stick_table_q*/D
  u_pulse_cost.thresholds_q*/D
  u_scheduler.u_record_build.table_costs_q*/D
}]
set apb_crossing_data [get_pins {
  u_apb.u_acknowledge_sync.meta_q*/D
  u_apb.u_core_ready_sync.meta_q*/D
  u_apb.g_error*.u_error_sync.meta_q*/D
}]
# scan flop D pins in clk that no shift cycle captures
set_false_path -hold -from [get_clocks apb_clk] -to $core_crossing_data
# scan flop D pins in apb_clk that no shift cycle captures
set_false_path -hold -from [get_clocks clk] -to $apb_crossing_data
