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

# A database kept at a DRT-1231 stop holds the step's state before its
# routing: the router writes nothing back when it stops. Routed again as it
# stands, it replays the step: in release_9 the clock step's new session
# read the same 201 and 9 violations in its first two rounds and stopped on
# the same pin, u_norm/u_fma/merge/_429_/A, beside the trunk net
# clock_trunk_2_3_net that the step had routed again under its non-default
# rule. The new session therefore starts from another state: the nets still
# under a non-default rule (the step's touched clock nets) leave it, so that
# they keep only the deck's spacing, and the net of the pin that the stop
# names loses its wires, as in the remedy that let 40 hold buffers route
# clean after such a stop.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net setNonDefaultRule NULL
  incr cleared
}
utl::info FLW 9154 "$cleared nets leave their non-default rule"

set step_log $::env(LOG_DIR)/${step}.log
if {[file exists $step_log]} {
  set handle [open $step_log]
  set text [read $handle]
  close $handle
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    # the log may show a name's brackets escaped, as the database may keep them
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set term_name [string range $pin [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { utl::error FLW 9155 "no instance $inst_name for the pin $pin that DRT-1231 names" }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 9155 "no net on the pin $pin that DRT-1231 names" }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    utl::info FLW 9156 "[$net getName] on $pin, named by DRT-1231, loses its wires"
  }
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
