# ==============================================================================
# slew_fix.tcl   Long nets that repair_design leaves over the slew limit
# ==============================================================================

# Sourced by global_route.tcl after repair_design, on global-route
# parasitics, and by eco.tcl on the routed database's extraction. Nets from the east strip to the logic above the data row run
# over the macro field, where repair_design finds no legal place for a
# repeater, and left 31 load pins over the limit in the first full pass
# (groute-2). The driver of each net with a load over the limit is sized up
# to the strongest buffer or inverter of its threshold flavour. A repeater
# at the corner of the net's path, clear of the macros, was tried as well:
# built with insert_buffer it crashed in the legalizer, and built in the
# database it crashed the global router's incremental update, so it is not
# used. Expects $block; leaves $slew_fixed.

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)$} [string trim $line] -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "slew_fix: unparsed report line: $line"
    }
  }
  return $pins
}

set strongest {BUF {BUFx24 24} INV {INVx13 13}}
set slew_pins [slew_violators]
puts "slew_fix: [llength $slew_pins] pins over the limit"

set slew_fixed 0
set done {}
foreach name $slew_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "slew_fix: no pin $name" }
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {[dict exists $done $net_name]} continue
  dict set done $net_name 1
  # Net names hold escaped brackets in the database, so the net is taken
  # from the timer's object, not looked up by name.
  set db_net [sta::sta_to_db_net $net]
  set drivers {}
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { lappend loads $iterm }
  }
  if {[llength $drivers] != 1 || [llength [$db_net getBTerms]]} {
    puts "slew_fix: $net_name has a port or no single driver, left"
    continue
  }
  set driver [lindex $drivers 0]

  # The driver is sized up: a buffer or inverter to the strongest of its
  # flavour, any other cell to the strongest variant of its function.
  set cell [get_cells -of_objects [get_pins [$driver getName]]]
  set ref  [get_property $cell ref_name]
  if {[regexp {^(BUF|INV)x(\d+)f?_ASAP7_75t_(\w+)$} $ref -> kind drive vt]} {
    lassign [dict get $strongest $kind] target_name target_drive
    set target ${target_name}_ASAP7_75t_$vt
  } elseif {[regexp {^([A-Z0-9]+)x(\d+)_ASAP7_75t_(\w+)$} $ref -> kind drive vt]} {
    # Any other cell, a scan flop too, takes the strongest variant of its
    # own function and flavour, which has the same pins.
    set target_drive $drive
    set target $ref
    foreach lib_cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
      if {[regexp "^${kind}x(\\d+)_ASAP7_75t_$vt\$" [get_name $lib_cell] -> size] && $size > $target_drive} {
        set target_drive $size
        set target [get_name $lib_cell]
      }
    }
  } else {
    puts "slew_fix: $net_name is driven by $ref, left"
    continue
  }
  if {$drive >= $target_drive} {
    puts "slew_fix: $net_name is driven by $ref already, left"
    continue
  }
  replace_cell $cell [lindex [get_lib_cells */$target] 0]
  puts "slew_fix: [get_full_name $cell] $ref -> $target for $net_name"
  incr slew_fixed
}

# Global route estimates the parasitics again from its routes. The ECO
# keeps the routed database's extraction (it sets $slew_fix_refresh empty):
# a resized driver leaves the wires as they are.
if {![info exists slew_fix_refresh]} { set slew_fix_refresh {estimate_parasitics -global_routing} }
eval $slew_fix_refresh
puts "slew_fix: $slew_fixed nets changed, [llength [slew_violators]] pins left over the limit"
