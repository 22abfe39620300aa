# Carnotite-PHMM tile, scan shift (ps, fF)

set period 10000

# shift clock
create_clock -name clk -period $period [get_ports clk]

# scan
# shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] phmm_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# every port
set budget [expr {0.4 * $period}]
set inputs [get_ports {rst_n tile_id[*] bc_stall bc_op[*] bc_data[*] scan_en scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs
