source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(PLACED_ODB)]
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 0
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/place_summary.txt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells, area and Vt share
set cells 0
set slvt 0
set std_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
  if {[$master isEndCap] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set std_area [expr {$std_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[string match SDFH* [$master getName]]} { incr scan_flops }
  if {[string match DFF* [$master getName]]} { incr flops }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]

# free area
# The core less the macros with their halos, and less the soft blockages that
# keep the logic out of the macro channels.
set taken 0.0
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set taken [expr {$taken + [$box getDX] * [$box getDY] / double($dbu) / $dbu}]
  lappend blocked $box
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set inside 0
  foreach region $blocked {
    if {[$box xMin] >= [$region xMin] && [$box xMax] <= [$region xMax] &&
        [$box yMin] >= [$region yMin] && [$box yMax] <= [$region yMax]} { set inside 1 }
  }
  if {$inside} continue
  set halo [$inst getHalo]
  set dx [expr {[$box getDX] / double($dbu)}]
  set dy [expr {[$box getDY] / double($dbu)}]
  if {$halo ne "NULL"} {
    set dx [expr {$dx + ([$halo xMin] + [$halo xMax]) / double($dbu)}]
    set dy [expr {$dy + ([$halo yMin] + [$halo yMax]) / double($dbu)}]
  }
  set taken [expr {$taken + $dx * $dy}]
}
set free [expr {$core_area - $taken}]

puts $report [format "cells %d (scan flops %d, plain flops %d)" $cells $scan_flops $flops]
puts $report [format "slvt %d (%.1f%%)" $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
puts $report [format "standard cell area %.0f um2, macros %.0f um2, core %.0f um2" $std_area $macro_area $core_area]
puts $report [format "utilization %.1f%% of %.0f um2 free of macros and halos" [expr {100.0 * $std_area / $free}] $free]

# timing at each corner
foreach corner $::env(CORNERS) {
  puts $report [format "%s setup wns %.1f tns %.1f hold wns %.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
close $report

report_checks -path_delay max -group_path_count 10 -format end -corner slow > $::env(REPORTS_DIR)/place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1 -corner slow > $::env(REPORTS_DIR)/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/place_electrical.txt
check_setup -verbose > $::env(REPORTS_DIR)/place_check_setup.txt
puts [exec cat $::env(REPORTS_DIR)/place_summary.txt]
