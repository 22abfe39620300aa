# One mode's constraints of a level, resolved on its routed layout

source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(BLOCK) setup.tcl]

# The wires are extracted before the SDC is read, because the port budgets
# take their reference pin from the clock arrivals at that moment.
read_views
load_stage final
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints_built $::env(SDC_FILE)
set sdc $::env(VIEW_FILE)
write_sdc -digits 4 $sdc

# The writer names the slow library of the inputs' driving cell. The name is
# dropped, so that the cell is taken from whichever corner is read.
set channel [open $sdc]
set text [read $channel]
close $channel
set drivers [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel
puts "constraints: $sdc, $drivers driving cells without a library"
