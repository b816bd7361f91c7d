# ==============================================================================
# clock_fixes.tcl   Far clock sinks and port registers off the mean
# ==============================================================================

# Sourced by cts_repair.tcl on the built tree, after the SDC is read with the
# tree built (eco.tcl does not source it). It expects $block and
# $dbu, names new cells and nets after $fix_prefix, and leaves in $touched
# the clock nets whose sinks it moved.

if {![info exists fix_prefix] || ![info exists block] || ![info exists dbu]} {
  error "clock_fixes: fix_prefix, block and dbu must be set by the caller"
}
set touched {}

# ------------------------------------------------------------------------------
# Clock-pin slew
# ------------------------------------------------------------------------------

# A leaf net whose sinks lie far apart leaves the far ones with a slow edge.
# Sign-off allows 60 ps at TT on the flops' clock pins, and the tree's SS
# slews run 1.1 times TT. A clock gate's CLK pin is held to the same figure,
# since a slow edge there slows the gate's output to its flops. Every flop or
# clock-gate clock pin above 58 ps at SS that lies more than 15 um from its
# driver moves to the nearest other leaf driver within 15 um, which keeps it
# at the leaf level. Without such a leaf it seeds a group of the net's sinks
# within 10 um of it, and the group is moved onto a buffer of its own at its
# centre. In hitlat-1 a root leaf fed three clock-gate clones 50 um from its
# buffer and one 135 um away, which reached 112 ps at TT, and a buffer of
# their own made the gated rename port registers 78 ps late at SS.
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [pin_xy $a] ax ay
  lassign [pin_xy $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set gate_clocks [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
                   -filter "lib_pin_name == CLK"]
set slow_nets {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] $gate_clocks] {
  if {[get_property $pin slew_max] <= 58.0} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  dict lappend slow_nets [[$iterm getNet] getName] $iterm
}

set far_limit   [expr {15.0 * $dbu}]
set group_limit [expr {10.0 * $dbu}]

# Leaf drivers of the built tree
set leaf_drivers {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set driver [net_driver $net]
  if {$driver ne ""} { lappend leaf_drivers $driver }
}

proc nearest_leaf {seed current limit} {
  set best ""
  set best_distance $limit
  foreach driver $::leaf_drivers {
    if {[$driver getNet] eq $current} continue
    set span [distance $seed $driver]
    if {$span <= $best_distance} {
      set best $driver
      set best_distance $span
    }
  }
  return $best
}

set index 0
set emptied {}
dict for {name slow} $slow_nets {
  set net    [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq ""} { error "clock_fixes: clock net $name has no driver" }

  set taken {}
  foreach seed $slow {
    if {[dict exists $taken $seed] || [distance $seed $driver] <= $far_limit} continue
    set leaf [nearest_leaf $seed $net $far_limit]
    if {$leaf ne ""} {
      set target [$leaf getNet]
      $seed disconnect
      $seed connect $target
      dict set taken $seed 1
      lappend touched $name [$target getName]
      puts [format "clock_fixes: sink %s moved from %s to %s, %.1f um from its driver" \
        [$seed getName] $name [$target getName] [expr {[distance $seed $leaf] / double($dbu)}]]
      continue
    }
    set group {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [dict exists $taken $iterm]} continue
      if {[distance $iterm $seed] <= $group_limit} {
        lappend group $iterm
        dict set taken $iterm 1
      }
    }
    set sx 0
    set sy 0
    foreach iterm $group {
      lassign [pin_xy $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $group] / double($dbu)}]
    set cy [expr {$sy / [llength $group] / double($dbu)}]
    set pins [lmap iterm $group {get_pins [$iterm getName]}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $name] -load_pins $pins \
      -location [list $cx $cy] -buffer_name ${fix_prefix}_clkbuf_$index -net_name ${fix_prefix}_clknet_$index

    # The new net takes a numbered name, so it is found from a load
    set new_net [[lindex $group 0] getNet]
    $new_net setSigType CLOCK
    lappend touched $name [$new_net getName]
    puts [format "clock_fixes: %d sinks of %s on ${fix_prefix}_clkbuf_%d at (%.1f, %.1f)" [llength $group] $name $index $cx $cy]
    incr index
  }
  if {![dict size $taken]} {
    puts "clock_fixes: clock net $name is slow but has no far sink"
  }
  if {[llength [$net getITerms]] == 1} { lappend emptied $net }
}

# A leaf buffer whose sinks all moved away is removed with its net
foreach net $emptied {
  set buffer [[net_driver $net] getInst]
  puts "clock_fixes: [$buffer getName] drives nothing and is removed with [$net getName]"
  set input [$buffer findITerm A]
  if {$input ne "NULL"} { $input disconnect }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Sign-off wants every register on a port path within 5% of the period
# (58.8 ps) of the mean clock arrival at every corner. Port registers more
# than 48 ps early at either corner get a delay buffer on their clock pin.
proc note_register {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || [string match ICG* [get_property $cell ref_name]]} return
  set clock [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $clock]} { dict set ::port_clocks [get_full_name $clock] 1 }
}

set port_clocks {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  note_register [get_property $path_end endpoint]
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1] {
  note_register [get_property $path_end startpoint]
}
if {![dict size $port_clocks]} { error "clock_fixes: no register found on a port path" }

# Offsets are taken at SS, where they are largest.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

set delayed 0
foreach name [dict keys $port_clocks] {
  set pin    [get_pins $name]
  set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
  # A late register moves up one level of the tree, onto the net that feeds
  # its leaf buffer, which takes that buffer's delay off its clock. In
  # cts-3 the u_deliver port registers were 77 to 79 ps late on leaves
  # 50 um from their level-4 buffer.
  if {$offset > 48.0} {
    set iterm  [sta::sta_to_db_pin $pin]
    set leaf   [$iterm getNet]
    set driver [net_driver $leaf]
    set input  [expr {$driver eq "" ? "NULL" : [[$driver getInst] findITerm A]}]
    if {$input eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || [$input getNet] eq "NULL"} {
      puts [format "clock_fixes: port register clock %s is %.1f ps late, left as it is" $name $offset]
      continue
    }
    set upper [$input getNet]
    $iterm disconnect
    $iterm connect $upper
    lappend touched [$leaf getName] [$upper getName]
    puts [format "clock_fixes: port register clock %s is %.1f ps late, moved from %s to %s" \
      $name $offset [$leaf getName] [$upper getName]]
    continue
  }
  if {$offset >= -48.0} continue
  # A BUFx2 stage adds about 27 ps at SS: in cts-4 one stage took
  # u_rename_out/rn_op[39] from -86.1 to -59.0 ps and rn_op[194] from -77.9
  # to -51.3 ps. The chain takes one stage, and one more for each 27 ps
  # beyond 48 ps early.
  set stages [expr {1 + int(floor((-$offset - 48.0) / 27.0))}]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [pin_xy $iterm] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [[$iterm getNet] getName]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $net] -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${fix_prefix}_clkdelay_${delayed}_$stage -net_name ${fix_prefix}_clkdelaynet_${delayed}_$stage
    set new_net [$iterm getNet]
    $new_net setSigType CLOCK
    lappend touched $net [$new_net getName]
  }
  puts [format "clock_fixes: port register clock %s is %.1f ps early, delayed by %d stages of ${fix_prefix}_clkdelay_%d" \
    $name $offset $stages $delayed]
  incr delayed
}
