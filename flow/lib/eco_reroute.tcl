source $::env(SCRIPTS_DIR)/load.tcl

# Routing again, in a session of its own, of the repaired top after its last
# swaps, when the repair step's routing left violations.
#
# In the rebuild at 41789ac (runs/release_4.rst) the repair step's routing
# stopped twice with DRT-1231 on pins of nets that it had not touched
# (u_norm/u_rsqrt/y[22] D, then an SE pin in u_star). Its third attempt, run
# in the same session after those nets lost their wires, stayed at 361
# violations from its fifth round to its twentieth, and the flow went on to
# the GDS with them. detailed_route in a new session on that database (run
# reroute_41789ac) takes the pin access of every cell afresh.
#
# The step reads the repair step's report. Routed clean, the router writes
# it empty, and the database is left as it is. A missing report stops the
# step, and so does any violation left after this routing.

proc drc_count {report} {
  if {![file exists $report]} {
    utl::error FLW 9080 "the routing report $report is missing"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [regexp -all {violation type:} $text]
}

set repair_report $::env(REPORTS_DIR)/5_6_eco_repair_drc.rpt
set left [drc_count $repair_report]
if {$left == 0} {
  utl::info FLW 9081 "the repair step routed clean, nothing to route again"
  exit
}
utl::info FLW 9082 "the repair step left $left violations, routed again in a new session"

load_design 5_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_8_eco_reroute_drc.rpt

# DRT-1231 can also stop this routing: the net named loses its wires and the
# routing starts again, at most twice, as in eco_route.tcl.
for {set attempt 1} {1} {incr attempt} {
  set log [file rootname $report]_attempt$attempt.log
  utl::teeFileBegin $log
  set failed [catch {detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
                       -output_drc $report -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} break
  if {$attempt > 2 || ![string match *DRT-1231* $message]} {
    utl::error FLW 9083 "routing again stopped: $message"
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    utl::error FLW 9084 "routing again stopped with DRT-1231, and $log names no pin"
  }
  set pin [lindex $pins end]
  set slash [string last / $pin]
  set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} { utl::error FLW 9085 "DRT-1231 names $pin, whose instance is not in the block" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 9085 "DRT-1231 names $pin, which has no net" }
  set net [$iterm getNet]
  utl::warn FLW 9075 "routing stopped with DRT-1231 on $pin: net [$net getName] loses its wires, attempt [expr {$attempt + 1}]"
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set left [drc_count $report]
if {$left > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_8_eco_reroute_failed.odb
  utl::error FLW 9086 "$left violations left after routing again ($report), database kept as 5_8_eco_reroute_failed.odb"
}
utl::info FLW 9087 "routed again with no violation"
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
