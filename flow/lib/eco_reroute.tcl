source $::env(SCRIPTS_DIR)/load.tcl

# Last repair of the top, after its last swaps: a buffer on each data wire
# whose slew is still near the limit, and routing again in a session of its
# own when the repair step's routing left violations or a buffer went in.
#
# In the rebuild at 41789ac (runs/release_4.rst) the repair step's routing
# stopped twice with DRT-1231 on pins of nets that it had not touched
# (u_norm/u_rsqrt/y[22] D, then an SE pin in u_star). Its third attempt, run
# in the same session after those nets lost their wires, stayed at 361
# violations from its fifth round to its twentieth, and the flow went on to
# the GDS with them. detailed_route in a new session on that database (run
# reroute_41789ac) ended with no violation in its first round.
#
# The same database, read with the last swaps' extraction (which gave the
# slews of the sign-off's parasitics to the picosecond there), kept five
# data pins over the 320 ps limit at SS (worst 440.2 ps at u_recip's
# reduction _10428_/A), each the one load of a net of 150 to 190 um from a
# weak driver in a channel or above the strip (a BUFx2 of the placement's
# repair, an XNOR2) down to the strip. Faster flavours of the drivers left
# two of them over (run slew_41789ac_probe). Each such load now gets a
# buffer of its own half-way along the net.
#
# A tile input near its limit gets a buffer too, in the rows beside the
# tile's pin on the side of the net's driver. In release_5 (runs/release_5.rst)
# u_tile7/din_data[62] read 392.4 ps at SS at sign-off: its net ran from a
# BUFx16f in the strip at (630.5, 24.0) um up 138 um of M3 in the lane east
# of u_tile6, then 50 um of M4 in the channel to the pin, and the buffer
# half-way along such a net would stand over a tile, where no row is.
#
# Hold at the fast corner is given a margin here. In release_5 the last
# swaps read +2.1 ps of hold where the sign-off, one corner a session with
# its own extraction, read -1.8 ps at FF on 20 endpoints, all stream inputs
# into u_distributor's in_data registers, and 244 endpoints under 8 ps.
# eco_hold_list.tcl lists the endpoints under HOLD_LIST_MARGIN with the fast
# corner alone loaded, as the sign-off times them (on release_5's routed top
# it read the same -1.8 ps and the same 244 endpoints, run p6h). Each listed
# endpoint gets buffers ahead of its pin, one for every 10 ps that it is
# short, at most three, as far as its setup slack in this session keeps
# 30 ps a buffer and 20 ps besides; the others are named in the log.
#
# The step reads the repair step's report, which the router writes empty
# when it routed clean. A missing report stops the step, and so does any
# violation left after this routing.

proc drc_count {report} {
  if {![file exists $report]} {
    utl::error FLW 9080 "the routing report $report is missing"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [regexp -all {violation type:} $text]
}

set left [drc_count $::env(REPORTS_DIR)/5_6_eco_repair_drc.rpt]
utl::info FLW 9082 "the repair step's routing left $left violations"

load_design 5_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
# The last swaps change no wire, so their extraction holds here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_7_final_swaps.spef
}

# Data loads over 90% of the 320 ps limit at the slow corner: the limit is
# lowered in this session only, and the violators read from the report.
set limit 320
set margin_limit [expr {0.9 * $limit}]
set_max_transition $margin_limit [current_design]
set slew_report $::env(REPORTS_DIR)/5_8_eco_slew.rpt
report_check_types -max_slew -violators -corner slow > $slew_report
set handle [open $slew_report]
set lines [split [read $handle] \n]
close $handle
set loads {}
set block_loads 0
foreach line $lines {
  if {![string match *VIOLATED* $line]} continue
  if {[llength $line] != 5} { utl::error FLW 9088 "unparsed line of $slew_report: $line" }
  set pin [get_pins -quiet [lindex $line 0]]
  if {![llength $pin]} continue
  if {[get_property $pin direction] ne "input"} continue
  set net [get_nets -of_objects $pin]
  set dbnet [$block findNet [get_full_name $net]]
  if {$dbnet eq "NULL" || [$dbnet getSigType] in {CLOCK POWER GROUND}} continue
  if {[string match clknet* [$dbnet getName]]} continue
  # A tile input's net runs over the tiles, where no buffer can stand
  # half-way (runs/release_4.rst): its buffer goes beside the pin.
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    incr block_loads
    lappend loads [list $pin $dbnet [lindex $line 2] tile]
    continue
  }
  lappend loads [list $pin $dbnet [lindex $line 2] wire]
}
utl::info FLW 9089 "[llength $loads] data loads over [format %.0f $margin_limit] ps at SS, $block_loads of them tile inputs"
set_max_transition $limit [current_design]

