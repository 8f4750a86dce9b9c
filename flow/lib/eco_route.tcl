# routing of an ECO step on the routed top, after the touched nets lost
# their wires; touched is a dict of the nets routed again

# The clock stage's non-default rules stay only on the touched nets. With
# them on every clock root, the clock balance of release_2 left 152 markers
# after two rounds, 151 of them on such nets where the placed database had
# none, and its third round stopped with DRT-1231. A net routed again beside
# the trunk then keeps only the deck's spacing from it.

# DRT-1231 can name a pin of a net that the ECO did not touch. Routing
# started again in the same session after such a stop stalled or stopped
# again in every build that tried it (361 violations in release_4, 290 in
# release_7's last step, 7 in release_8's clock step, and two stops in
# turn in release_8's repair step), where a new session routed the same
# database clean in its first round. The database is therefore kept as
# failed_odb, and make routes it in a session of its own
# (eco_reroute_again.tcl).
proc eco_route {block touched report failed_odb} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[dict exists $touched [$net getName]]} continue
    $net setNonDefaultRule NULL
    incr cleared
  }
  utl::info FLW 9074 "$cleared nets that keep their wires leave their non-default rule"

  set failed [catch {detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
                       -output_drc $report -verbose 1} message]
  if {!$failed} return
  if {![string match *DRT-1231* $message]} {
    error "detailed routing stopped: $message"
  }
  orfs_write_db $failed_odb
  utl::error FLW 9075 "routing stopped with DRT-1231, database kept as [file tail $failed_odb]"
}
