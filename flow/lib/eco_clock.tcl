source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# parasitics of the routed wires, with the cuts' resistance (eco_extract.tcl)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}

# clock balance on the routed wires
# The clock stage balances the leaf trees and the distributor's gated trees
# to the tiles' registers on estimated wires. Routed and extracted, the trees
# of turriff_qr_route_3 lay from 722.8 to 824.4 ps at SS against the tiles'
# mean of 811.3 ps, and the stream port registers spread 77.6 ps from their
# mean against 58.8 ps. Here each tree that is early by 15 ps or more takes
# delay buffers at its root, a gate's tree ahead of the gate so that its
# enable keeps its timing against the gate's clock. axi_aclk then takes as
# much delay as the registers of clk that it exchanges data with gain, so
# that the crossings keep the offset that the clock stage gave them.
#
# The buffers are counted once, from the routed figures. A buffer ahead of a
# gate changes the tap's net, whose extracted wires the timer then drops, so
# a second measurement in this session would read the taps without wire.
# A chain of BUFx4 gains more than its count times one stage: in
# turriff_qr_route_4 the first buffer of col[0]'s hold gate chain gave
# 56.7 ps at SS, as it takes the slow edge of the tap's long wire, and the
# next three 34.2, 33.8 and 37.0 ps, so that four buffers counted as 120 ps
# gave 162 ps and the tree ended 40 ps past its target (and the in_data
# registers of col[2] 49.4 ps past the stream ports' mean, against 58.8 ps).
# A chain of n buffers is counted as 45 ps for the first and 34 ps for
# each further one, and each tree takes the count closest to its need.
set corner slow
set first_step 45.0
set step 34.0
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
proc chain_delay {count} {
  if {$count == 0} { return 0.0 }
  return [expr {$::first_step + ($count - 1) * $::step}]
}
proc chain_count {behind} {
  set best 0
  for {set count 1} {$count <= 6} {incr count} {
    if {abs($behind - [chain_delay $count]) < abs($behind - [chain_delay $best])} { set best $count }
  }
  return $best
}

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

# clock arrival at each register, by instance name
proc register_arrivals {clock corner} {
  set arrival {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $arrival
}

# one buffer between a net and the loads given (all of them if none),
# beside the first load
proc delay_stage {block master net loads name} {
  if {![llength $loads]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
  }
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

# registers of clk that exchange data with axi_aclk: the ends of the timed
# paths between the two clocks
proc crossing_registers {} {
  set names {}
  foreach {from to side} {axi_aclk clk end clk axi_aclk start} {
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                        -group_path_count 100000 -endpoint_path_count 1] {
      if {$side eq "end"} {
        set pin [$path_end pin]
      } else {
        set pin [lindex [[$path_end path] pins] 0]
      }
      dict set names [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  return [dict keys $names]
}

# trees: root net, the net and loads that the delay goes ahead of
set trees {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_leaf_* $name] || [string match clock_channel_* $name]} {
    set net [[$inst findITerm Y] getNet]
    dict set trees $name [list $net $net {}]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    dict set trees $name [list [[$inst findITerm GCLK] getNet] [[$inst findITerm CLK] getNet] [list [$inst findITerm CLK]]]
  }
}
if {![dict size $trees]} { utl::error FLW 9071 "no leaf tree or clock gate found" }
set owner {}
dict for {label tree} $trees {
  foreach name [dict keys [tree_registers [lindex $tree 0]]] { dict set owner $name $label }
}

# target: mean arrival at the tiles' registers, pin plus recorded insertion
set handle [open $::env(TILE_VIEWS)/qr_tile_$corner.insertion]
set tile_insertion ""
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq "clk"} { set tile_insertion [lindex $line 1] }
}
close $handle
if {![string is double -strict $tile_insertion]} { utl::error FLW 9064 "no clk line in the tile's $corner insertion record" }
sta::worst_slack_cmd max
set tile_times {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins [$inst getName]/clk]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict set tile_times [$inst getName] [expr {[sta::time_sta_ui [dict get $times clk $corner]] + $tile_insertion}]
}
set target [expr {[tcl::mathop::+ {*}[dict values $tile_times]] / [dict size $tile_times]}]

