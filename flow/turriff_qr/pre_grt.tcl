# Clock nets are routed on M5 to M7, the layers whose resistance the tree was
# built on (pre_cts.tcl). On M2 and M3 the leaf wires would have twice the
# resistance or more. The trunk's nets carry their own rule of triple width,
# and its long runs take M6 and M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7
utl::info FLW 9061 "clock nets routed on M5 to M7"

# gaps beside the tiles
# Nets from the middle channel to the strip ran up to 200 um on M2 and M3
# in the gaps between the tile columns and at the core's edges, where the
# tiles leave those layers free, and gave up to 0.55 ns of slew at SS in
# release_3. Most of M2 and M3 there is taken from the global router, so
# that long runs take M5 and M7; the detailed router still reaches the pins
# of the cells in the gaps on those layers.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set spans {}
set strip_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spans [list [$box xMin] [$box xMax]]
  set strip_top [expr {min($strip_top, [$box yMin])}]
}
set edge [$core xMin]
set gaps {}
foreach span [lsort -unique -integer -index 0 $spans] {
  lassign $span x0 x1
  if {$x0 > $edge} { lappend gaps [list $edge $x0] }
  set edge [expr {max($edge, $x1)}]
}
if {[$core xMax] > $edge} { lappend gaps [list $edge [$core xMax]] }
foreach gap $gaps {
  lassign $gap x0 x1
  set region [list [expr {$x0 / double($dbu)}] [expr {$strip_top / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  foreach layer {M2 M3} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 0.9
  }
}
utl::info FLW 9123 "[llength $gaps] gaps beside the tiles keep 10% of M2 and M3 for the global router"
