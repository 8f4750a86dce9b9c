source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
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

extract $::env(RESULTS_DIR)/5_4_eco.spef
lassign [slacks] setup hold

# repair round
# The routed wires are kept as they are. A failing setup path is repaired by
# swapping its cells for the next faster threshold-voltage flavour (R to L to
# SL), which shares the cell's layout and pins, so no cell and no pin moves.
# Buffers, new cells and pin swaps would need their nets routed again, and
# the resizer's own swap crashed in the global router's callback on a routed
# database in a trial on the platform's small example design, so the swaps
# are made here, a round at a time, each round on the paths that still fail.
# Hold is not repaired here; what fails is listed with the run.
proc faster_master {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} next] &&
      ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} next]} { return NULL }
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
for {set round 1} {$setup < 0 && $round <= 12} {incr round} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set path [$path_end path]
    set pins [$path pins]
    set first [lsearch -exact $pins [[$path start_path] pin]]
    set last [lsearch -exact $pins [$path_end pin]]
    if {$first < 0 || $last < 0} { utl::error FLW 9049 "a path without its startpoint or endpoint" }
    if {$first > $last} { lassign [list $last $first] first last }
    foreach pin [lrange $pins $first $last] {
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      dict set cells [get_full_name $inst] $inst
    }
  }
  lassign [vt_counts $block] all slvt
  set count 0
  dict for {name inst} $cells {
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || [dict exists $clock_cells [$db_inst getName]]} continue
    set next [faster_master [$db_inst getMaster]]
    if {$next eq "NULL"} continue
    if {[string match *_ASAP7_75t_SL [$next getName]]} {
      if {100.0 * ($slvt + 1) / $all > $slvt_limit} continue
      incr slvt
    }
    $db_inst swapMaster $next
    dict set ::swaps [$db_inst getName] [$next getName]
    incr count
  }
  incr swapped $count
  lassign [slacks] setup hold
  utl::info FLW 9055 "round $round: [dict size $cells] cells on failing paths, $count swapped"
  if {$count == 0} break
}
lassign [vt_counts $block] all slvt
utl::info FLW 9051 "$swapped cells swapped in place, SLVT share [format %.1f [expr {100.0 * $slvt / $all}]]%"

set handle [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
dict for {name master} $swaps {
  puts $handle "$name\t$master"
}
close $handle
utl::info FLW 9056 "[dict size $swaps] swaps written"
