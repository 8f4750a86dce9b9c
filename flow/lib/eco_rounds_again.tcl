source $::env(SCRIPTS_DIR)/load.tcl

# Routing of the repair step or the last step continued in a session of its
# own on the routed database that the step kept with violations left
# (eco_route_whole.tcl). AGAIN_STEP names the step and AGAIN_ODB the
# database that the step would have written. The session routes to the end
# (DETAILED_ROUTE_END_ITERATION). Where violations are left, it writes its
# routes back to the kept database and stops with FLW-9152, and make starts
# another session on it, up to AGAIN_SESSIONS in all. A DRT-1231 stop fails
# the step: the router writes nothing back then.
#
# A new session on a routed database routed release_5's last step from 598
# violations to 323, 2 and 0, and release_7's from 290 to 0. On release_9's
# repair step, routed in two rounds to 284 violations, it read 284 and 284
# and stopped with DRT-1231 at the start of its third round; the steps
# therefore route the whole top (eco_route_whole.tcl), and these sessions
# serve only where that leaves violations.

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
set kept $::env(RESULTS_DIR)/${step}_failed.odb
load_design ${step}_failed.odb 5_1_grt.sdc
set block [ord::get_db_block]
set step_report $::env(REPORTS_DIR)/${step}_drc.rpt
if {[file exists $step_report]} {
  utl::info FLW 9151 "$step left [drc_count $step_report] violations in its report, routed again in a new session"
} else {
  utl::info FLW 9151 "$step stopped before its report, routed again in a new session"
}

# The clock stage's non-default rules: the step kept them only on the nets
# that it routed again; here every net leaves them, as in
# eco_reroute_again.tcl.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net setNonDefaultRule NULL
  incr cleared
}
utl::info FLW 9154 "$cleared nets leave their non-default rule"

set report $::env(REPORTS_DIR)/${step}_again_drc.rpt
file delete -force $report
if {[catch {detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
              -output_drc $report -verbose 1} message]} {
  utl::error FLW 9159 "routing in a new session stopped: $message"
}
set left [drc_count $report]
if {$left > 0} {
  orfs_write_db $kept
  utl::error FLW 9152 "$left violations left after routing in a new session ($report), routes written back to [file tail $kept]"
}
utl::info FLW 9153 "routed in a new session with no violation"

# later steps read the step's report
file copy -force $report $step_report
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$::env(AGAIN_ODB)
