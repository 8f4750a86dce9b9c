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
# One BUFx4 in a delay chain gave 29.7 to 39.5 ps at SS in
# turriff_qr_route_3 (the axi_aclk chain and the leaf trees' chains).
set corner slow
set step 30.0
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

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
  lappend tile_times [expr {[sta::time_sta_ui [dict get $times clk $corner]] + $tile_insertion}]
}
set target [expr {[tcl::mathop::+ {*}$tile_times] / [llength $tile_times]}]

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
  set behind [expr {$target - $mean}]
  if {$behind < 15} continue
  dict set counts $label [expr {min(6, max(1, int(round($behind / $step))))}]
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
      set gained [expr {$gained + [dict get $counts [dict get $owner $name]] * $step}]
    }
  }
  set gained [expr {$gained / [llength $crossing]}]
  set axi_count [expr {int(round($gained / $step))}]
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
set axi_root [[$block findBTerm axi_aclk] getNet]
for {set k 0} {$k < $axi_count} {incr k} {
  delay_stage $block $delay_master $axi_root {} eco_axi_delay_$k
  incr added
}
utl::info FLW 9068 "$added clock delay buffers"

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    $inst setPlacementStatus LOCKED
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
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
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -output_drc $::env(REPORTS_DIR)/5_6_eco_clock_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_clock.odb
