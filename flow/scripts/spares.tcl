# ==============================================================================
# spares.tcl   Spare cell groups, placed and fixed
# ==============================================================================

source [file join [file dirname [info script]] read_views.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------

# The mix follows the control units' synthesized cell counts (AO21, NAND2,
# AND2, OA21, INV and AOI21 lead), with a buffer and two flops for a fix that
# needs a register. Each row of the table is a function, its master and how
# many cells of it a group holds.
set contents {
  nand2  NAND2x1   2
  nor2   NOR2x1    2
  inv    INVx1     2
  and2   AND2x2    1
  ao21   AO21x1    1
  oa21   OA21x2    1
  aoi21  AOI21x1   1
  oai21  OAI21x1   1
  xnor2  XNOR2x2   1
  buf    BUFx2     1
  dff    DFFHQNx1  2
}
set suffix _ASAP7_75t_L

# The cells of one group, in placing order: the ties first, then the gates,
# with the flops last so that the two rows come out about equally long.
set cells {}
lappend cells [list tielo TIELOx1]
lappend cells [list tiehi TIEHIx1]
foreach {function master count} $contents {
  for {set i 0} {$i < $count} {incr i} {
    lappend cells [list ${function}_$i $master]
  }
}

# ------------------------------------------------------------------------------
# Floorplan regions from the macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set halo 2.0
set tag_boxes {}
set data_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set entry [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  switch [$master getName] {
    fakeram7_64x28  { lappend tag_boxes $entry }
    fakeram_256x128 { lappend data_boxes $entry }
  }
}
if {[llength $tag_boxes] != 8 || [llength $data_boxes] != 6} {
  error "spares: expected 8 tag and 6 data macros, found [llength $tag_boxes] and [llength $data_boxes]"
}

proc extent {boxes} {
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  foreach box $boxes {
    lassign $box a b c d
    set x0 [expr {min($x0, $a)}]
    set y0 [expr {min($y0, $b)}]
    set x1 [expr {max($x1, $c)}]
    set y1 [expr {max($y1, $d)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

lassign [extent $tag_boxes] tag_x0 tag_y0 tag_x1 tag_y1
lassign [extent $data_boxes] data_x0 data_y0 data_x1 data_y1

# Compare channel between the two tag columns, data channels between the
# macros of each pair
set tag_left {}
foreach box $tag_boxes { lappend tag_left [lindex $box 2] }
set compare_x0 [tcl::mathfunc::min {*}$tag_left]
set tag_right {}
foreach box $tag_boxes { if {[lindex $box 0] > $compare_x0} { lappend tag_right [lindex $box 0] } }
set compare_x1 [tcl::mathfunc::min {*}$tag_right]

set data_edges [lsort -real -index 0 $data_boxes]
set channels {}
for {set i 0} {$i < [llength $data_edges] - 1} {incr i} {
  set gap_x0 [lindex $data_edges $i 2]
  set gap_x1 [lindex $data_edges [expr {$i + 1}] 0]
  if {$gap_x1 - $gap_x0 > 4 * $halo} { lappend channels [list $gap_x0 $gap_x1] }
}
if {[llength $channels] != 3} { error "spares: found [llength $channels] data channels, expected 3" }

# ------------------------------------------------------------------------------
# Group places
# ------------------------------------------------------------------------------

# An even grid in each standard-cell region, finer in the west logic (FTQ,
# miss, flush, delivery control) and in the east strip (rename output, read
# crossbar), where a late control fix is likeliest. A point over a macro or
# its halo is dropped.
proc grid {x0 y0 x1 y1 pitch} {
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
  set rows    [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
  set step_x [expr {($x1 - $x0) / $columns}]
  set step_y [expr {($y1 - $y0) / $rows}]
  set points {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend points [list [expr {$x0 + ($i + 0.5) * $step_x}] [expr {$y0 + ($j + 0.5) * $step_y}]]
    }
  }
  return $points
}

proc over_macro {x y boxes halo} {
  foreach box $boxes {
    lassign $box a b c d
    if {$x > $a - $halo - 1.0 && $x < $c + $halo + 1.0 && $y > $b - $halo - 1.0 && $y < $d + $halo + 1.0} {
      return 1
    }
  }
  return 0
}

set macro_boxes [concat $tag_boxes $data_boxes]
set band_y0 [expr {$data_y1 + $halo}]
set places {}

# West logic
foreach point [grid $core_x0 $core_y0 $data_x0 $core_y1 21.0] {
  if {![over_macro {*}$point $macro_boxes $halo]} { lappend places [list west {*}$point] }
}

# Tag compare
set compare_x [expr {($compare_x0 + $compare_x1) / 2}]
foreach fraction {0.3 0.7} {
  lappend places [list compare $compare_x [expr {$tag_y0 + $fraction * ($tag_y1 - $tag_y0)}]]
}

# Band over the data row
foreach point [grid $data_x0 $band_y0 $data_x1 $core_y1 28.0] {
  lappend places [list band {*}$point]
}

# Data channels
foreach channel $channels {
  lassign $channel x0 x1
  foreach fraction {0.25 0.7} {
    lappend places [list channel [expr {($x0 + $x1) / 2}] [expr {$data_y0 + $fraction * ($data_y1 - $data_y0)}]]
  }
}

# East strip
foreach point [grid $data_x1 $core_y0 $core_x1 $core_y1 21.0] {
  lappend places [list east {*}$point]
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Rows by height, each with the spans that taps, macros and their halos take.
# A group takes two adjacent rows, with two free sites between cells and at
# both ends, because the legalizer's padding check wants one site on each
# side of every cell, fixed ones too.
set site_w [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_h  [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box yMin]] [um [$box xMin]] [um [$box xMax]] $row]
}
set rows [lsort -real -index 0 $rows]

set taken {}
proc take {y x0 x1} {
  global taken
  dict lappend taken [format %.3f $y] [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0.0}]
  foreach entry $rows {
    lassign $entry y rx0 rx1
    if {$y + $row_h <= [um [$box yMin]] - $grow + 1e-6 || $y >= [um [$box yMax]] + $grow - 1e-6} continue
    take $y [expr {[um [$box xMin]] - $grow}] [expr {[um [$box xMax]] + $grow}]
  }
}

proc span_free {y x0 x1} {
  global taken rows
  set inside 0
  foreach entry $rows {
    lassign $entry ry rx0 rx1
    if {abs($ry - $y) < 1e-6 && $x0 >= $rx0 - 1e-6 && $x1 <= $rx1 + 1e-6} { set inside 1; break }
  }
  if {!$inside} { return 0 }
  set key [format %.3f $y]
  if {![dict exists $taken $key]} { return 1 }
  foreach span [dict get $taken $key] {
    lassign $span a b
    if {$x0 < $b - 1e-6 && $x1 > $a + 1e-6} { return 0 }
  }
  return 1
}

# Cells are split between the two rows at the point where the widths balance.
set gap [expr {2 * $site_w}]
set widths {}
set total 0.0
foreach cell $cells {
  set master [$db findMaster [lindex $cell 1]$suffix]
  if {$master eq "NULL"} { error "spares: no master [lindex $cell 1]$suffix" }
  set width [um [$master getWidth]]
  lappend widths $width
  set total [expr {$total + $width + $gap}]
}
set lower {}
set upper {}
set run 0.0
foreach cell $cells width $widths {
  if {$run + ($width + $gap) / 2 <= $total / 2} {
    lappend lower [list {*}$cell $width]
  } else {
    lappend upper [list {*}$cell $width]
  }
  set run [expr {$run + $width + $gap}]
}
proc row_length {members gap} {
  set length $gap
  foreach member $members { set length [expr {$length + [lindex $member 2] + $gap}] }
  return $length
}
set span [expr {max([row_length $lower $gap], [row_length $upper $gap])}]

# The free place nearest a point: row pairs outward from the point, and in
# each pair the start sites outward from the centred one.
set levels {}
foreach entry $rows { lappend levels [lindex $entry 0] }
set levels [lsort -real -unique $levels]

proc find_place {x y} {
  global levels site_w row_h span core_x0
  set index 0
  set best 1e9
  for {set i 0} {$i < [llength $levels] - 1} {incr i} {
    set distance [expr {abs([lindex $levels $i] + $row_h - $y)}]
    if {$distance < $best} { set best $distance; set index $i }
  }
  for {set shift 0} {$shift < 40} {incr shift} {
    foreach sign {1 -1} {
      set i [expr {$index + $sign * $shift}]
      if {$i < 0 || $i + 1 >= [llength $levels]} continue
      set y0 [lindex $levels $i]
      set y1 [lindex $levels [expr {$i + 1}]]
      if {abs($y1 - $y0 - $row_h) > 1e-6} continue
      set start [expr {$core_x0 + round(($x - $span / 2 - $core_x0) / $site_w) * $site_w}]
      for {set step 0} {$step < 400} {incr step} {
        foreach direction {1 -1} {
          set x0 [expr {$start + $direction * $step * $site_w}]
          set x1 [expr {$x0 + $span}]
          if {[span_free $y0 $x0 $x1] && [span_free $y1 $x0 $x1]} {
            return [list $y0 $y1 $x0]
          }
        }
      }
    }
  }
  return {}
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} { error "spares: the clk port has no net" }

proc place_row {group y x0 members} {
  global block db suffix gap dbu rows
  foreach entry $rows {
    if {abs([lindex $entry 0] - $y) < 1e-6} { set orient [[lindex $entry 3] getOrient]; break }
  }
  set x [expr {$x0 + $gap}]
  foreach member $members {
    lassign $member name master width
    set inst [odb::dbInst_create $block [$db findMaster $master$suffix] spare_${group}_$name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $gap}]
    take $y [expr {$x - $width - $gap}] $x
  }
}

set count 0
set report {}
foreach place $places {
  lassign $place region x y
  set found [find_place $x $y]
  if {$found eq {}} { error [format "spares: no free place for a group near (%.1f, %.1f)" $x $y] }
  lassign $found y0 y1 x0
  set group [format g%02d $count]
  place_row $group $y0 $x0 $lower
  place_row $group $y1 $x0 $upper

  # Every input on the group's tie net, outputs open, flops on the clock
  set tie_net [odb::dbNet_create $block spare_${group}_lo]
  [[$block findInst spare_${group}_tielo] findITerm L] connect $tie_net
  foreach cell $cells {
    set inst [$block findInst spare_${group}_[lindex $cell 0]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
  }
  lappend report [format "SPARE %s %-8s at (%6.1f, %6.1f) um, asked (%6.1f, %6.1f)" $group $region \
    [expr {$x0 + $span / 2}] [expr {$y0 + $row_h}] $x $y]
  incr count
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [join $report \n]
puts [format "spares: %d groups of %d cells, %.1f um2" $count [llength $cells] $area]

# Supplies are joined ahead of dont-touch, which global_connect skips
# (ODB-0383). The flops stay free, since a dont-touch flop stops the tree
# builder (ODB-0370).
global_connect
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_dff_* [$inst getName]]} continue
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_*_lo [$net getName]]} { $net setDoNotTouch 1 }
}

write_db $::env(OUT_ODB)
