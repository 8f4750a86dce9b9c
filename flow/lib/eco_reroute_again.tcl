source $::env(SCRIPTS_DIR)/load.tcl

# The last routing again, in a session of its own, on the database that
# eco_reroute.tcl kept when its routing ended with violations.
#
# After a DRT-1231 stop, eco_reroute.tcl takes the named net's wires off and
# routes again in the same session. In release_7 that second attempt stayed
# at 290 violations from its third round to its fifteenth (shorts and
# end-of-line spacing on M4 beside the new slew buffers), as the third
# attempt of the rebuild at 41789ac had stayed at 361 (runs/release_4.rst),
# where a new session on the same database ended with no violation in its
# first round. This step is that new session.

proc drc_count {report} {
  if {![file exists $report]} {
    utl::error FLW 9150 "the routing report $report is missing"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [regexp -all {violation type:} $text]
}

load_design 5_8_eco_reroute_failed.odb 5_1_grt.sdc
set block [ord::get_db_block]
set before [drc_count $::env(REPORTS_DIR)/5_8_eco_reroute_drc.rpt]
utl::info FLW 9151 "the last routing left $before violations, routed again in a new session"

set report $::env(REPORTS_DIR)/5_8_eco_reroute_again_drc.rpt
file delete -force $report
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -output_drc $report -verbose 1
set left [drc_count $report]
if {$left > 0} {
  utl::error FLW 9152 "$left violations left after routing in a new session ($report)"
}
utl::info FLW 9153 "routed in a new session with no violation"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
