set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# clock balance between the core tree, the tiles and axi_aclk
# The tree builder leaves the axi_aclk tree about 900 ps ahead of the core
# tree, and the tiles' registers ahead of the top's by the part of their
# insertion delay that it does not count. Buffers go in ahead of each tile's
# clock pin and at the root of axi_aclk until each group's mean arrival at the
# fast corner is within 15 ps of the top's registers. The chains lose more of
# their delay at the fast corner than the wire-heavy core tree, so they are
# balanced where hold binds, and setup at the slow corner takes the rest.
set corner fast
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# mean insertion delay of a tile, from its view at that corner
set handle [open $::env(TILE_VIEWS)/qr_tile_$corner.lib]
set view [read $handle]
close $handle
set insertion [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view]
if {[llength $insertion] != 4} { utl::error FLW 9081 "no clock tree path in the tile's $corner view" }
set tile_insertion [expr {([lindex $insertion 1] + [lindex $insertion 3]) / 2.0}]
utl::info FLW 9085 "tile insertion delay [format %.1f $tile_insertion] ps"

proc pin_arrival {name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# one buffer between a net and some of its loads
proc delay_stage {block master net loads name} {
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [[lindex $loads 0] getAvgXY] found x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

set target [mean_clock_arrival clk $corner]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qr_tile"} { lappend tiles [$inst getName] }
}

# A group's buffers go in a few at a time, as many as the delay of the last
# ones says it still needs, at most four a round, since one buffer's delay
# varied from 8 to 55 ps with where it landed.
proc balance {label behind_script insert_script} {
  set behind [uplevel 1 $behind_script]
  set step 0.0
  set added 0
  set stalled 0
  while {$behind >= 15 && $added < 80 && $stalled < 3} {
    set count [expr {max(1, min(4, int($behind / max($step, 25.0))))}]
    for {set k 0} {$k < $count} {incr k} {
      uplevel 1 [list set stage $added]
      uplevel 1 $insert_script
      incr added
    }
    estimate_parasitics -placement
    set now [uplevel 1 $behind_script]
    utl::info FLW 9087 "$label: $count more, from [format %.1f $behind] to [format %.1f $now] ps"
    set step [expr {($behind - $now) / $count}]
    set behind $now
    set stalled [expr {$step > 0 ? 0 : $stalled + 1}]
  }
  if {$stalled} { utl::warn FLW 9086 "$label: the last delay buffers added no delay" }
  utl::info FLW 9082 "$label: $added delay buffers, [format %.1f $behind] ps ahead of the top's registers"
  return $added
}

set added 0
foreach name [lsort $tiles] {
  set pin [[$block findInst $name] findITerm clk]
  incr added [balance $name {expr {$target - [pin_arrival $name/clk $corner] - $tile_insertion}} {
    delay_stage $block $buffer_master [$pin getNet] [list $pin] ${name}_clock_delay_$stage
  }]
}

set root [[$block findBTerm axi_aclk] getNet]
incr added [balance axi_aclk {expr {$target - [mean_clock_arrival axi_aclk $corner]}} {
  delay_stage $block $buffer_master $root [$root getITerms] axi_aclk_delay_$stage
}]
utl::info FLW 9084 "$added clock delay buffers"
global_connect
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again before timing repair.
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
