# ==============================================================================
# final.tcl   Fill, supply hookup, final views and timing
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# ------------------------------------------------------------------------------
# Slow and fast views
# ------------------------------------------------------------------------------

# The SRAMs have a typical view only, which both corners read.
define_corners WC BC
foreach {corner pvt} {WC SS BC FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner \
        [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_*.lib*] 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x28.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

read_db $::env(IN_ODB)

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

# Every row is filled, with fillers of each threshold flavour, because the
# kit's deck checks wells and implants across the rows. The decap cells were
# placed ahead of detailed routing (decap.py), since added after routing they
# can break spacing to the wires.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^FILLER(xp5)?_ASAP7_75t_[A-Z]+$} [$master getName]]} { lappend fillers [$master getName] }
  }
}
filler_placement $fillers
check_placement -verbose

global_connect

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
set out $::env(OUT_ODB)
set stem [file rootname $out]
write_db  $out
write_def $stem.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $stem.v

source [file join [file dirname [info script]] via_res.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef

# ------------------------------------------------------------------------------
# Timing on extracted wire
# ------------------------------------------------------------------------------

read_spef -corner WC $stem.spef
read_spef -corner BC $stem.spef

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set reports $::env(REPORT_DIR)
file mkdir $reports

set summary [open $reports/final_summary.rpt w]
puts $summary [format "%-22s %10.1f" setup_wns_WC_ps [worst_slack -max -corner WC]]
puts $summary [format "%-22s %10.1f" setup_tns_WC_ps [total_negative_slack -max -corner WC]]
puts $summary [format "%-22s %10.1f" hold_wns_BC_ps  [worst_slack -min -corner BC]]
puts $summary [format "%-22s %10.1f" hold_tns_BC_ps  [total_negative_slack -min -corner BC]]
puts $summary [format "%-22s %10.1f" hold_wns_WC_ps  [worst_slack -min -corner WC]]
puts $summary [format "%-22s %10s"   design_area_um2 [sta::format_area [rsz::design_area] 0]]
close $summary

report_checks -path_delay max -corner WC -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/final_electrical.rpt

puts [exec cat $reports/final_summary.rpt]

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The supply mesh and the fill cover the whole block, so both are hidden.
set ::env(QT_QPA_PLATFORM) offscreen
gui::show [join [list \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  "save_image -width 900 [file normalize $stem.png]"] "; "] false
