# ==============================================================================
# detail_route.tcl   Detailed route up to M7
# ==============================================================================

read_db $::env(IN_ODB)

if {![grt::have_routes]} {
  error "detail_route: [file tail $::env(IN_ODB)] holds no global route"
}

set reports $::env(REPORT_DIR)
file mkdir $reports

# The router's threads are pinned, whatever the machine, so that a rerun
# repeats exactly. ROUTE_END_ITER stops the router after that many passes,
# so that a database can be written early for a first sign-off run. A later
# session cannot route on from it, because the router starts its initial
# pass again.
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 14}]
set_thread_count $threads
set end_iter {}
if {[info exists ::env(ROUTE_END_ITER)]} {
  set end_iter [list -droute_end_iter $::env(ROUTE_END_ITER)]
}

set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $reports/route_maze.log \
  -drc_report_iter_step 1 \
  {*}$end_iter \
  -verbose 1

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set drc [open $reports/route_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $drc
}
puts "detail_route: $violations violations"

# The database is written before the check, so that a route that leaves
# unrouted nets can still be read and repaired from where it stopped.
write_db $::env(OUT_ODB)

if {![info exists ::env(ROUTE_END_ITER)] && ![design_is_routed]} {
  error "detail_route: the design has unrouted nets"
}
