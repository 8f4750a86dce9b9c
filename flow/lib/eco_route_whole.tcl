# Routing of an ECO step on the top as a whole: every signal net but the
# clock nets loses its wires, and the top is routed again on its guides.
#
# The ECO routing of the cut nets alone stopped with DRT-1231 at the start
# of its third round (iteration 2) in release_9's clock step, its repair
# step and every new session of the repair step, one of them on the routed
# database; bounded to two rounds, it stayed at 284 violations, nearly all
# on M2 in the south strip (runs/release_9.rst). A probe on the repair
# step's kept database that cut the wires of its 64,848 signal nets and
# kept those of its 455 clock nets routed the top through the third round
# and on: 14,781, 1,451, 835 and 30 violations in its first four rounds
# (twelve threads), as the top's first detailed routing (15,491, 1,972,
# 1,464, 20). The clock nets keep their wires, so that the clock trees that
# the clock step balanced stay as they were timed.

proc eco_route_whole_count {report} {
  if {![file exists $report]} {
    utl::error FLW 9157 "the routing report $report is missing"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [regexp -all {violation type:} $text]
}

# block: the top; report: the step's routing report, which later steps
# read; failed_odb: the database kept for a session of its own where
# violations are left (eco_rounds_again.tcl).
proc eco_route_whole {block report failed_odb} {
  set cleared 0
  set cut 0
  set clocks 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr clocks
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cut
    }
  }
  utl::info FLW 9160 "$cut signal nets lose their wires, $clocks clock nets keep theirs, $cleared nets leave their non-default rule"

  file delete -force $report
  if {[catch {detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
                -output_drc $report -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
      error "detailed routing stopped: $message"
    }
    utl::error FLW 9161 "routing of the whole top stopped with DRT-1231"
  }
  set left [eco_route_whole_count $report]
  if {$left == 0} {
    utl::info FLW 9162 "the whole top routed with no violation"
    return
  }
  orfs_write_db $failed_odb
  utl::error FLW 9075 "$left violations left after routing the whole top, database kept as [file tail $failed_odb] for a session of its own"
}
