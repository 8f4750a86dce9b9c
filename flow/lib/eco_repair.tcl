source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_1_grt.sdc
# Port budgets count from the mean clock arrival of the layout, as in the
# sign-off, so the block's own constraints are read again on the routed tree.
if {[info exists ::env(FUNC_SDC)]} {
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The flow's loader does not bar any cell, each stage does. Without this, the
# repair of turriff_qr_route_3 took HB1xp67 delay cells as wire buffers
# (wire20503, 431 ps slew on the worst setup path).
set_dont_use $::env(DONT_USE_CELLS)

# parasitics of the routed wires, with the cuts' resistance (eco_extract.tcl)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}

proc slacks {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 9060 "setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  return [list $setup $hold]
}

# slew, load and hold repair
# The flow repairs slew and load on estimates, which routed wires can exceed,
# and swaps alone leave hold misses where a path has too few cells to slow.
# Buffers and larger drivers go in on the extracted wires, every other cell
# stays where it is, and only the nets that changed are routed again.
lassign [slacks] setup hold
set status {}
set masters {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Nets that run over a hard block are left as routed. Their buffers can
# stand only where rows are, at either end of the wire: in
# turriff_qr_route_3 the placer put the repair's wire20537 in the channel
# above the near row, 150 um from its loads in the strip, and it gave the
# worst slew and load pins of that sign-off. Such nets are repaired before
# routing, where the placer sees the whole net.
set over_blocks {}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {5 * [$block getDefUnits]}]
    lappend blocks [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
      [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
  }
}
if {[llength $blocks]} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
    set box [$net getTermBBox]
    foreach inner $blocks {
      lassign $inner x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        $net setDoNotTouch 1
        lappend over_blocks $net
        break
      }
    }
  }
}
utl::info FLW 9063 "[llength $over_blocks] nets over a hard block left as routed"

remove_fillers
global_route -start_incremental
# Slew and load are repaired to 80% and 90% of their limits.
repair_design -slew_margin 20 -cap_margin 10 -verbose
# The hold repair may add buffers up to 4% of the cells. At 2% the repair of
# turriff_qr_route_4 stopped with an error (RSZ-0060) at -23.2 ps, on the
# scan inputs of registers whose trees the clock balance had delayed; the
# buffers that it has put in by then are kept.
# The shift paths are repaired too, with scan_en free, as in the clock
# stage: held at 0 here, the repair of turriff_qr_route_4 timed func only and
# its sign-off missed hold in shift by 51.0 ps at SS, at scan_in[20] into
# col[0]'s hold registers, whose gated tree the clock balance had delayed.
# The hold checks of func and shift differ only in the case of scan_en
# (same uncertainty, derates and input delays of 0 ps at the same means).
set scan_en [get_ports -quiet scan_en]
if {[llength $scan_en]} {
  unset_case_analysis $scan_en
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 9073 "hold [format %.1f $hold] ps with scan_en free"
}
if {$hold < 0} {
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 \
                -max_buffer_percent 4 -verbose} message]} {
    utl::warn FLW 9072 "hold repair stopped: $message"
  }
}
if {[llength $scan_en]} {
  set_case_analysis 0 $scan_en
}
foreach net $over_blocks {
  $net setDoNotTouch 0
}

set touched {}
set placed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    continue
  }
  lappend placed $inst
  if {![dict exists $masters $name]} { incr added }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
# The new and resized cells keep two sites from their neighbours. Abutted
# to a routed register, a delay buffer of the clock balance took the access
# of its SE pin and stopped the router with DRT-1231 in turriff_qr_route_5.
foreach inst $placed {
  dpl::set_padding_inst $inst 2 2
}
# A buffer on a wire over a tile lands 70 um from the nearest row, beyond
# the placer's default reach of 100 rows.
detailed_placement -max_displacement {300 120}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} { $inst setPlacementStatus [dict get $status $name] }
}
global_route -end_incremental
utl::info FLW 9062 "$added cells added, [dict size $touched] nets to route again"
if {[dict size $touched] == 0} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# routing of the top as a whole, its clock nets aside (eco_route_whole.tcl);
# where violations are left, sessions of their own go on (eco_rounds_again.tcl)
source [file join [file dirname $::env(RUN_SCRIPT)] eco_route_whole.tcl]
eco_route_whole $block $::env(REPORTS_DIR)/5_6_eco_repair_drc.rpt $::env(RESULTS_DIR)/5_6_eco_repair_failed.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

lassign [slacks] setup hold
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
