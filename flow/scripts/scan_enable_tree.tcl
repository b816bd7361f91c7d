# ==============================================================================
# scan_enable_tree.tcl   Buffer tree from the scan_en port to every SE pin
# ==============================================================================

# Sourced by detail_place.tcl after the port buffers and ahead of repair.
# repair_design alone turns the scan-enable net into a chain of about 22
# BUFx24 (release 1.0), whose far end is many stages from the port. Here the
# sinks are split by recursive bisection into clusters, each with a buffer at
# its centroid, and the clusters' buffers are split again, level by level, up
# to the port buffer. The legalizer then places the buffers.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Largest cluster at each level, from the sinks up, and its buffer
set levels {
  leaf    48  BUFx6f_ASAP7_75t_L
  middle  8   BUFx12f_ASAP7_75t_L
  branch  8   BUFx16f_ASAP7_75t_L
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set port [$block findBTerm scan_en]
if {$port eq "NULL"} { error "scan_enable_tree: no port scan_en" }
set port_net [$port getNet]

# The port buffer from buffer_ports drives the sinks, if there is one.
set root_net $port_net
set port_loads [$port_net getITerms]
if {[llength $port_loads] == 1} {
  foreach term [[[lindex $port_loads 0] getInst] getITerms] {
    if {[$term isOutputSignal]} { set root_net [$term getNet] }
  }
}

# Buffers that placement or repair has already put on the net are taken out,
# and their loads are joined to the root net, so that the tree covers every
# sink. The clock gates' test enables sat behind such buffers.
proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

set removed 0
set again 1
while {$again} {
  set again 0
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_buffer $inst]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    set loads {}
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { lappend loads $load }
      }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      foreach load $loads {
        $load disconnect
        $load connect $root_net
      }
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
    break
  }
}

set sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {![$inst isPlaced]} { error "scan_enable_tree: [$inst getName] is not placed" }
  set box [$inst getBBox]
  lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $sinks] < 100} { error "scan_enable_tree: only [llength $sinks] sinks on [$root_net getName]" }

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# Recursive bisection along the longer side at the median, so that clusters
# are compact and about equal in size.
proc bisect {points limit} {
  if {[llength $points] <= $limit} { return [list $points] }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [bisect [lrange $sorted $half end] $limit]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

set loads $sinks
set summary {}
foreach {level limit master_name} $levels {
  if {[llength $loads] <= 1} break
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "scan_enable_tree: no master $master_name" }
  set drivers {}
  set index 0
  foreach cluster [bisect $loads $limit] {
    set name scan_enable_${level}_$index
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_out]
    lassign [centroid $cluster] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    foreach load $cluster {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm Y] connect $net
    lappend drivers [list [$inst findITerm A] $x $y]
    incr index
  }
  lappend summary [format "%s %d x %s" $level [llength $drivers] $master_name]
  set loads $drivers
}

foreach load $loads {
  [lindex $load 0] connect $root_net
}
puts "scan_enable_tree: $removed buffers taken out, [llength $sinks] sinks on [$root_net getName], [join $summary {, }]"
