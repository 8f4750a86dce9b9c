# Detailed routing of an ECO step on the routed top, sourced by
# eco_clock.tcl and eco_repair.tcl after the touched nets' wires are
# destroyed. `touched` is a dict of the nets that are routed again.
#
# Non-default rules. The clock stage gives the tree roots and the trunk a
# non-default rule (double spacing; double width and spacing on the trunk).
# The first ECO routing of release_2's clock balance left 152 markers after
# two rounds, and 151 of them involve a net with such a rule, most at a pin's
# via against a supply rail on M1 or M2, on nets that the ECO did not touch
# (17 on clknet_0_u_distributor/col[2].in_clock alone). The same spots were
# clean in the router's own check of the placed database before the routing
# (drt::check_drc over 50 to 60 um by 10 to 22 um: no marker), so the router
# made them while it worked round the new cells. The third round then ripped
# up a register's net beside one of them and stopped with DRT-1231. Here the
# nets that keep their wires lose the rule before routing: their routed
# geometry stays as the clock stage's routing made it and is checked at the
# deck's own spacing, which the sign-off also applies. The nets that are
# routed again keep their rule.
#
# DRT-1231. An ECO's routing can stop with DRT-1231 (a pin without an access
# point) on a net that it did not touch. The named pin's net then loses its
# wires too and the routing starts again, at most twice.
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
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error "DRT-1231 names $pin, whose instance is not in the block" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 names $pin, which has no net" }
    set net [$iterm getNet]
    utl::warn FLW 9075 "routing stopped with DRT-1231 on $pin: net [$net getName] loses its wires, attempt [expr {$attempt + 1}]"
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