# endpoints under the hold margin at the fast corner alone, in func and with
# scan_en free (eco_hold_list.tcl)
set hold_margin $::env(HOLD_LIST_MARGIN)
set hold_step 10.0
set setup_per_buffer 30.0
set setup_keep 20.0
set slew_pins {}
foreach item $loads {
  dict set slew_pins [get_full_name [lindex $item 0]] 1
}
set holds {}
set hold_short 0
# the list of eco_hold_list.tcl, timed at the fast corner alone
set handle [open $::env(HOLD_LIST)]
set hold_lines [split [string trimright [read $handle] \n] \n]
close $handle
foreach line $hold_lines {
  if {$line eq ""} continue
  set fields [split $line \t]
  if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
    utl::error FLW 9142 "unparsed line of $::env(HOLD_LIST): $line"
  }
  lassign $fields name slack
  if {[dict exists $slew_pins $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    utl::warn FLW 9095 "$name: hold [format %.1f $slack] ps, not a cell pin, left"
    incr hold_short
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} {
    utl::warn FLW 9095 "$name: hold [format %.1f $slack] ps, not a pin of the block, left"
    incr hold_short
    continue
  }
  set setup [get_property $pin slack_max]
  set count [expr {min(3, int(ceil(($hold_margin - $slack) / $hold_step)))}]
  while {$count > 0 && $setup - $count * $setup_per_buffer < $setup_keep} { incr count -1 }
  if {$count == 0} {
    utl::warn FLW 9096 "$name: hold [format %.1f $slack] ps, setup [format %.1f $setup] ps leaves no room, left"
    incr hold_short
    continue
  }
  lappend holds [list $pin $db_pin $slack $count]
}
utl::info FLW 9097 "[llength $holds] endpoints under [format %.0f $hold_margin] ps of hold take buffers, $hold_short left"

