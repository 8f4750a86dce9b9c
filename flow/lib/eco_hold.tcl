source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_swaps.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed wires
# The swaps moved no wire, so the extraction of the swap session still holds.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

proc slacks {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 9060 "setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  return [list $setup $hold]
}

lassign [slacks] setup hold
if {$hold >= 0} {
  utl::info FLW 9061 "hold met on the routed wires, no buffer added"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# hold buffers
# Threshold-voltage swaps alone leave hold misses where a path has too few
# cells to slow. Delay buffers go in on the failing paths, every cell that
# was there stays where it is, and only the nets that the buffers cut are
# routed again.
set status {}
set masters {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 \
  -max_buffer_percent 2 -verbose

set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    continue
  }
  if {![dict exists $masters $name]} { incr added }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} { $inst setPlacementStatus [dict get $status $name] }
}
global_route -end_incremental
utl::info FLW 9062 "$added cells added, [dict size $touched] nets to route again"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# routing of the cut nets
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -output_drc $::env(REPORTS_DIR)/5_6_eco_hold_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

lassign [slacks] setup hold
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
