source $::env(SCRIPTS_DIR)/load.tcl

# Last ECO on the routed top, after the last step: the clock trees of the
# port registers and the data slews, read on the last step's own wires, and
# only the nets that it touches routed again.
#
# The last step routes the whole top again (eco_route_whole.tcl), so the
# figures that its buffers were chosen on no longer hold after it. On
# release_9's top the sign-off then read two faults that the steps before
# had not seen (runs/release_9.rst):
# - u_star/_1295_/A at 388.6 ps of slew at SS against 320 ps: the one load
#   of u_star/net15199, 141 um of wire from a BUFx3 at (490, 164) um down to
#   an INVx1 at (490, 23) um, which the last step's list (loads over 288 ps
#   on the wires before its routing) did not hold;
# - the port registers of clk spread 78.8 ps from their mean at SS against
#   58.8 ps: the 128 in_data registers of u_distributor/col[0], behind the
#   input gate whose clock step put two delay buffers ahead of it when its
#   tree was 67.0 ps early; its gate's output net then lost the clock
#   stage's non-default rule and reached 256 ps of slew at SS.
# A probe on that top (probe3 p2, both corners, on the top's extraction)
# took the second buffer out in the timer: the registers' clock came 34 ps
# earlier at SS, the worst hold of paths from them to other registers went
# from 33.1 to 17.4 ps at FF, the setup of paths into them stayed above
# 319 ps, and the top's worst setup and hold did not move.
#
# Here:
# - each gated tree of clk whose port registers stand more than
#   SKEW_AIM ps past the mean of all port registers at SS loses the clock
#   step's delay buffers next to its gate, one at a time, while what a
#   buffer gives at FF leaves the tree's launching hold above HOLD_KEEP ps
#   and what it gives at SS leaves its capturing setup above SETUP_KEEP ps;
# - the data loads over 90% of the 320 ps slew limit at SS take one buffer
#   a net, half-way from the driver to their centre (a tile input a buffer
#   of its own beside the tile's edge);
# - the input paths' endpoints under 32 ps of hold at SS in this session
#   take hold buffers (below: the flat timing counts their budgets from an
#   earlier register);
# - the touched nets alone lose their wires and are routed again
#   (eco_route.tcl); where violations are left or the router stops, the
#   database is kept as 5_9_eco_last_failed.odb for a session of its own
#   (eco_reroute_again.tcl).
# Port registers here are the registers that end a timed path from an input
# port of clk or start one to an output port. A tree changed here is timed
# again in this session with its changed nets unextracted (a few um beside
# the gate); the sign-off judges the result.

set skew_limit 58.8
set skew_aim [expr {0.85 * $skew_limit}]
set hold_keep 8.0
set setup_keep 30.0

load_design $::env(ECO_ODB) 5_1_grt.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}

