source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
# last swaps on the repaired top
# The ECO's swaps are judged on the flow's extraction, which takes every via
# as a short, before the clock balance and the hold buffers; on the wires
# extracted with the cuts' resistance the repaired top of turriff_qr_route_4
# read -38.0 ps of setup before its hold buffers. This session judges the
# same swaps once more on the repaired database, with the cuts' resistance
# and the block's own constraints, whose port budgets count from the routed
# tree as in the sign-off. Only threshold-voltage flavours change, so no net
# is routed again. The rounds are those of eco.tcl, copied here because the
# tile's ECO hash covers that file.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set block [ord::get_db_block]

# parasitics of the routed wires, read once for each corner
# Extraction rewrites the wires of the database in memory (in a trial on the
# platform's small example, every net lost its patches), so this session
# writes no database. It writes the swaps, and eco_apply.tcl makes them on
# the routed database as it was read.
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $name
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $name
    }
  } else {
    read_spef $name
  }
}

proc slacks {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 9050 "setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  return [list $setup $hold]
}

extract $::env(RESULTS_DIR)/5_7_final_swaps.spef
lassign [slacks] setup hold

# repair round
# The routed wires are kept as they are. A failing setup path is repaired by
# swapping its cells for the next faster threshold-voltage flavour (R to L to
# SL), which shares the cell's layout and pins, so no cell and no pin moves.
# Buffers, new cells and pin swaps would need their nets routed again, and
# the resizer's own swap crashed in the global router's callback on a routed
# database in a trial on the platform's small example design, so the swaps
# are made here, a round at a time, each round on the paths that still fail.
# Hold is judged with every round, and what fails after the setup rounds is
# repaired the other way, by slower flavours (below).
proc faster_master {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} next] &&
      ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} next]} { return NULL }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $next]} { return NULL }
  }
  return [[ord::get_db] findMaster $next]
}

proc slower_master {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} next] &&
      ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} next]} { return NULL }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $next]} { return NULL }
  }
  return [[ord::get_db] findMaster $next]
}

proc vt_counts {block} {
  set all 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr all
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $all $slvt]
}

# The specification allows 28% SLVT; the ECO stops at 25%.
set slvt_limit 25.0
set swapped 0
set swaps {}

# cells of the clock networks stay as built
# A timing path's pins begin at the clock source, and faster buffers there
# move the launch of every register behind them; on the top that cost 60 ps
# of setup and 126 ps of hold elsewhere. Only the pins from the startpoint
# on are taken, and no cell that drives a clock net.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set clock_cells [[$iterm getInst] getName] 1 }
  }
}
utl::info FLW 9059 "[dict size $clock_cells] cells drive clock nets"

# cells between the startpoint and the endpoint of the paths below a slack
proc path_cells {delay slack} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -slack_max $slack] {
    set path [$path_end path]
    set pins [$path pins]
    set first [lsearch -exact $pins [[$path start_path] pin]]
    set last [lsearch -exact $pins [$path_end pin]]
    if {$first < 0 || $last < 0} { utl::error FLW 9049 "a path without its startpoint or endpoint" }
    if {$first > $last} { lassign [list $last $first] first last }
    foreach pin [lrange $pins $first $last] {
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst ne "NULL"} { dict set cells [$db_inst getName] $db_inst }
    }
  }
  return $cells
}

# A faster cell also shortens every hold path through it, and on the top one
# round of swaps took 40 ps from hold. After each round, the swaps on paths
# that now fall below the hold floor are undone and those cells are kept out
# of later rounds. The floor is the hold slack before the ECO, at most 2 ps.
set hold_floor [expr {min($hold, 2.0)}]
set held {}
set original {}
for {set round 1} {$setup < 0 && $round <= 12} {incr round} {
  set cells [path_cells max 0]
  lassign [vt_counts $block] all slvt
  set count 0
  set previous {}
  dict for {name db_inst} $cells {
    if {[dict exists $clock_cells $name] || [dict exists $held $name]} continue
    set master [$db_inst getMaster]
    set next [faster_master $master]
    if {$next eq "NULL"} continue
    if {[string match *_ASAP7_75t_SL [$next getName]]} {
      if {100.0 * ($slvt + 1) / $all > $slvt_limit} continue
      incr slvt
    }
    if {![dict exists $original $name]} { dict set original $name [$master getName] }
    dict set previous $name $master
    $db_inst swapMaster $next
    dict set swaps $name [$next getName]
    incr count
  }
  lassign [slacks] setup hold

  set undone 0
  if {$hold < $hold_floor} {
    dict for {name db_inst} [path_cells min $hold_floor] {
      if {![dict exists $previous $name]} continue
      set master [dict get $previous $name]
      $db_inst swapMaster $master
      if {[$master getName] eq [dict get $original $name]} {
        dict unset swaps $name
      } else {
        dict set swaps $name [$master getName]
      }
      dict set held $name 1
      incr undone
    }
    lassign [slacks] setup hold
  }
  incr swapped [expr {$count - $undone}]
  utl::info FLW 9055 "round $round: [dict size $cells] cells on failing setup paths, $count swapped, $undone undone for hold"
  if {$count == $undone} break
}
# hold rounds
# The same in reverse: the cells of failing hold paths take the next slower
# flavour, and a swap that takes setup below 0 ps (or below its slack before
# these rounds) is undone. Cells undone for hold above are slow already.
set setup_floor [expr {min($setup, 0.0)}]
for {set round 1} {$hold < 0 && $round <= 6} {incr round} {
  set cells [path_cells min 0]
  set count 0
  set previous {}
  dict for {name db_inst} $cells {
    if {[dict exists $clock_cells $name] || [dict exists $held $name]} continue
    set master [$db_inst getMaster]
    set next [slower_master $master]
    if {$next eq "NULL"} continue
    if {![dict exists $original $name]} { dict set original $name [$master getName] }
    dict set previous $name $master
    $db_inst swapMaster $next
    if {[$next getName] eq [dict get $original $name]} {
      dict unset swaps $name
    } else {
      dict set swaps $name [$next getName]
    }
    incr count
  }
  lassign [slacks] setup hold

  set undone 0
  if {$setup < $setup_floor} {
    dict for {name db_inst} [path_cells max $setup_floor] {
      if {![dict exists $previous $name]} continue
      set master [dict get $previous $name]
      $db_inst swapMaster $master
      if {[$master getName] eq [dict get $original $name]} {
        dict unset swaps $name
      } else {
        dict set swaps $name [$master getName]
      }
      dict set held $name 1
      incr undone
    }
    lassign [slacks] setup hold
  }
  incr swapped [expr {$count - $undone}]
  utl::info FLW 9054 "hold round $round: [dict size $cells] cells on failing hold paths, $count swapped, $undone undone for setup"
  if {$count == $undone} break
}

lassign [vt_counts $block] all slvt
utl::info FLW 9051 "$swapped cells swapped in place, SLVT share [format %.1f [expr {100.0 * $slvt / $all}]]%"

set handle [open $::env(RESULTS_DIR)/5_7_final_swaps.txt w]
dict for {name master} $swaps {
  puts $handle "$name\t$master"
}
close $handle
utl::info FLW 9056 "[dict size $swaps] swaps written"
