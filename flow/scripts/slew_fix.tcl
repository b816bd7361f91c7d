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

# ------------------------------------------------------------------------------
# Repeaters at the corner of a long net (ECO only)
# ------------------------------------------------------------------------------

# With $slew_fix_repeaters set (the ECO sets it), a net that is still over the
# limit with its driver at full strength gets a repeater for its far loads.
# Such a net runs from the logic above the data row to the east or west strip
# (eco dry run on droute-5: u_deliver/net18241, 145 um from its driver, 361 ps
# at SS with a BUFx24), and its wire resistance, not the driver, sets the
# slew. The repeater goes to the corner of the net's L-shaped path that lies
# clear of every macro and on a row, which splits the wire in two shorter
# legs; the loads over the limit move onto it. A net with neither corner
# free is left and reported.
if {[info exists slew_fix_repeaters] && $slew_fix_repeaters} {
  # The caller gives $macro_boxes and in_macro (eco.tcl).
  if {![info exists macro_boxes] || [info procs in_macro] eq ""} {
    error "slew_fix: repeaters need macro_boxes and in_macro from the caller"
  }
  proc iterm_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set core [$block getCoreArea]
  # Rows: a repeater must stand on one. The data channels have none, as
  # their row pieces are too short for a tap.
  set row_boxes {}
  foreach row [$block getRows] {
    set b [$row getBBox]
    lappend row_boxes [list [$b xMin] [$b yMin] [$b xMax] [expr {[$b yMax] - 1}]]
  }
  # The nets are taken once, before any repeater splits them.
  set repeaters 0
  set violating [slew_violators]
  set violating_iterms {}
  set nets {}
  foreach name $violating {
    set pin [get_pins $name]
    dict set violating_iterms [sta::sta_to_db_pin $pin] $pin
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  dict for {net_name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    set driver ""
    set loads {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || [llength [$db_net getBTerms]]} {
      puts "slew_fix: $net_name has a port or no driver, no repeater"
      continue
    }
    # The far loads: those over the limit. Their mean sets the path's far end.
    set far {}
    set sx 0
    set sy 0
    foreach iterm $loads {
      if {[dict exists $violating_iterms $iterm]} {
        lappend far $iterm
        lassign [iterm_xy $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {![llength $far]} {
      puts "slew_fix: $net_name is over the limit at its driver only, no repeater"
      continue
    }
    set fx [expr {$sx / [llength $far]}]
    set fy [expr {$sy / [llength $far]}]
    lassign [iterm_xy $driver] dx dy
    set corner ""
    foreach c [list [list $fx $dy] [list $dx $fy]] {
      lassign $c cx cy
      set cx [expr {max([$core xMin] + $dbu, min([$core xMax] - 2 * $dbu, $cx))}]
      set cy [expr {max([$core yMin] + $dbu, min([$core yMax] - 2 * $dbu, $cy))}]
      if {![in_macro $cx $cy $macro_boxes] && [in_macro $cx $cy $row_boxes]} { set corner [list $cx $cy]; break }
    }
    if {$corner eq ""} {
      puts "slew_fix: $net_name has both corners of its path on a macro or off the rows, no repeater"
      continue
    }
    lassign $corner cx cy
    if {![regexp {_ASAP7_75t_(\w+)$} [[[$driver getInst] getMaster] getName] -> vt]} { set vt L }
    set rep_name ${fix_prefix}_slewbuf_$repeaters
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$vt -net $net \
      -load_pins [lmap iterm $far {dict get $violating_iterms $iterm}] \
      -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
      -buffer_name $rep_name -net_name ${fix_prefix}_slewnet_$repeaters
    puts [format "slew_fix: %s gets %s at (%.1f, %.1f) for %d of %d loads" $net_name $rep_name \
      [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [llength $far] [llength $loads]]
    incr repeaters
  }
  puts "slew_fix: $repeaters repeaters, [llength [slew_violators]] pins left over the limit"
}
