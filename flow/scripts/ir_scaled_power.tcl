# ==============================================================================
# ir_scaled_power.tcl   Workload power of each instance, scaled, for a drop run
# ==============================================================================

# Reads the final database and the per-instance power of the sign-off power
# check (power/instances.tsv, workload activity, extracted parasitics, TT),
# adds the specification's fixed power of each listed macro (MACRO_ADD_MW,
# master and mW in pairs, as the power check does), multiplies each
# instance's power by POWER_SCALE and stores it as the pdn_drop_watts
# property, which pdn_drop.tcl hands to the solver. The unscaled total must
# equal the power check's power_mw (POWER_MW) within 0.05%, so that the run
# at a scale of 1 draws the sign-off ir check's power; the run at 1.25 is the
# requirements' case of 1.25 times the workload's power.
#
# Instances that the power file does not list must be physical-only cells
# (fill, tap, decap and the like, which carry no signal pin); any other
# unlisted instance, and any listed name not in the database, stops the run.

set scale $::env(POWER_SCALE)
if {![string is double -strict $scale] || $scale <= 0} {
  error "ir_scaled_power: POWER_SCALE '$scale' is not a positive number"
}

set expected_mw $::env(POWER_MW)
if {![string is double -strict $expected_mw] || $expected_mw <= 0} {
  error "ir_scaled_power: POWER_MW '$expected_mw' is not a positive number"
}
set macro_add $::env(MACRO_ADD_MW)
if {[llength $macro_add] == 0 || [llength $macro_add] % 2 != 0} {
  error "ir_scaled_power: MACRO_ADD_MW '$macro_add' is not a list of master and mW pairs"
}
foreach {master_name milliwatts} $macro_add {
  if {![string is double -strict $milliwatts]} {
    error "ir_scaled_power: macro power '$milliwatts' of $master_name is not a number"
  }
  set added_mw($master_name) $milliwatts
  set added_count($master_name) 0
}

read_db $::env(IN_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Power file
# ------------------------------------------------------------------------------

set channel [open $::env(INSTANCES_TSV)]
set header [split [string trimright [gets $channel] "\r"] "\t"]
set name_column  -1
set watts_column -1
set unit_scale   0
set index 0
foreach column $header {
  set key [string tolower [string trim $column]]
  if {$key in {instance inst name}} {
    set name_column $index
  }
  switch -glob -- $key {
    total_w - total_power_w - power_w - total {
      set watts_column $index
      set unit_scale 1.0
    }
    total_mw - total_power_mw - power_mw {
      set watts_column $index
      set unit_scale 1e-3
    }
    total_uw - total_power_uw - power_uw {
      set watts_column $index
      set unit_scale 1e-6
    }
  }
  incr index
}
if {$name_column < 0 || $watts_column < 0} {
  error "ir_scaled_power: no instance or total power column in the header '$header' of $::env(INSTANCES_TSV)"
}

set listed 0
set file_watts 0.0
while {[gets $channel line] >= 0} {
  set line [string trimright $line "\r"]
  if {$line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  set name  [lindex $fields $name_column]
  set value [lindex $fields $watts_column]
  if {$name eq "" || ![string is double -strict $value]} {
    error "ir_scaled_power: unreadable line '$line' in $::env(INSTANCES_TSV)"
  }
  if {[info exists power($name)]} {
    error "ir_scaled_power: $name is listed twice in $::env(INSTANCES_TSV)"
  }
  set power($name) [expr {$value * $unit_scale}]
  set file_watts [expr {$file_watts + $power($name)}]
  incr listed
}
close $channel
if {$listed == 0} {
  error "ir_scaled_power: $::env(INSTANCES_TSV) lists no instance"
}

# ------------------------------------------------------------------------------
# Instance properties
# ------------------------------------------------------------------------------

proc has_signal_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

set matched 0
set physical 0
set stored_watts 0.0
set unscaled_watts 0.0
# The database escapes brackets in names (\[), the power file does not.
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set master [$inst getMaster]
  if {[info exists power($name)]} {
    set watts $power($name)
    if {[info exists added_mw([$master getName])]} {
      set watts [expr {$watts + $added_mw([$master getName]) * 1e-3}]
      incr added_count([$master getName])
    }
    set unscaled_watts [expr {$unscaled_watts + $watts}]
    set watts [expr {$watts * $scale}]
    incr matched
    unset power($name)
  } elseif {![has_signal_pin $master]} {
    set watts 0.0
    incr physical
  } else {
    error "ir_scaled_power: $name ([$master getName]) has signal pins but no power in $::env(INSTANCES_TSV)"
  }
  set property [odb::dbDoubleProperty_find $inst pdn_drop_watts]
  if {$property eq "NULL"} {
    odb::dbDoubleProperty_create $inst pdn_drop_watts $watts
  } else {
    $property setValue $watts
  }
  set stored_watts [expr {$stored_watts + $watts}]
}
set missing [array names power]
if {[llength $missing] > 0} {
  error "ir_scaled_power: [llength $missing] listed instances are not in the database, such as [lindex $missing 0]"
}

foreach master_name [array names added_count] {
  if {$added_count($master_name) == 0} {
    error "ir_scaled_power: no instance of $master_name to add macro power to"
  }
  puts [format "ir_scaled_power: %.2f mW added to each of %d %s" \
    $added_mw($master_name) $added_count($master_name) $master_name]
}
puts [format "ir_scaled_power: %d instances from the power file (%.3f mW), %d physical-only at 0 W" \
  $matched [expr {$file_watts * 1e3}] $physical]
puts [format "ir_scaled_power: %.3f mW with the macro adders, power check %.3f mW" \
  [expr {$unscaled_watts * 1e3}] $expected_mw]
if {abs($unscaled_watts * 1e3 - $expected_mw) > 5e-4 * $expected_mw} {
  error [format "ir_scaled_power: the instances carry %.3f mW, the power check reports %.3f mW" \
    [expr {$unscaled_watts * 1e3}] $expected_mw]
}
puts [format "ir_scaled_power: scale %.3f, %.3f mW stored" $scale [expr {$stored_watts * 1e3}]]

write_db $::env(OUT_ODB)