set touched {}
set added {}
if {[llength $loads] || [llength $holds]} {
  set status {}
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
  remove_fillers
  global_route -start_incremental
  set n 0
  foreach item $loads {
    lassign $item pin dbnet slew kind
    set driver {}
    foreach iterm [$dbnet getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq {}} {
      utl::warn FLW 9090 "[get_full_name $pin] at $slew ps has no cell driver, left"
      continue
    }
    set load_iterm [sta::sta_to_db_pin $pin]
    set a [$driver getBBox]
    set b [$load_iterm getBBox]
    set units [$block getDefUnits]
    set x [expr {([$a xMin] + [$a xMax] + [$b xMin] + [$b xMax]) / 4.0 / $units}]
    set y [expr {([$a yMin] + [$a yMax] + [$b yMin] + [$b yMax]) / 4.0 / $units}]
    if {$kind eq "tile"} {
      # 3 um outside the tile's edge nearest the pin, level with the driver
      # along that edge, within the tile's extent
      set box [[$load_iterm getInst] getBBox]
      set px [expr {([$b xMin] + [$b xMax]) / 2.0}]
      set py [expr {([$b yMin] + [$b yMax]) / 2.0}]
      set dx [expr {([$a xMin] + [$a xMax]) / 2.0}]
      set dy [expr {([$a yMin] + [$a yMax]) / 2.0}]
      set edges [list \
        [list [expr {$py - [$box yMin]}] south] [list [expr {[$box yMax] - $py}] north] \
        [list [expr {$px - [$box xMin]}] west] [list [expr {[$box xMax] - $px}] east]]
      set edge [lindex [lsort -real -index 0 $edges] 0 1]
      set out [expr {3.0 * $units}]
      switch $edge {
        south { set y [expr {([$box yMin] - $out) / $units}]; set x [expr {max([$box xMin], min([$box xMax], $dx)) / $units}] }
        north { set y [expr {([$box yMax] + $out) / $units}]; set x [expr {max([$box xMin], min([$box xMax], $dx)) / $units}] }
        west { set x [expr {([$box xMin] - $out) / $units}]; set y [expr {max([$box yMin], min([$box yMax], $dy)) / $units}] }
        east { set x [expr {([$box xMax] + $out) / $units}]; set y [expr {max([$box yMin], min([$box yMax], $dy)) / $units}] }
      }
    }
    set name eco_slew_$n
    # The resizer names the buffer in the load's module and appends a number.
    set made [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L \
                -load_pins [list [get_full_name $pin]] -location [list $x $y] \
                -buffer_name $name -net_name ${name}_net]
    set inst [sta::sta_to_db_inst $made]
    if {$inst eq "NULL" || ![string match *${name}* [$inst getName]]} {
      utl::error FLW 9091 "buffer $name for [get_full_name $pin] was not made"
    }
    lappend added $inst
    dict set touched [$dbnet getName] $dbnet
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
    utl::info FLW 9092 "[get_full_name $pin] at $slew ps ($kind): [$inst getName] at [format %.1f $x], [format %.1f $y] um"
    incr n
  }
  # hold buffers, a chain ahead of each endpoint, beside its register, or
  # for a tile's input 3 um outside the tile's edge nearest its pin (the
  # sign-off of release_6 read u_tile0/scan_in[0] at -1.6 ps in shift at FF)
  set h 0
  foreach item $holds {
    lassign $item pin db_pin slack count
    set units [expr {double([$block getDefUnits])}]
    if {[[[$db_pin getInst] getMaster] isBlock]} {
      set box [[$db_pin getInst] getBBox]
      set b [$db_pin getBBox]
      set px [expr {([$b xMin] + [$b xMax]) / 2.0}]
      set py [expr {([$b yMin] + [$b yMax]) / 2.0}]
      set edges [list \
        [list [expr {$py - [$box yMin]}] south] [list [expr {[$box yMax] - $py}] north] \
        [list [expr {$px - [$box xMin]}] west] [list [expr {[$box xMax] - $px}] east]]
      set out [expr {3.0 * $units}]
      switch [lindex [lsort -real -index 0 $edges] 0 1] {
        south { set x [expr {$px / $units}]; set y [expr {([$box yMin] - $out) / $units}] }
        north { set x [expr {$px / $units}]; set y [expr {([$box yMax] + $out) / $units}] }
        west { set x [expr {([$box xMin] - $out) / $units}]; set y [expr {$py / $units}] }
        east { set x [expr {([$box xMax] + $out) / $units}]; set y [expr {$py / $units}] }
      }
    } else {
      lassign [[$db_pin getInst] getLocation] x y
      set x [expr {$x / $units}]
      set y [expr {$y / $units}]
    }
    set target [get_full_name $pin]
    dict set touched [[$db_pin getNet] getName] [$db_pin getNet]
    for {set k 0} {$k < $count} {incr k} {
      set name eco_hold_$h
      set made [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R \
                  -load_pins [list $target] -location [list $x $y] \
                  -buffer_name $name -net_name ${name}_net]
      set inst [sta::sta_to_db_inst $made]
      if {$inst eq "NULL" || ![string match *${name}* [$inst getName]]} {
        utl::error FLW 9098 "hold buffer $name for [get_full_name $pin] was not made"
      }
      lappend added $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
      }
      set target [get_full_name $made]/A
      incr h
    }
    utl::info FLW 9099 "[get_full_name $pin] at [format %.1f $slack] ps of hold: $count buffers"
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
  detailed_placement -max_displacement {300 120}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} { $inst setPlacementStatus [dict get $status $name] }
  }
  foreach inst $added {
    lassign [$inst getLocation] x y
    utl::info FLW 9093 "[$inst getName] placed at [format %.1f [expr {$x / double([$block getDefUnits])}]], [format %.1f [expr {$y / double([$block getDefUnits])}]] um"
  }
  global_route -end_incremental
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

if {$left == 0 && ![llength $added]} {
  utl::info FLW 9081 "routed clean and no slew to mend, the database is left as it is"
  exit
}
utl::info FLW 9094 "[llength $added] buffers in, [dict size $touched] nets to route, routed again in a new session"

set report $::env(REPORTS_DIR)/5_8_eco_reroute_drc.rpt
# The top is routed as a whole, its clock nets aside (eco_route_whole.tcl);
# violations left keep the database as 5_8_eco_reroute_failed.odb for
# sessions of their own (eco_rounds_again.tcl).
source [file join [file dirname $::env(RUN_SCRIPT)] eco_route_whole.tcl]
eco_route_whole $block $report $::env(RESULTS_DIR)/5_8_eco_reroute_failed.odb
utl::info FLW 9087 "routed again with no violation"
if {[llength $added]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