# The tiles themselves: in turriff_qr_route_4 their registers lay from
# 743.4 ps (u_tile0) to 818.6 ps (u_tile4) at SS after this balance, and
# the trees that had been brought to the mean of 788 ps stood 85 ps after
# u_tile0's registers; u_tile0's outputs into col[0]'s hold registers then
# missed hold by 10.8 ps in the flat timing across the hierarchy. A tile
# early by a chain's worth takes the chain ahead of its clock pin, and the
# trees are then brought to the tiles' new mean.
set tile_counts {}
dict for {name time} $tile_times {
  set count [chain_count [expr {$target - $time}]]
  if {$count} { dict set tile_counts $name $count }
}
set target [expr {[tcl::mathop::+ {*}[lmap {name time} $tile_times {
  expr {$time + ([dict exists $tile_counts $name] ? [chain_delay [dict get $tile_counts $name]] : 0.0)}
}]] / [dict size $tile_times]}]

set arrival [register_arrivals clk $corner]
set sums {}
dict for {name time} $arrival {
  if {[dict exists $owner $name]} { dict lappend sums [dict get $owner $name] $time }
}
set means [dict map {label times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
utl::info FLW 9065 "routed trees from [format %.1f [tcl::mathfunc::min {*}[dict values $means]]] to [format %.1f [tcl::mathfunc::max {*}[dict values $means]]] ps at SS, tiles' registers at [format %.1f $target] ps"

# buffers for each tree
set counts {}
dict for {label mean} $means {
  set count [chain_count [expr {$target - $mean}]]
  if {$count} { dict set counts $label $count }
}

# axi_aclk: the mean delay that its crossing registers gain
set crossing {}
foreach name [crossing_registers] {
  if {[dict exists $arrival $name]} { lappend crossing $name }
}
set axi_count 0
if {[llength $crossing]} {
  set gained 0.0
  foreach name $crossing {
    if {[dict exists $owner $name] && [dict exists $counts [dict get $owner $name]]} {
      set gained [expr {$gained + [chain_delay [dict get $counts [dict get $owner $name]]]}]
    }
  }
  set gained [expr {$gained / [llength $crossing]}]
  set axi_count [chain_count $gained]
  utl::info FLW 9067 "[llength $crossing] registers of clk exchange data with axi_aclk and gain [format %.1f $gained] ps, axi_aclk takes $axi_count buffers"
}

# the changes, with every other cell held where it is
set status {}
set masters {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
set added 0
dict for {label count} $counts {
  lassign [dict get $trees $label] root net loads
  for {set k 0} {$k < $count} {incr k} {
    set net [delay_stage $block $delay_master $net $loads eco_clock_delay_$added]
    set loads {}
    incr added
  }
  utl::info FLW 9066 "$label: [format %.1f [expr {$target - [dict get $means $label]}]] ps early, $count buffers"
}
dict for {name count} $tile_counts {
  set pin [[$block findInst $name] findITerm clk]
  set net [$pin getNet]
  set loads [list $pin]
  for {set k 0} {$k < $count} {incr k} {
    set net [delay_stage $block $delay_master $net $loads eco_clock_delay_$added]
    set loads {}
    incr added
  }
  utl::info FLW 9069 "$name: [format %.1f [expr {$target - [dict get $tile_times $name]}]] ps before the new mean, $count buffers"
}
# axi_aclk's delay goes ahead of the tree below its leaf buffer (its feed
# copies clk's trunk, turriff_qr/pre_cts.tcl)
set axi_leaf [$block findInst axi_leaf]
if {$axi_leaf eq "NULL"} { utl::error FLW 9072 "no axi_leaf buffer" }
set axi_root [[$axi_leaf findITerm Y] getNet]
for {set k 0} {$k < $axi_count} {incr k} {
  delay_stage $block $delay_master $axi_root {} eco_axi_delay_$k
  incr added
}
utl::info FLW 9068 "$added clock delay buffers"

set touched {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    $inst setPlacementStatus LOCKED
    continue
  }
  lappend placed $inst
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
detailed_placement -max_displacement {300 120}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} { $inst setPlacementStatus [dict get $status $name] }
}
global_route -end_incremental
utl::info FLW 9062 "[dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
source [file join [file dirname $::env(RUN_SCRIPT)] eco_route.tcl]
eco_route $block $touched $::env(REPORTS_DIR)/5_6_eco_clock_drc.rpt $::env(RESULTS_DIR)/5_6_eco_clock_failed.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_clock.odb
