set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# leaves wider than the clustering asked are split, and registers far from
# their leaf driver move to a nearer leaf (clock_strays.tcl)
source [file join [file dirname [info script]] clock_strays.tcl]
set split_copies [split_wide_leaves $block 60 50]
if {[move_clock_strays $block 60] || $split_copies} {
  estimate_parasitics -placement
}

# balance of the leaf trees, the tiles and axi_aclk
# Each group is balanced at the slow corner by buffers at its root until it is
# within 15 ps of its target. Setup binds there, and the routed top of the
# previous tree (signoff_top_2) had its worst hold there too.
set corner slow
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
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  $net setDoNotTouch $kept
  [$buffer findITerm Y] connect $output
  lassign [[lindex $loads 0] getAvgXY] found x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# clock arrival at each register of the top, by instance (database name)
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set arrival {}
dict for {pin corners} [dict get $latencies clk] {
  dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [sta::time_sta_ui [dict get $corners $corner]]
}
set axi_registers {}
dict for {pin corners} [dict get $latencies axi_aclk] {
  lappend axi_registers [[sta::sta_to_db_inst [$pin instance]] getName]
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
proc neighbour_arrival {label names arrival} {
  set times {}
  set seen {}
  foreach name $names {
    dict set seen $name 1
  }
  foreach name $names {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      if {[[$iterm getMTerm] getName] in {clk CLK}} continue
      if {[$iterm isOutputSignal]} {
        lappend times {*}[walk_registers $iterm 1 $arrival 8 seen]
      } elseif {[$iterm isInputSignal]} {
        lappend times {*}[walk_registers $iterm 0 $arrival 8 seen]
      }
    }
  }
  if {![llength $times]} { utl::error FLW 9089 "$label exchanges data with no register of clk" }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  utl::info FLW 9090 "$label: [llength $times] registers of clk next to it, mean arrival [format %.1f $mean] ps"
  return $mean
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

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qr_tile"} { lappend tiles [$inst getName] }
}

# leaf trees
# The tree builder gives the leaf trees and the distributor's gated trees
# different depths, and the stream port registers hang on all of them.
proc tree_registers {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { set names [dict merge $names [tree_registers $output]] }
    } else {
      dict set names [$inst getName] 1
    }
  }
  return $names
}
proc tree_arrivals {tree_names corner} {
  set owner {}
  dict for {label names} $tree_names {
    foreach name [dict keys $names] { dict set owner $name $label }
  }
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $owner $name]} {
      dict lappend sums [dict get $owner $name] [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  return [dict map {label times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
}
set trees {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clock_leaf_* [$inst getName]] || [string match clock_channel_* [$inst getName]]} {
    dict set trees [$inst getName] [[$inst findITerm Y] getNet]
  } elseif {[string match ICG* $master]} {
    dict set trees [$inst getName] [[$inst findITerm GCLK] getNet]
  }
}
set tree_names {}
dict for {label net} $trees {
  dict set tree_names $label [tree_registers $net]
}

# Every tree is delayed to the mean arrival at the tiles' registers (pin
# arrival plus recorded insertion delay), because the tiles exchange data with
# every part of the strip and cannot be advanced. All trees are balanced in
# the same rounds, because each round times the whole design.
set tile_sum 0.0
foreach name $tiles {
  set tile_sum [expr {$tile_sum + [pin_arrival $name/clk $corner] + $tile_insertion}]
}
set means [tree_arrivals $tree_names $corner]
set target [expr {$tile_sum / [llength $tiles]}]
utl::info FLW 9092 "tiles' registers at [format %.1f $target] ps, leaf trees from [format %.1f [tcl::mathfunc::min {*}[dict values $means]]] to [format %.1f [tcl::mathfunc::max {*}[dict values $means]]] ps"
set steps [dict map {label mean} $means { expr {25.0} }]
set added 0
set counts {}
for {set round 0} {$round < 8} {incr round} {
  set inserted 0
  dict for {label net} $trees {
    set behind [expr {$target - [dict get $means $label]}]
    if {$behind < 15} continue
    set count [expr {max(1, min(4, int($behind / max([dict get $steps $label], 10.0))))}]
    for {set k 0} {$k < $count} {incr k} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      set net [delay_stage $block $buffer_master $net $loads leaf_clock_delay_$added]
      incr added
    }
    dict set trees $label $net
    dict set counts $label $count
    incr inserted
  }
  if {!$inserted} break
  estimate_parasitics -placement
  set now [tree_arrivals $tree_names $corner]
  dict for {label mean} $now {
    if {[dict exists $counts $label]} {
      dict set steps $label [expr {max(5.0, ([dict get $now $label] - [dict get $means $label]) / [dict get $counts $label])}]
    }
  }
  set means $now
  set counts {}
  utl::info FLW 9093 "round $round: $inserted trees delayed, earliest [format %.1f [expr {$target - [tcl::mathfunc::min {*}[dict values $means]]}]] ps ahead"
}
utl::info FLW 9094 "$added delay buffers at the roots of the leaf trees"

