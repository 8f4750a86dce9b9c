set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# clock balance between the core tree, the tiles and axi_aclk
# The tree builder leaves the axi_aclk tree about 900 ps ahead of the core
# tree, and the tiles' registers ahead of the top's by the part of their
# insertion delay that it does not count. Buffers go in ahead of each tile's
# clock pin until the tile's registers are clocked within 15 ps of the mean of
# the top's registers that it exchanges data with, and at the root of
# axi_aclk until its mean arrival is within 15 ps of the top's registers. The
# top's register tree spreads over about 300 ps at the fast corner, and the
# registers next to a tile are not at its mean. The chains lose more of their
# delay at the fast corner than the wire-heavy core tree, so they are balanced
# where hold binds, and setup at the slow corner takes the rest.
set corner fast
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# mean arrival at a tile's own registers, written with its views at that corner
set insertion_file $::env(TILE_VIEWS)/qr_tile_$corner.insertion
if {![file exists $insertion_file]} { utl::error FLW 9081 "no $insertion_file: the tile's views are older than its insertion record" }
set tile_insertion ""
set handle [open $insertion_file]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq "clk"} { set tile_insertion [lindex $line 1] }
}
close $handle
if {![string is double -strict $tile_insertion]} { utl::error FLW 9088 "no clk line in $insertion_file" }
utl::info FLW 9085 "tile insertion delay [format %.1f $tile_insertion] ps (mean arrival at its registers)"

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

# clock arrival at each register of the top, by instance (database name)
set arrival {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [sta::time_sta_ui [dict get $corners $corner]]
}

# mean arrival at the top's registers that send to a tile or take from it,
# found by a walk of the netlist through at most eight cells each way (the
# search commands' fan-in walk crashed on this netlist)
proc walk_registers {iterm forward arrival depth seen_name} {
  upvar 1 $seen_name seen
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { return {} }
  foreach other [$net getITerms] {
    if {$other eq $iterm} continue
    if {$forward != [$other isInputSignal]} continue
    set inst [$other getInst]
    set name [$inst getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[dict exists $arrival $name]} { lappend found [dict get $arrival $name]; continue }
    if {$depth == 0 || [[$inst getMaster] isBlock]} continue
    foreach next [$inst getITerms] {
      if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
        lappend found {*}[walk_registers $next $forward $arrival [expr {$depth - 1}] seen]
      }
    }
  }
  return $found
}
proc neighbour_arrival {tile arrival} {
  set times {}
  set seen {}
  foreach iterm [[[ord::get_db_block] findInst $tile] getITerms] {
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    if {[$iterm isOutputSignal]} {
      lappend times {*}[walk_registers $iterm 1 $arrival 8 seen]
    } elseif {[$iterm isInputSignal]} {
      lappend times {*}[walk_registers $iterm 0 $arrival 8 seen]
    }
  }
  if {![llength $times]} { utl::error FLW 9089 "$tile exchanges data with no register of the top" }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  utl::info FLW 9090 "$tile: [llength $times] registers of the top next to it, mean arrival [format %.1f $mean] ps"
  return $mean
}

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
  set near [neighbour_arrival $name $arrival]
  incr added [balance $name {expr {$near - [pin_arrival $name/clk $corner] - $tile_insertion}} {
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
