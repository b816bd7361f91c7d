# ==============================================================================
# eco.tcl   Clock and timing ECO on the routed database
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# ------------------------------------------------------------------------------
# Slow, fast and typical views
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

# One free site each side of every cell at legalization. The first full
# route (droute-3) left most of its violations as M2 end-of-line keep-outs
# between abutting cells' pin-access stubs; the gap gives each stub room.
set_placement_padding -global -left 1 -right 1

# Parasitics from the routed database's own extraction
set spef [file rootname $::env(IN_ODB)].spef
if {![file exists $spef]} {
  error "eco: no extracted parasitics in $spef"
}
foreach corner {WC BC} {
  read_spef -corner $corner $spef
}

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc report_corners {label} {
  puts [format "%-16s setup WC %7.1f TNS %9.1f   hold BC %7.1f TNS %8.1f   hold WC %7.1f ps" $label \
    [worst_slack -max -corner WC] [total_negative_slack -max -corner WC] \
    [worst_slack -min -corner BC] [total_negative_slack -min -corner BC] \
    [worst_slack -min -corner WC]]
}

report_corners "routed"

# ------------------------------------------------------------------------------
# Open the route
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ------------------------------------------------------------------------------
# Clock edits
# ------------------------------------------------------------------------------

set fix_prefix eco
source [file join [file dirname [info script]] clock_fixes.tcl]

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

report_corners "clock edits"
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_buffer_percent 1
# Nets over the slew limit that cross the data-macro field get no repeater
# from repair_design; their drivers are sized up, as at global route, ahead
# of hold repair, which a faster driver can need.
set slew_fix_refresh {}
source [file join [file dirname [info script]] slew_fix.tcl]
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
report_corners "repaired"

# ------------------------------------------------------------------------------
# Legalize and route the changes
# ------------------------------------------------------------------------------

# Only new and resized cells may move, so every other cell is locked around
# legalization.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Every net on a new, resized or moved cell loses its wire and is routed again.
set changed 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set rerouted $name $net }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed cells new, resized or moved, [dict size $rerouted] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_eco.rpt

# With nothing changed the route stands as it is, and the router is not run.
if {[dict size $rerouted]} {
  set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 14}]
  detailed_route \
    -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt \
    -verbose 1
} else {
  puts "eco: no cell changed, the route is kept"
}

if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

write_db $::env(OUT_ODB)