set arrival {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [sta::time_sta_ui [dict get $corners $corner]]
}
set added 0

# Each tile's pin comes straight from its tap, and the strip registers a
# leaf tree later. Buffers go in ahead of a tile's pin only where its
# registers are clocked ahead of the top's registers that it exchanges data
# with.
foreach name [lsort $tiles] {
  set pin [[$block findInst $name] findITerm clk]
  set near [neighbour_arrival $name [list $name] $arrival]
  incr added [balance $name {expr {$near - [pin_arrival $name/clk $corner] - $tile_insertion}} {
    delay_stage $block $buffer_master [$pin getNet] [list $pin] ${name}_clock_delay_$stage
  }]
}

# axi_aclk meets the core at the first tap's registers. Its feed copies
# clk's way there (pre_cts.tcl), and what is left is balanced ahead of the
# tree below its leaf buffer, as the leaf trees of clk are.
set crossing [neighbour_arrival axi_aclk $axi_registers $arrival]
set axi_leaf [$block findInst axi_leaf]
if {$axi_leaf eq "NULL"} { utl::error FLW 9095 "no axi_leaf buffer: the clock stage's feed of axi_aclk is missing" }
set root [[$axi_leaf findITerm Y] getNet]
incr added [balance axi_aclk {expr {$crossing - [mean_clock_arrival axi_aclk $corner]}} {
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  delay_stage $block $buffer_master $root $loads axi_aclk_delay_$stage
}]
utl::info FLW 9084 "$added clock delay buffers"
global_connect

# Buffers on wires over a tile can land 70 um from the nearest row, beyond
# the detailed placer's default reach of 100 rows. The flow drops the
# placement stage's DETAIL_PLACEMENT_ARGS here, so the reach is given again.
detailed_placement -max_displacement {300 120}

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again before timing repair.
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# slew and capacitance
# Routed wires came out longer than the placement's estimate, and 149 pins
# ended over the slew limit at SS, so the repair keeps a margin of 20%. The
# enable tree is repaired with scan_en free.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10

# drivers of nets over the tiles
# A net from the far row crosses a near tile, about 140 um with no row on
# the way, and the estimate undercounts its route. In turriff_qr_route_4 the
# BUFx3 buffers in the channel that drive such nets into col[3]'s hold
# registers gave 0.49 to 0.62 ns of slew at SS (23 pins over 0.32 ns) on
# nets that also run 74 um sideways, and the ECO leaves nets over a tile as
# routed. A buffer that drives a net over a tile longer than 150 um (a tile
# is 136 um high) is therefore raised to BUFx12f here; in the placed top of
# turriff_qr_route_4 that rule takes 385 buffers.
proc raise_tile_drivers {block} {
  set tile_boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [expr {5 * [$block getDefUnits]}]
    lappend tile_boxes [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
      [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
  }
  set raised 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || ![regexp {^BUFx(\d+)f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    if {$drive >= 12} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] <= 150 * [$block getDefUnits]} continue
    foreach inner $tile_boxes {
      lassign $inner x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
        incr raised
        break
      }
    }
  }
  return $raised
}
set raised [raise_tile_drivers $block]
utl::info FLW 9121 "$raised buffers driving nets over the tiles raised to BUFx12f"
estimate_parasitics -placement

# setup at both corners, in func
# With scan_en free, the paths from it read up to 773 ps short against the
# func clock (into scan_out[18] and the SE pins), though only shift uses them.
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup

# hold at both corners, with the shift paths
# With scan_en held at 0 here, scan_in[17] missed hold by 175.8 ps in shift
# at the sign-off of turriff_qr_route_2. The later stages time func only.
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {300 120}

# The placement above moves the repair's buffers over a tile to the nearest
# rows, up to 300 um away, so their nets are measured again. On the clock
# stage's database of release_3 the rule then took 16 more drivers, three
# of them at sign-off slew misses.
set raised [raise_tile_drivers $block]
utl::info FLW 9122 "$raised buffers raised to BUFx12f after placement"
detailed_placement -max_displacement {300 120}
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
# the crossing at both corners: clk's registers next to axi_aclk's against
# axi_aclk's own
foreach corner {slow fast} {
  set corner_arrival {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set corner_arrival [[sta::sta_to_db_inst [$pin instance]] getName] [sta::time_sta_ui [dict get $corners $corner]]
  }
  utl::info FLW 9096 "$corner: axi_aclk crossing, clk's registers at [format %.1f [neighbour_arrival axi_aclk $axi_registers $corner_arrival]] ps, axi_aclk's at [format %.1f [mean_clock_arrival axi_aclk $corner]] ps"
}
foreach corner {slow fast} {
  utl::info FLW 9091 "$corner: mean arrival clk [format %.1f [mean_clock_arrival clk $corner]] ps, axi_aclk [format %.1f [mean_clock_arrival axi_aclk $corner]] ps"
}
