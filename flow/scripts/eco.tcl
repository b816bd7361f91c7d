# ==============================================================================
# eco.tcl   Timing ECO on the routed database (edits; eco_route.sh routes)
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
# droute-6, legalized without it and with the clock-gate clones, ended its
# first pass with 41,093 violations against make-2's 26,524, with eight
# times the M2 and four times the M3 spacing errors, so the gap stays.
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

# The decap cells placed ahead of detailed routing stay where they are
# (placement status FIRM), so remove_fillers, which would take them out with
# the fill, is not run, and the legalizer works around them.
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ------------------------------------------------------------------------------
# No clock edits
# ------------------------------------------------------------------------------

# The clock is set at the tree stage (cts_repair.tcl sources clock_fixes.tcl)
# and not edited here. In make-3 the ECO moved eleven rename port registers,
# 48.7 to 51.7 ps late at SS, from their leaf onto the level-4 net above it.
# Their new wire had no parasitics in this session (EST-0027), so repair saw
# them on time; extracted, the level-4 net's pins were at 151 ps of slew and
# the registers left on the leaf 75 to 80 ps late (the sign-off limit is
# 58.8 ps), and the eight hold buffers placed for the moved ones left hold at
# -15.0 ps at FF. The routed database without the edits has them at 52.1 ps
# at SS and 47.9 ps at TT, and every clock pin at 51.0 ps of slew or less at
# TT (limit 60), so nothing in the clock needs an edit here.
set touched {}
# New repeaters are named eco_*.
set fix_prefix eco

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Macros with 2 um of halo: no repeater can be legalized there.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set b [$inst getBBox]
    set halo [expr {2 * $dbu}]
    lappend macro_boxes [list [expr {[$b xMin] - $halo}] [expr {[$b yMin] - $halo}] \
                            [expr {[$b xMax] + $halo}] [expr {[$b yMax] + $halo}]]
  }
}
proc in_macro {x y boxes} {
  foreach b $boxes {
    lassign $b x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# No repair_design here: it puts repeaters on the straight line of a net,
# over the data macros too, and the legalizer then moved them up to 57 um off
# that line into the channels (eco dry run on droute-5: 25 of 50 repeaters
# moved over 10 um; 32 stood on a macro). The slew step below sizes the
# drivers and puts repeaters where they can stand.
# The slew step runs first, because its stronger drivers load the stage
# ahead of them: in the dry run on make-2's route, setup repair reached
# +6.8 ps and the sized drivers then took it back to +0.9 ps. It aims 10%
# under sign-off's limit (the Liberty's 320 ps), as the new wires are
# estimated here and extracted only at sign-off.
set_max_transition 288 [current_design]
set slew_fix_refresh {}
set slew_fix_repeaters 1
source [file join [file dirname [info script]] slew_fix.tcl]
report_corners "slew"

# Setup is repaired to 5 ps over the target, since eco-2 lost 0.8 ps from
# here to sign-off on its estimated new wires.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_buffer_percent 1
report_corners "setup"
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
report_corners "repaired"
puts "eco: [llength [slew_violators]] pins over 288 ps after repair"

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
set wanted {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED"} { dict set wanted $inst [$inst getLocation] }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
# A cell that the legalizer moves far from where repair put it no longer
# splits its wire as repair meant: each one over 10 um is listed.
dict for {inst xy} $wanted {
  lassign $xy x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$moved > 10.0} {
    puts [format "eco: %s (%s) legalized %.1f um from (%.1f, %.1f)" [$inst getName] \
      [[$inst getMaster] getName] $moved [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
  }
}
check_placement -verbose

# A dry run stops here, before any wire is removed.
if {[info exists ::env(ECO_DRY_RUN)]} {
  report_check_types -max_slew -violators
  exit
}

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

# The database is written with the changed nets unrouted and their new
# guides, and eco_route.sh routes them in sessions of their own, so that a
# route that stops on a pin without access can be run again (see there).
# The list of nets to route is written beside it; an empty list keeps the
# route as it is.
set list [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $rerouted]] { puts $list $name }
close $list
if {![dict size $rerouted]} {
  puts "eco: no cell changed, the route is kept"
}
write_db $::env(OUT_ODB)