# --- port registers of clk and their clock arrival at SS
proc port_registers {} {
  set names {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {[$pin is_top_level_port]} continue
    dict set names [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [lindex [[$path path] pins] 0]
    if {[$pin is_top_level_port]} continue
    dict set names [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
  return $names
}

proc clk_arrivals {} {
  set arrival {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [sta::time_sta_ui [dict get $corners slow]]
  }
  return $arrival
}

# registers below a gate's output, through buffers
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

# worst hold at FF of the paths that start at the registers and end outside
# them, and worst setup at SS of the paths that end at them
proc tree_slacks {names} {
  set insts [lmap name $names { get_cells -quiet $name }]
  set hold 1e9
  foreach path [find_timing_paths -from $insts -path_delay min -corner fast -group_path_count 2000 -endpoint_path_count 1] {
    set end [[sta::sta_to_db_pin [$path pin]] getInst]
    if {$end ne "NULL" && [lsearch -exact $names [$end getName]] >= 0} continue
    set hold [sta::time_sta_ui [$path slack]]
    break
  }
  set setup 1e9
  set path [lindex [find_timing_paths -to $insts -path_delay max -corner slow -group_path_count 1] 0]
  if {$path ne ""} { set setup [sta::time_sta_ui [$path slack]] }
  return [list $hold $setup]
}

# a buffer's delay at a corner, input to output, rising
proc stage_delay {inst corner} {
  set a [get_property [get_pins [$inst getName]/A] arrival_max_rise]
  set y [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  if {$corner eq "fast"} {
    set a [get_property [get_pins [$inst getName]/A] arrival_min_rise]
    set y [get_property [get_pins [$inst getName]/Y] arrival_min_rise]
  }
  return [expr {$y - $a}]
}

sta::worst_slack_cmd max
set ports [port_registers]
set arrival [clk_arrivals]
set times {}
dict for {name _} $ports {
  if {[dict exists $arrival $name]} { lappend times [dict get $arrival $name] }
}
if {![llength $times]} { utl::error FLW 9170 "no port register of clk found" }
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
utl::info FLW 9171 "[llength $times] port registers of clk, mean arrival [format %.1f $mean] ps at SS, from [format %.1f [tcl::mathfunc::min {*}$times]] to [format %.1f [tcl::mathfunc::max {*}$times]] ps"

set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}
set touched {}
set removed 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set out [[$gate findITerm GCLK] getNet]
  if {$out eq "NULL"} continue
  set regs [lmap name [dict keys [tree_registers $out]] {
    if {![dict exists $ports $name] || ![dict exists $arrival $name]} continue
    set name
  }]
  if {![llength $regs]} continue
  set worst [tcl::mathfunc::max {*}[lmap name $regs { dict get $arrival $name }]]
  set over [expr {$worst - $mean}]
  if {$over <= $skew_aim} continue
  utl::info FLW 9172 "[$gate getName]: [llength $regs] port registers, latest [format %.1f $over] ps past the mean"
  set all_regs [dict keys [tree_registers $out]]
  while {$over > $skew_aim} {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq {} || ![string match eco_clock_delay_* [$driver getName]] || [llength [$net getITerms]] != 2} {
      utl::warn FLW 9173 "[$gate getName]: no clock step buffer left next to the gate, [format %.1f $over] ps past the mean"
      break
    }
    set gain_ss [stage_delay $driver slow]
    set gain_ff [stage_delay $driver fast]
    lassign [tree_slacks $all_regs] hold setup
    if {$hold - $gain_ff < $hold_keep || $setup - $gain_ss < $setup_keep} {
      utl::warn FLW 9174 "[$gate getName]: [$driver getName] stays: [format %.1f $gain_ff] ps at FF against [format %.1f $hold] ps of launching hold, [format %.1f $gain_ss] ps at SS against [format %.1f $setup] ps of setup"
      break
    }
    set input [[$driver findITerm A] getNet]
    set driver_name [$driver getName]
    $clock_pin disconnect
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $clock_pin connect $input
    dict set touched [$input getName] $input
    incr removed
    utl::info FLW 9175 "[$gate getName]: $driver_name out ([format %.1f $gain_ss] ps at SS, [format %.1f $gain_ff] ps at FF; launching hold was [format %.1f $hold] ps, capturing setup [format %.1f $setup] ps)"
    set arrival [clk_arrivals]
    set times [lmap name [dict keys $ports] {
      if {![dict exists $arrival $name]} continue
      dict get $arrival $name
    }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst [tcl::mathfunc::max {*}[lmap name $regs { dict get $arrival $name }]]
    set over [expr {$worst - $mean}]
    utl::info FLW 9176 "[$gate getName]: now [format %.1f $over] ps past the mean of [format %.1f $mean] ps"
  }
}

# --- data loads over 90% of the slew limit at SS
set limit 320
set margin_limit [expr {0.9 * $limit}]
set_max_transition $margin_limit [current_design]
set slew_report $::env(REPORTS_DIR)/5_9_eco_last_slew.rpt
report_check_types -max_slew -violators -corner slow > $slew_report
set handle [open $slew_report]
set lines [split [read $handle] \n]
close $handle
set_max_transition $limit [current_design]
set loads {}
foreach line $lines {
  if {![string match *VIOLATED* $line]} continue
  if {[llength $line] != 5} { utl::error FLW 9177 "unparsed line of $slew_report: $line" }
  set pin [get_pins -quiet [lindex $line 0]]
  if {![llength $pin]} continue
  if {[get_property $pin direction] ne "input"} continue
  set dbnet [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$dbnet eq "NULL" || [$dbnet getSigType] in {CLOCK POWER GROUND}} continue
  if {[string match clknet* [$dbnet getName]]} continue
  set kind wire
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { set kind tile }
  lappend loads [list $pin $dbnet [lindex $line 2] $kind]
}
utl::info FLW 9178 "[llength $loads] data loads over [format %.0f $margin_limit] ps at SS"

# --- hold of the input paths at SS
# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival, 'signoff help timing'), so a tree taken earlier above
# moves every input path's hold. In release_9, after this stage's first run
# (runs/release_9.rst), the sign-off read hold +4.6 ps at SS, and the
# project's flat timing, whose mean holds the tiles' registers too, read
# -0.2 ps at SS from mat_in_data[419] into u_distributor/col[3].in_data[35],
# and nine more stream inputs of col[2] and col[3] under 10 ps there, the
# next at 52.4 ps. Its reference register (u_norm/tau[15]) stood at
# 715.8 ps at SS, 21.1 ps before this session's (u_distributor/col[1].
# hold_full at 736.9 ps), which read +20.9 ps on the same path; at FF the two
# read the same worst hold (+6.3 ps). An input path's endpoint under
# 32 ps (10 ps beyond that offset) at SS in this session therefore takes
# one BUFx2 ahead of its pin for every 25 ps that it is short (a BUFx2 gives
# about 29 ps at SS and 12 ps at FF there), at most three, as far as its
# setup keeps 30 ps a buffer and 20 ps besides.
set input_hold_margin 32.0
set input_hold_step 25.0
set holds {}
foreach path [find_timing_paths -from [all_inputs] -path_delay min -corner slow \
                -slack_max $input_hold_margin -group_path_count 100000 -endpoint_path_count 1] {
  dict set holds [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set hold_items {}
dict for {name slack} $holds {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    utl::warn FLW 9187 "$name: hold [format %.1f $slack] ps at SS, not a cell pin, left"
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL" || [[[$db_pin getInst] getMaster] isBlock]} {
    utl::warn FLW 9187 "$name: hold [format %.1f $slack] ps at SS, a tile's pin, left"
    continue
  }
  set count [expr {min(3, int(ceil(($input_hold_margin - $slack) / $input_hold_step)))}]
  set setup 1e9
  set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  if {$path ne ""} { set setup [get_property $path slack] }
  while {$count > 0 && $setup - 30.0 * $count < 20.0} { incr count -1 }
  if {$count == 0} {
    utl::warn FLW 9188 "$name: hold [format %.1f $slack] ps at SS, setup [format %.1f $setup] ps leaves no room, left"
    continue
  }
  lappend hold_items [list $name $db_pin $slack $count]
}
utl::info FLW 9189 "[llength $hold_items] input endpoints under [format %.0f $input_hold_margin] ps of hold at SS take buffers"

if {!$removed && ![llength $loads] && ![llength $hold_items]} {
  utl::info FLW 9179 "no tree and no slew to mend, the database is left as it is"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

remove_fillers
global_route -start_incremental
set added {}
set units [expr {double([$block getDefUnits])}]
# One buffer a net for its loads over the limit, half-way from the driver to
# their centre: the loads of one net over the limit are mostly the SE pins of
# one row of registers (release_9: 39 SE pins of u_distributor/col[1] on
# one net), which one buffer takes off the net's long part. A tile input
# keeps a buffer of its own beside the tile's edge.
set groups {}
foreach item $loads {
  lassign $item pin dbnet slew kind
  if {$kind eq "tile"} {
    dict lappend groups [list [$dbnet getName] [get_full_name $pin]] $item
  } else {
    dict lappend groups [list [$dbnet getName]] $item
  }
}
set n 0
dict for {key items} $groups {
  lassign [lindex $items 0] pin dbnet slew kind
  set driver {}
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq {}} {
    utl::warn FLW 9180 "[get_full_name $pin] at $slew ps has no cell driver, left"
    continue
  }
  set a [$driver getBBox]
  set dx [expr {([$a xMin] + [$a xMax]) / 2.0}]
  set dy [expr {([$a yMin] + [$a yMax]) / 2.0}]
  set lx 0.0
  set ly 0.0
  set pins {}
  set worst 0.0
  foreach item $items {
    set b [[sta::sta_to_db_pin [lindex $item 0]] getBBox]
    set lx [expr {$lx + ([$b xMin] + [$b xMax]) / 2.0 / [llength $items]}]
    set ly [expr {$ly + ([$b yMin] + [$b yMax]) / 2.0 / [llength $items]}]
    lappend pins [get_full_name [lindex $item 0]]
    set worst [expr {max($worst, [lindex $item 2])}]
  }
  set x [expr {($dx + $lx) / 2.0 / $units}]
  set y [expr {($dy + $ly) / 2.0 / $units}]
  if {$kind eq "tile"} {
    # 3 um outside the tile's edge nearest the pin, level with the driver
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set px $lx
    set py $ly
    set edges [list \
      [list [expr {$py - [$box yMin]}] south] [list [expr {[$box yMax] - $py}] north] \
      [list [expr {$px - [$box xMin]}] west] [list [expr {[$box xMax] - $px}] east]]
    set out [expr {3.0 * $units}]
    switch [lindex [lsort -real -index 0 $edges] 0 1] {
      south { set y [expr {([$box yMin] - $out) / $units}]; set x [expr {max([$box xMin], min([$box xMax], $dx)) / $units}] }
      north { set y [expr {([$box yMax] + $out) / $units}]; set x [expr {max([$box xMin], min([$box xMax], $dx)) / $units}] }
      west { set x [expr {([$box xMin] - $out) / $units}]; set y [expr {max([$box yMin], min([$box yMax], $dy)) / $units}] }
      east { set x [expr {([$box xMax] + $out) / $units}]; set y [expr {max([$box yMin], min([$box yMax], $dy)) / $units}] }
    }
  }
  set name eco_last_slew_$n
  set made [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L \
              -load_pins $pins -location [list $x $y] \
              -buffer_name $name -net_name ${name}_net]
  set inst [sta::sta_to_db_inst $made]
  if {$inst eq "NULL" || ![string match *${name}* [$inst getName]]} {
    utl::error FLW 9181 "buffer $name for [get_full_name $pin] was not made"
  }
  lappend added $inst
  dict set touched [$dbnet getName] $dbnet
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
  utl::info FLW 9182 "[$dbnet getName]: [llength $pins] loads over the limit ($kind), worst [get_full_name $pin] at [format %.1f $worst] ps: [$inst getName] at [format %.1f $x], [format %.1f $y] um"
  incr n
}

set h 0
foreach item $hold_items {
  lassign $item target db_pin slack count
  lassign [[$db_pin getInst] getLocation] x y
  set x [expr {$x / $units}]
  set y [expr {$y / $units}]
  dict set touched [[$db_pin getNet] getName] [$db_pin getNet]
  for {set k 0} {$k < $count} {incr k} {
    set name eco_last_hold_$h
    set made [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R \
                -load_pins [list $target] -location [list $x $y] \
                -buffer_name $name -net_name ${name}_net]
    set inst [sta::sta_to_db_inst $made]
    if {$inst eq "NULL" || ![string match *${name}* [$inst getName]]} {
      utl::error FLW 9190 "hold buffer $name for [lindex $item 0] was not made"
    }
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
    set target [get_full_name $made]/A
    incr h
  }
  utl::info FLW 9191 "[lindex $item 0] at [format %.1f $slack] ps of hold at SS: $count buffers"
}

# Only the new buffers move; they keep two sites from their neighbours, as
# in the repair step.
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}
foreach inst $added {
  $inst setPlacementStatus PLACED
  dpl::set_padding_inst $inst 2 2
}
if {[llength $added]} {
  detailed_placement -max_displacement {300 120}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} { $inst setPlacementStatus [dict get $status $name] }
}
foreach inst $added {
  lassign [$inst getLocation] x y
  utl::info FLW 9183 "[$inst getName] placed at [format %.1f [expr {$x / $units}]], [format %.1f [expr {$y / $units}]] um"
}
global_route -end_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 9184 "$removed clock buffers out, [llength $added] buffers in, [dict size $touched] nets to route again"

set report $::env(REPORTS_DIR)/5_9_eco_last_drc.rpt
set failed_odb $::env(RESULTS_DIR)/5_9_eco_last_failed.odb
file delete -force $report $failed_odb
source [file join [file dirname $::env(RUN_SCRIPT)] eco_route.tcl]
eco_route $block $touched $report $failed_odb
set handle [open $report]
set left [regexp -all {violation type:} [read $handle]]
close $handle
if {$left > 0} {
  orfs_write_db $failed_odb
  utl::error FLW 9185 "$left violations left after routing the touched nets, database kept as [file tail $failed_odb]"
}
utl::info FLW 9186 "the touched nets routed with no violation"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
