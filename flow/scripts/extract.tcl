# ==============================================================================
# extract.tcl   Parasitics of the routed database for the ECO
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(IN_ODB)

source [file join [file dirname [info script]] via_res.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
