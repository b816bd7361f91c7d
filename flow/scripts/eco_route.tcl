# ==============================================================================
# eco_route.tcl   Detailed route of the ECO's changed nets, one attempt
# ==============================================================================

# Run by eco_route.sh on the database that eco.tcl writes, in which the
# changed nets have no wire and have new guides. The router keeps every net
# that still has its wire and routes the rest (its first passes take routed
# nets as they are). ECO_PINS names pins on which an earlier attempt stopped
# with DRT-1231 (a pin without an access point, on a net that the ECO had
# not touched); those pins' nets lose their wire here and are routed again
# from their guides. ECO_FULL_ROUTE=1 takes the wire off every net and
# routes the whole block from its guides, as the last resort.

read_db $::env(IN_ODB)

if {![grt::have_routes]} {
  error "eco_route: [file tail $::env(IN_ODB)] holds no guides"
}

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

set cleared 0
if {[info exists ::env(ECO_PINS)] && [file exists $::env(ECO_PINS)]} {
  set file [open $::env(ECO_PINS)]
  set names [split [string trim [read $file]] \n]
  close $file
  foreach name $names {
    if {$name eq ""} continue
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} { error "eco_route: no pin $name in the database" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco_route: pin $name has no net" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
      puts "eco_route: [$net getName] on $name is routed again"
    }
  }
}
if {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE)} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco_route: every net is routed again from its guides"
}
puts "eco_route: $cleared more nets lost their wire"

set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 14}]
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $reports/eco_route_drc.rpt \
  -verbose 1

set violations 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set drc [open $reports/eco_route_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $drc
}
puts "eco_route: $violations violations"

if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}
write_db $::env(OUT_ODB)
