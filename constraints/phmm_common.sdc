# Margins, variation and the outside world for every level and mode (ps, fF)

# uncertainty
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# The timing views of a hardened level are written without a driver on the
# inputs, because the abstract would otherwise count the driver's delay into
# every arc (set PHMM_TIMING_VIEWS=1 for that session only).
if {![info exists ::env(PHMM_TIMING_VIEWS)] || !$::env(PHMM_TIMING_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
