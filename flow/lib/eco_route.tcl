# routing of an ECO step on the routed top, after the touched nets lost
# their wires; touched is a dict of the nets routed again

# The clock stage's non-default rules stay only on the touched nets. With
# them on every clock root, the clock balance of release_2 left 152 markers
# after two rounds, 151 of them on such nets where the placed database had
# none, and its third round stopped with DRT-1231. A net routed again beside
# the trunk then keeps only the deck's spacing from it.

# DRT-1231 can name a pin of a net that the ECO did not touch. That net then
# loses its wires too and the routing starts again, at most twice.
proc eco_route {block touched report} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[dict exists $touched [$net getName]]} continue
    $net setNonDefaultRule NULL
    incr cleared
  }
  utl::info FLW 9074 "$cleared nets that keep their wires leave their non-default rule"

  for {set attempt 1} {1} {incr attempt} {
    set log [file rootname $report]_attempt$attempt.log
    utl::teeFileBegin $log
    set failed [catch {detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
                         -output_drc $report -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} { return }
    if {$attempt > 2 || ![string match *DRT-1231* $message]} {
      error "detailed routing stopped: $message"
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error "detailed routing stopped with DRT-1231, and $log names no pin"
    }
    set pin [lindex $pins end]
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    # The router escapes every bracket of a name, the database only those
    # of the module path (eco_reroute.tcl, release_7).
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} {
      set plain [string map {\\ {}} $name]
      foreach candidate [$block getInsts] {
        if {[string map {\\ {}} [$candidate getName]] eq $plain} { set inst $candidate; break }
      }
    }
    if {$inst eq "NULL"} { error "DRT-1231 names $pin, whose instance is not in the block" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 names $pin, which has no net" }
    set net [$iterm getNet]
    utl::warn FLW 9075 "routing stopped with DRT-1231 on $pin: net [$net getName] loses its wires, attempt [expr {$attempt + 1}]"
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
