# ==============================================================================
# pdn_drop.tcl   Static drop of the bump-fed power grid
# ==============================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set report    $::env(REPORT)
file delete $report
set limit_pct $::env(IR_LIMIT_PCT)
if {![string is double -strict $limit_pct] || $limit_pct <= 0} {
  error "pdn_drop: IR_LIMIT_PCT '$limit_pct' is not a positive number"
}

# No Liberty is read, so the solver takes each instance's power from its
# pdn_drop_watts property alone and not a second time from STA.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Bump pads
# ------------------------------------------------------------------------------

# The pins that pdn.tcl puts on the M9 pads must be the only sources. A net
# without pins would be fed by the solver's own generic bump pattern, so
# that case stops here.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "pdn_drop: no net $net_name"
  }
  set pads($net_name) 0
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          error "pdn_drop: $net_name has a pin on [[$box getTechLayer] getName], not on a bump pad"
        }
      }
      incr pads($net_name)
    }
  }
  if {$pads($net_name) == 0} {
    error "pdn_drop: $net_name has no bump pad pins"
  }
}

# ------------------------------------------------------------------------------
# Resistances
# ------------------------------------------------------------------------------

# The kit's LEF carries no resistance, and M8 and M9 have none anywhere in
# the flow's RC settings, which stops the solver with PSM-0021. Every value
# is therefore set on the layer here. M1 to M7 and V1 to V8 come from the
# platform's setRC.tcl. M8 and M9 come from the first RESOVER entry of the
# platform's rcx_patterns.rules. Both files give kilohms per micron at the
# layer's minimum width, or kilohms per cut. PDN_M89_SOURCE=m7 gives M8 and
# M9 M7's sheet resistance instead (0.401 against about 0.34 and 0.36 ohm
# per square), the larger figure, which the sign-off ir check's own script
# sets on both layers.
set m89_source rcx
if {[info exists ::env(PDN_M89_SOURCE)] && $::env(PDN_M89_SOURCE) ne ""} {
  set m89_source $::env(PDN_M89_SOURCE)
}
if {$m89_source ni {rcx m7}} {
  error "pdn_drop: PDN_M89_SOURCE is '$m89_source', not rcx or m7"
}
proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc set_layer_ohms {layer_name ohms source} {
  global resistance_rows
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL" || ![string is double -strict $ohms] || $ohms <= 0} {
    error "pdn_drop: no resistance for $layer_name from $source"
  }
  $layer setResistance $ohms
  lappend resistance_rows [list $layer_name $ohms $source]
}

set rc_text  [read_text $platform/setRC.tcl]
set rcx_text [read_text $platform/rcx_patterns.rules]
set resistance_rows {}

foreach level {1 2 3 4 5 6 7} {
  set width [expr {[[$tech findLayer M$level] getWidth] / double([$tech getDbUnitsPerMicron])}]
  set kilohms 0
  regexp -line "^set_layer_rc -layer M$level -resistance (\\S+)" $rc_text -> kilohms
  set_layer_ohms M$level [expr {$kilohms * 1000 * $width}] setRC.tcl
}

foreach level {8 9} {
  if {$m89_source eq "m7"} {
    set_layer_ohms M$level [[$tech findLayer M7] getResistance] "setRC.tcl M7"
    continue
  }
  set width [expr {[[$tech findLayer M$level] getWidth] / double([$tech getDbUnitsPerMicron])}]
  set kilohms 0
  set rule_width 0
  regexp "\nMetal $level RESOVER 0\nDIST count \\d+ width (\\S+)\n\\S+ \\S+ \\S+ (\\S+)\n" $rcx_text -> rule_width kilohms
  if {abs($rule_width - $width) > 1e-6} {
    error "pdn_drop: rcx_patterns.rules gives M$level at width $rule_width, the LEF at $width"
  }
  set_layer_ohms M$level [expr {$kilohms * 1000 * $width}] rcx_patterns.rules
}

foreach level {1 2 3 4 5 6 7 8} {
  set kilohms 0
  regexp -line "^set_layer_rc -via V$level -resistance (\\S+)" $rc_text -> kilohms
  set_layer_ohms V$level [expr {$kilohms * 1000}] setRC.tcl
}

set_debug_level PSM resistance 1

# ------------------------------------------------------------------------------
# Supply and instance power
# ------------------------------------------------------------------------------

# Typical corner, the one at which pdn_drop_power.tcl took the cell power
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set logic_watts 0.0
foreach inst [$block getInsts] {
  set master   [$inst getMaster]
  set property [odb::dbDoubleProperty_find $inst pdn_drop_watts]
  if {$property eq "NULL"} {
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    error "pdn_drop: [$inst getName] carries no power from pdn_drop_power.tcl"
  }
  set watts [$property getValue]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  if {[$master isBlock]} {
    lappend macro_power([$master getName]) $watts
  } else {
    set logic_watts [expr {$logic_watts + $watts}]
  }
}
set macro_watts 0.0
foreach name [array names macro_power] {
  set macro_watts [expr {$macro_watts + [tcl::mathop::+ {*}$macro_power($name)]}]
}
set total_watts [expr {$macro_watts + $logic_watts}]

# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

set verdict PASS
foreach net_name {VDD VSS} {
  set stem [file rootname $report]_$net_name
  utl::open_metrics $stem.json
  tee -variable solver_text "analyze_power_grid -net $net_name -voltage_file $stem.csv"
  utl::close_metrics $stem.json

  foreach {key pattern} {
    tool_watts   {Total power\s*:\s*(\S+) W}
    tool_pct     {Percentage drop\s*:\s*(\S+) %}
  } {
    if {![regexp $pattern $solver_text -> value] || ![string is double -strict $value]} {
      error "pdn_drop: no '[lindex [split $pattern \\] 0]' line in the $net_name analysis"
    }
    set result($net_name,$key) $value
  }

  # The log rounds the worst drop to three digits, so the figure is taken
  # from the solver's metric and held to the log's percentage.
  set metric_name "design_powergrid__drop__worst__net:${net_name}__corner:default"
  if {![regexp "\"$metric_name\": (\[-+.0-9eE\]+)" [read_text $stem.json] -> drop_volts]
      || ![string is double -strict $drop_volts]} {
    error "pdn_drop: no $metric_name in $stem.json"
  }
  set result($net_name,drop_mv)  [expr {$drop_volts * 1e3}]
  set result($net_name,drop_pct) [expr {100.0 * $drop_volts / $supply}]
  if {abs($result($net_name,drop_pct) - $result($net_name,tool_pct)) > 0.0051} {
    error "pdn_drop: the $net_name metric gives $result($net_name,drop_pct) %, the log $result($net_name,tool_pct) %"
  }

  # Every instance must hang on the grid, or its current is lost.
  if {abs($result($net_name,tool_watts) - $total_watts) > 0.005 * $total_watts} {
    error [format "pdn_drop: the solver drew %.4e W on %s, the instances carry %.4e W" \
      $result($net_name,tool_watts) $net_name $total_watts]
  }

  # Worst instance, after the header line
  set channel [open $stem.csv]
  gets $channel
  set worst_name ""
  set worst_drop -1.0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$net_name eq "VSS" ? $volts : $supply - $volts}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_name [lindex $fields 0]
    }
  }
  close $channel
  if {$worst_name eq ""} {
    error "pdn_drop: no instance voltage in $stem.csv"
  }
  set result($net_name,instance) $worst_name
  set result($net_name,instance_mv) [expr {$worst_drop * 1e3}]

  if {$result($net_name,drop_pct) > $limit_pct} {
    set result($net_name,verdict) FAIL
    set verdict FAIL
  } else {
    set result($net_name,verdict) PASS
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set channel [open $report w]
puts $channel "Static drop of the power grid, written by flow/scripts/pdn_drop.tcl"
puts $channel ""
puts $channel "Database   $::env(IN_ODB)"
puts $channel [format "Supply     %.3f V, fed at %d VDD and %d VSS bump pads (M9 pins)" $supply $pads(VDD) $pads(VSS)]
puts $channel [format "Limit      %.2f %% of the supply per rail" $limit_pct]
if {[info exists ::env(POWER_NOTE)] && $::env(POWER_NOTE) ne ""} {
  puts $channel "Power      $::env(POWER_NOTE)"
}
puts $channel ""
puts $channel "Resistance"
foreach row $resistance_rows {
  lassign $row layer_name ohms source
  set unit [expr {[string match V* $layer_name] ? "ohm per cut" : "ohm per square"}]
  puts $channel [format "  %-4s %8.4f %-15s %s" $layer_name $ohms $unit $source]
}
puts $channel ""
puts $channel "Power (mW)"
foreach name [lsort [array names macro_power]] {
  puts $channel [format "  %-26s %8.2f" "[llength $macro_power($name)] x $name" \
    [expr {[tcl::mathop::+ {*}$macro_power($name)] * 1e3}]]
}
puts $channel [format "  %-26s %8.2f" "macros" [expr {$macro_watts * 1e3}]]
puts $channel [format "  %-26s %8.2f" "logic" [expr {$logic_watts * 1e3}]]
puts $channel [format "  %-26s %8.2f" "total" [expr {$total_watts * 1e3}]]
puts $channel ""
puts $channel [format "  %-4s %9s %9s %9s  %-8s %s" Rail "Drop (mV)" "Drop (%)" "Limit (%)" Verdict "Worst instance (mV)"]
foreach net_name {VDD VSS} {
  puts $channel [format "  %-4s %9.2f %9.2f %9.2f  %-8s %s (%.2f)" $net_name \
    $result($net_name,drop_mv) $result($net_name,drop_pct) $limit_pct \
    $result($net_name,verdict) $result($net_name,instance) $result($net_name,instance_mv)]
}
puts $channel ""
puts $channel "Verdict    $verdict"
close $channel

if {$verdict ne "PASS"} {
  error "pdn_drop: a rail drops more than $limit_pct % (see $report)"
}
