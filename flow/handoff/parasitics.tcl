# SPEF of a level's routed layout at one corner

source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(BLOCK) setup.tcl]

load_stage final
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit's extraction rules hold a single model, which every corner takes.
define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_FILE)
