source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed wires, read once for each corner
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $name
  foreach corner {slow fast} {
    read_spef -corner $corner $name
  }
}

proc slacks {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 9050 "setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  return [list $setup $hold]
}

extract $::env(RESULTS_DIR)/5_4_eco.spef
lassign [slacks] setup hold

# repair round
# The routed database is kept as it is unless a path fails. Otherwise the
# repairs are placed among the fixed cells and only the nets they touch are
# routed again.
if {$setup < 0 || $hold < 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  set_dont_use $::env(DONT_USE_CELLS)
  remove_fillers
  read_guides $::env(RESULTS_DIR)/route.guide
  global_route -start_incremental
  if {$setup < 0} { repair_timing -setup -setup_margin 0 -skip_last_gasp }
  if {$hold < 0} { repair_timing -hold -hold_margin 5 -allow_setup_violations }
  detailed_placement

  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      incr touched
    }
  }
  utl::info FLW 9051 "$touched pins on changed cells, their nets routed again"

  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  set rounds {}
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    set rounds [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 {*}$rounds
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  extract $::env(RESULTS_DIR)/5_4_eco.spef
  slacks
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
