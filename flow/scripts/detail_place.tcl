# ==============================================================================
# detail_place.tcl   Port buffers, repair and legal placement
# ==============================================================================

source [file join [file dirname [info script]] read_views.tcl]
read_sdc $::env(FLOW_SDC)

# Clock gates beside their registers, tag compare in its channel
source [file join [file dirname [info script]] gate_clones.tcl]
source [file join [file dirname [info script]] compare_fence.tcl]

estimate_parasitics -placement

buffer_ports -inputs -outputs
source [file join [file dirname [info script]] scan_enable_tree.tcl]
repair_design

# ------------------------------------------------------------------------------
# Legalization and setup repair
# ------------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
write_db $::env(OUT_ODB)
write_verilog [file rootname $::env(OUT_ODB)].v
