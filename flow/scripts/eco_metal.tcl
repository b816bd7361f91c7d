# ==============================================================================
# eco_metal.tcl   Metal-only ECO through spare cells on the final database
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

if {![file exists $::env(IN_SPEF)]} {
  error "eco_metal: no extracted parasitics in $::env(IN_SPEF)"
}
foreach corner {WC BC} {
  read_spef -corner $corner $::env(IN_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)
file mkdir $reports

proc timing_figures {} {
  list [worst_slack -max -corner WC] [total_negative_slack -max -corner WC] \
       [worst_slack -min -corner BC] [total_negative_slack -min -corner BC]
}

set before [timing_figures]

# ------------------------------------------------------------------------------
# Free spares
# ------------------------------------------------------------------------------

# A spare is free while every input is on its group's tie net and no output
# drives anything.
proc spare_is_free {inst tie} {
  if {$inst eq "NULL"} { return 0 }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
    } elseif {$type ne "CLOCK" && $net ne $tie} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set inverter_groups {}
set flops {}
foreach tielo [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_tielo$} [$tielo getName] -> group]} continue
  set tie [$block findNet spare_g${group}_lo]
  if {$tie eq "NULL"} continue

  set first  [$block findInst spare_g${group}_inv_0]
  set second [$block findInst spare_g${group}_inv_1]
  if {[spare_is_free $first $tie] && [spare_is_free $second $tie]} {
    lassign [centre $first] x0 y0
    lassign [centre $second] x1 y1
    dict set inverter_groups $group [list $first $second $tie \
      [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }

  foreach index {0 1} {
    set flop [$block findInst spare_g${group}_dff_$index]
    if {![spare_is_free $flop $tie]} continue
    set clock [[$flop findITerm CLK] getNet]
    if {$clock eq "NULL" || [$clock getSigType] ne "CLOCK"} continue
    lappend flops [list $flop $tie {*}[centre $flop]]
  }
}
puts "eco_metal: [dict size $inverter_groups] groups with a free inverter pair, [llength $flops] free flops"
if {![dict size $inverter_groups] || ![llength $flops]} {
  error "eco_metal: no free inverter pair or flop"
}

# ------------------------------------------------------------------------------
# Net to change
# ------------------------------------------------------------------------------

# Candidates are data nets of u_flush and u_miss with one driver and no port.
# Pin slacks are the worst over both corners, so neither is better than the
# setup figure at SS or the hold figure at FF.
set min_setup 100.0
set min_hold  20.0
set choice {}
set best_distance {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^u_(flush|miss)/} $name]} continue
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  if {[llength [$net getBTerms]]} continue

  set drivers {}
  set loads {}
  set data 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { set data 0 }
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {SE SI}} {
      set data 0
    } else {
      lappend loads $iterm
    }
  }
  if {!$data || [llength $drivers] != 1 || ![llength $loads]} continue

  set pin [get_pins -quiet [[lindex $drivers 0] getName]]
  if {$pin eq ""} continue
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
  if {$setup < $min_setup || $setup > 1e20 || $hold < $min_hold || $hold > 1e20} continue

  lassign [centre [[lindex $drivers 0] getInst]] x y
  dict for {group spares} $inverter_groups {
    lassign $spares first second tie gx gy
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set choice [list $net [lindex $drivers 0] $loads $group $setup $hold $x $y]
    }
  }
}
if {$choice eq {}} {
  error "eco_metal: no net of u_flush or u_miss with $min_setup ps of setup and $min_hold ps of hold slack"
}
lassign $choice net driver loads group setup hold x y
lassign [dict get $inverter_groups $group] first second inverter_tie
puts [format "eco_metal: net %s, driver %s, %d loads, setup %+.1f ps, hold %+.1f ps, %.2f um from group %s" \
  [$net getName] [$driver getName] [llength $loads] $setup $hold \
  [expr {double($best_distance) / $dbu}] $group]

# The flop may come from another group, the nearest to the driver.
set flop {}
foreach candidate $flops {
  lassign $candidate inst tie fx fy
  set distance [expr {abs($x - $fx) + abs($y - $fy)}]
  if {$flop eq {} || $distance < $flop_distance} {
    set flop_distance $distance
    set flop $inst
    set flop_tie $tie
  }
}
set clock [[$flop findITerm CLK] getNet]
puts [format "eco_metal: %s takes D behind the inverters on %s, %.2f um from the driver, clock on %s" \
  [$flop getName] [$net getName] [expr {double($flop_distance) / $dbu}] [$clock getName]]

