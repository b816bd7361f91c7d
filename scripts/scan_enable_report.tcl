# ==============================================================================
# scan_enable_report.tcl   Scan-enable network from scan_en at shift
# ==============================================================================

# Usage: IN_ODB=... [SPEF=...] CORNER=SS|FF REPORT=...
#        openroad -no_init -exit scripts/scan_enable_report.tcl

foreach name {IN_ODB CORNER REPORT} {
  if {![info exists ::env($name)]} { error "scan_enable_report: $name is not set" }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} { error "scan_enable_report: CORNER is $corner, not SS or FF" }

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(IN_ODB)

set port [get_ports -quiet scan_en]
set bterm [[ord::get_db_block] findBTerm scan_en]
if {$port eq "" || $bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  error "scan_enable_report: no port scan_en with a net"
}

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Shift constraints, then unset_case_analysis on scan_en, so that a case
# value there cannot leave the network untimed.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints capelin_uoc.shift.sdc]
set_propagated_clock [all_clocks]
unset_case_analysis $port

# ------------------------------------------------------------------------------
# Network
# ------------------------------------------------------------------------------

# Walk from the port through buffers and inverters. Each entry holds a net,
# whether it carries scan_en inverted, and the stages above it.
set sinks   {}
set stages  {}
set others  {}
set visited {}
set pending [list [list [get_nets [[$bterm getNet] getName]] 0 {}]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net inverted path
  set net_name [get_full_name $net]
  if {[dict exists $visited $net_name]} { error "scan_enable_report: $net_name is reached twice" }
  dict set visited $net_name 1

  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set name   [get_property $pin lib_pin_name]
    if {$name eq "SE" && [regexp {^(SDFH|ICG)} $master]} {
      lappend sinks [list $pin [llength $path] $inverted [expr {[string match ICG* $master] ? "gate" : "flop"}] $path]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set cell_name [get_full_name $cell]
      dict set stages $cell_name [list $master [expr {[llength $path] + 1}]]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        lappend pending [list $next [expr {$inverted ^ [string match INV* $master]}] [concat $path [list $cell_name]]]
      }
    } else {
      dict incr others "$master/$name"
    }
  }
}
if {![llength $sinks]} { error "scan_enable_report: no SE pin of an SDFH or ICG cell on scan_en" }

# Stages that lead to no sink feed logic only (the macro wrappers' enables)
set network {}
foreach sink $sinks {
  foreach cell_name [lindex $sink 4] { dict set network $cell_name 1 }
}
set masters {}
set levels  {}
dict for {cell_name entry} $stages {
  lassign $entry master level
  if {[dict exists $network $cell_name]} {
    dict incr masters $master
    dict lappend levels $level $master
  } else {
    dict incr others "$master (to logic only)"
  }
}

set scan_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] && [$inst findITerm SE] ne "NULL"} { incr scan_pins }
}

# ------------------------------------------------------------------------------
# Arrivals and slews
# ------------------------------------------------------------------------------

# A port's arrival is not searched on demand, so the whole design is timed
# before any pin is read.
worst_slack -max

proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "scan_enable_report: no $property at [get_full_name $pin]"
  }
  return $value
}

set port_pin [sta::get_port_pin_error port $port]
foreach side {min max} {
  foreach edge {rise fall} {
    set start($side,$edge) [arrival $port_pin arrival_${side}_$edge]
  }
}

# Insertion delay per sink edge, taken from the port edge that launches it
set earliest {}
set latest   {}
set slews    {}
foreach sink $sinks {
  lassign $sink pin depth inverted
  foreach edge {rise fall} {
    set source [expr {$inverted ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
    dict lappend earliest $edge [list [expr {[arrival $pin arrival_min_$edge] - $start(min,$source)}] $pin]
    dict lappend latest   $edge [list [expr {[arrival $pin arrival_max_$edge] - $start(max,$source)}] $pin]
  }
  lappend slews [list [arrival $pin slew_max] $pin]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set flops 0
set depths {}
foreach sink $sinks {
  if {[lindex $sink 3] eq "flop"} { incr flops }
  lappend depths [lindex $sink 1]
}
set sink_count [llength $sinks]

set lines {}
lappend lines "Scan-enable network at $corner ([file tail $::env(IN_ODB)], $parasitics)"
lappend lines "Shift constraints without the case analysis on scan_en"
lappend lines ""
lappend lines [format "%-28s %d (%d scan flops, %d clock gates)" sinks $sink_count $flops [expr {$sink_count - $flops}]]
lappend lines [format "%-28s %d" "SE pins not on scan_en" [expr {$scan_pins - $sink_count}]]
lappend lines [format "%-28s %d" "buffers and inverters" [tcl::mathop::+ 0 {*}[dict values $masters]]]
dict for {master count} $masters {
  lappend lines [format "  %-26s %d" $master $count]
}
lappend lines [format "%-28s %d to %d levels" depth [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
if {[dict size $others]} {
  lappend lines [format "%-28s %d" "loads that are not sinks" [tcl::mathop::+ {*}[dict values $others]]]
  dict for {load count} $others {
    lappend lines [format "  %-34s %d" $load $count]
  }
}

# Stages and sinks by level
set fed {}
foreach depth $depths { dict incr fed $depth }
lappend lines ""
lappend lines [format "%-6s %7s %6s  %s" level stages sinks masters]
for {set level [expr {[dict exists $fed 0] ? 0 : 1}]} {$level <= [tcl::mathfunc::max {*}$depths]} {incr level} {
  set here [expr {[dict exists $levels $level] ? [dict get $levels $level] : {}}]
  set named {}
  foreach master [lsort -unique $here] {
    lappend named "[llength [lsearch -all -exact $here $master]] $master"
  }
  lappend lines [string trimright [format "%-6d %7d %6d  %s" $level [llength $here] \
    [expr {[dict exists $fed $level] ? [dict get $fed $level] : 0}] [join $named ", "]]]
}

# Insertion delay from the port
lappend lines ""
lappend lines [format "%-6s %12s %12s  %-44s %s" edge earliest_ps latest_ps "earliest sink" "latest sink"]
foreach edge {rise fall} {
  set low  [lindex [lsort -real -index 0 [dict get $earliest $edge]] 0]
  set high [lindex [lsort -real -index 0 [dict get $latest $edge]] end]
  lappend lines [format "%-6s %12.1f %12.1f  %-44s %s" $edge [lindex $low 0] [lindex $high 0] \
    [get_full_name [lindex $low 1]] [get_full_name [lindex $high 1]]]
}

# Slew at the sinks
set worst [lindex [lsort -real -index 0 $slews] end]
set total 0.0
foreach entry $slews { set total [expr {$total + [lindex $entry 0]}] }
lappend lines ""
lappend lines [format "slew at the sinks, worst %.1f ps (%s), mean %.1f ps" \
  [lindex $worst 0] [get_full_name [lindex $worst 1]] [expr {$total / $sink_count}]]

set text [join $lines \n]
puts $text
set out [open $::env(REPORT) w]
puts $out $text
close $out
