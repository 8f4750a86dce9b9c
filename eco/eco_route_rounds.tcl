# Not used by the build or CI. Kept from the ECO routing of the repair and last
# steps as it ran at commit 4d84c6c (with that commit's Makefile and
# flow/lib/eco_rounds_again.tcl); from 0a35908 those steps route the whole top
# (flow/lib/eco_route_whole.tcl).
#
# Routing of an ECO step in parts: the step routes its first two rounds
# (iterations 0 and 1), and where violations are left, make routes the
# routed database to the end in new sessions (eco_rounds_again.tcl).
#
# Every DRT-1231 stop of the top's ECO routing whose rounds the log shows
# came at the start of the third round (iteration 2), each time on another
# pin: release_9's clock step (201 and 9 violations after its first two
# rounds, then u_norm/u_fma/merge/_429_/A), its repair step (2,099 and 284,
# then u_distributor/col[0].out_data[24]$_DFFE_PP_/SE) and that step's new
# session (2,108 and 282, then u_star/first[0].u_add/valid_pipe[0]$_SDFF_PN0_/D).
# pin_access on the repair step's kept database found a preferred access
# point on all 205,545 signal pins of its cells, so the stop does not follow
# from a pin that has none. The router writes nothing back when it stops,
# so each stop lost the whole step's routing. Two rounds end normally and
# leave their wires in the database. A new session on a routed database
# with violations left routed release_7's last step clean in its first
# round (290 violations), where the router had stalled in the same session.
#
# The clock step keeps eco_route.tcl: its database stands in release_9, and
# any change to its scripts would route it again.

proc eco_route_drc_count {report} {
  if {![file exists $report]} {
    utl::error FLW 9157 "the routing report $report is missing"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [regexp -all {violation type:} $text]
}

# touched: dict of the nets routed again; report: the step's routing report,
# which later steps read; failed_odb: the database kept for the new session.
proc eco_route_rounds {block touched report failed_odb} {
  # The clock stage's non-default rules stay only on the touched nets, as in
  # eco_route.tcl.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[dict exists $touched [$net getName]]} continue
    $net setNonDefaultRule NULL
    incr cleared
  }
  utl::info FLW 9074 "$cleared nets that keep their wires leave their non-default rule"

  # -droute_end_iter 1 runs the rounds 0 and 1; with 2, release_9's repair
  # step began its third round and stopped there with DRT-1231 on
  # u_distributor/col[0].out_data[24]$_DFFE_PP_/SE, as without a bound.
  file delete -force $report
  set failed [catch {detailed_route -droute_end_iter 1 \
                       -output_drc $report -verbose 1} message]
  if {$failed} {
    if {![string match *DRT-1231* $message]} {
      error "detailed routing stopped: $message"
    }
    orfs_write_db $failed_odb
    utl::error FLW 9075 "routing stopped with DRT-1231, database kept as [file tail $failed_odb]"
  }
  set left [eco_route_drc_count $report]
  if {$left == 0} {
    utl::info FLW 9158 "routed in two rounds with no violation"
    return
  }
  orfs_write_db $failed_odb
  utl::error FLW 9075 "$left violations left after two rounds, database kept as [file tail $failed_odb] for a session of its own"
}