# ------------------------------------------------------------------------------
# Reconnect the spares
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Gates, ties and their nets may be dont_touch, which odb enforces on every
# connect (ODB-0370), so the mark is lifted for the edit and set again.
set held {}
foreach object [list $first $second $flop $inverter_tie $flop_tie $net] {
  if {[$object isDoNotTouch]} {
    lappend held $object
    $object setDoNotTouch 0
  }
}

set inverted [odb::dbNet_create $block [$first getName]_y]
set restored [odb::dbNet_create $block [$second getName]_y]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $restored
}
foreach {inst input output} [list $first $net $inverted $second $inverted $restored] {
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}
# The flop reads the net behind the inverter pair. Read at the driver, its
# 3 um data path broke hold at FF by 3.5 ps in metal-1.
[$flop findITerm D] disconnect
[$flop findITerm D] connect $restored

foreach object $held {
  $object setDoNotTouch 1
}
puts "eco_metal: [llength $loads] loads and [$flop getName] on [$restored getName], [$net getName] feeds [$first getName]"

# ------------------------------------------------------------------------------
# Route the changed nets
# ------------------------------------------------------------------------------

# The tie nets lose pins and the chosen net gains them, so all of them are
# routed again together with the two new nets. Nothing is placed, moved or
# removed, so the fill stays as it is.
set rerouted [dict create [$net getName] $net [$inverter_tie getName] $inverter_tie \
  [$flop_tie getName] $flop_tie [$inverted getName] $inverted [$restored getName] $restored]
dict for {name routed_net} $rerouted {
  set wire [$routed_net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_metal: [dict size $rerouted] nets to route: [lsort [dict keys $rerouted]]"

global_route -end_incremental -congestion_report_file $reports/eco_metal_congestion.rpt

# The router takes up to 28 GB on this block, so it waits for that much free
# memory and for any other router session on the machine to end.
set memory_gb [expr {[info exists ::env(ROUTE_MEMORY_GB)] ? $::env(ROUTE_MEMORY_GB) : 25}]
while 1 {
  set others [expr {![catch {exec pgrep -f {detail_route.tcl|eco_route.tcl}}]}]
  set meminfo [open /proc/meminfo]
  regexp {MemAvailable:\s+([0-9]+)} [read $meminfo] -> available_kb
  close $meminfo
  set available_gb [expr {$available_kb / 1048576}]
  if {!$others && $available_gb >= $memory_gb} break
  puts "eco_metal: [clock format [clock seconds] -format %T] waiting for the router, $available_gb GB free"
  after 60000
}

# A metal-only ECO must route in one pass, so a stop of the router (such as
# DRT-1231 on a pin without access point) fails the stage.
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
detailed_route \
  -output_drc $reports/eco_metal_drc.rpt \
  -verbose 1

set violations 0
if {[file exists $reports/eco_metal_drc.rpt]} {
  set drc [open $reports/eco_metal_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $drc
}
puts "eco_metal: $violations violations"
if {$violations} {
  error "eco_metal: the route leaves $violations violations"
}
if {![design_is_routed]} {
  error "eco_metal: the design has unrouted nets"
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
set out  $::env(OUT_ODB)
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
# Timing before and after
# ------------------------------------------------------------------------------

foreach corner {WC BC} {
  read_spef -corner $corner $stem.spef
}
set after [timing_figures]

set summary [open $reports/eco_metal_timing.rpt w]
puts $summary [format "%-22s %10s %10s" figure before after]
foreach label {setup_wns_WC_ps setup_tns_WC_ps hold_wns_BC_ps hold_tns_BC_ps} old $before new $after {
  puts $summary [format "%-22s %10.1f %10.1f" $label $old $new]
}
close $summary
puts [exec cat $reports/eco_metal_timing.rpt]

report_checks -through [get_pins [$first getName]/A] -path_delay max -corner WC -digits 1 \
  > $reports/eco_metal_setup.rpt
report_checks -through [get_pins [$first getName]/A] -path_delay min -corner BC -digits 1 \
  > $reports/eco_metal_hold.rpt
