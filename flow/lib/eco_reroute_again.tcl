source $::env(SCRIPTS_DIR)/load.tcl

# An ECO step's routing again, in a session of its own, on the database that
# the step kept when its routing stopped with DRT-1231 or, in the last step,
# ended with violations (eco_route.tcl, eco_reroute.tcl). AGAIN_STEP names the
# step and AGAIN_ODB the database that the step would have written.
#
# In release_7 the last step's second attempt in the session of its
# DRT-1231 stop stayed at 290 violations from its third round to its
# fifteenth (shorts and end-of-line spacing on M4 beside the new slew
# buffers), as the third attempt of the rebuild at 41789ac had stayed at 361
# (runs/release_4.rst); a new session on the same database ended with no
# violation in its first round.

proc drc_count {report} {
  if {![file exists $report]} {
    utl::error FLW 9150 "the routing report $report is missing"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [regexp -all {violation type:} $text]
}

set step $::env(AGAIN_STEP)
load_design ${step}_failed.odb 5_1_grt.sdc
set block [ord::get_db_block]
set step_report $::env(REPORTS_DIR)/${step}_drc.rpt
if {[file exists $step_report]} {
  utl::info FLW 9151 "$step left [drc_count $step_report] violations in its report, routed again in a new session"
} else {
  utl::info FLW 9151 "$step stopped before its report, routed again in a new session"
}

set report $::env(REPORTS_DIR)/${step}_again_drc.rpt
file delete -force $report
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -output_drc $report -verbose 1
set left [drc_count $report]
if {$left > 0} {
  utl::error FLW 9152 "$left violations left after routing in a new session ($report)"
}
utl::info FLW 9153 "routed in a new session with no violation"

# later steps read the step's report
file copy -force $report $step_report
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$::env(AGAIN_ODB)
