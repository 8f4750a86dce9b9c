set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set failures 0
set started [clock seconds]

# Some ASAP7 cells carry a timing group on an output pin, which the reader
# ignores with a warning (1212) each time.
suppress_msg 1212

proc fail {reason} {
  incr ::failures
  puts "FAIL flat_timing $::mode/$::corner $reason"
}

proc step {name} {
  puts "flat_timing: $name at [expr {[clock seconds] - $::started}] s"
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# liberty
# Every condition of the ICG's falling arc from CLK holds once scan_en is 1,
# and the timer then drops the default arc beside it, so that in shift no
# register behind a clock gate is clocked. The SEQ files are read from a copy
# without that condition, as the sign-off command does.
step liberty
file mkdir $out/liberty
foreach library $::env(FLAT_LIBS) {
  if {[string match *_SEQ_* [file tail $library]]} {
    set text [read_text $library]
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
      fail "liberty: no ICG arc to mend in $library"
    }
    set library $out/liberty/[file tail $library]
    set handle [open $library w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $library
}

# netlists
step netlists
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes turriff_qr]} {
  fail "link: turriff_qr did not link"
  exit 1
}
set tiles [get_cells -filter "ref_name == qr_tile" *]
puts "flat_timing: [llength [get_cells -hierarchical *]] instances, [llength $tiles] tiles"
if {[llength $tiles] == 0} {
  fail "link: no instance of qr_tile under turriff_qr"
  exit 1
}

# parasitics
# Each file is read exactly once. Reading a level again replaces every net
# that crosses a tile's boundary with that level's part of it alone.
step parasitics
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
if {$::env(FLAT_TILE_SPEF) ne ""} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  }
}

# Once an arrival has been asked for, the timer keeps each net's reduced
# model, which a later set_load does not reach. The SPEF can't be read again
# (see above), so such an SDC is refused.
foreach command {set_port_ext_pin_cap set_port_ext_wire_cap} {
  rename ::sta::$command ::sta::flat_$command
  proc ::sta::$command {args} [format {
    if {[array exists ::clock_arrival::chosen] && [array size ::clock_arrival::chosen]} {
      error "set_load after at_mean_arrival is not timed with the SPEF: set the loads earlier in the SDC"
    }
    ::sta::flat_%s {*}$args
  } $command]
}

# constraints
step constraints
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The top's SDC never sees the SRAMs, which sit inside the tiles. They have
# only a typical view, so they keep the tile's doubled derate here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port references
# Without a propagated tree behind them, at_mean_arrival gives a bare clock,
# and the port budgets would silently lose the latency.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set chosen [array names ::clock_arrival::chosen $name,*]
  if {[llength $chosen] == 0} {
    fail "ports: no mean-arrival register for $name"
  } else {
    puts "flat_timing: $name ports count from [lindex [split [lindex $chosen 0] ,] 1]"
  }
}

# annotation
# A driver whose net reaches no load pin has no arc behind it, so its missing
# parasitics can't move a slack. It is listed but not counted.
step annotation
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set text [read_text $out/annotation.rpt]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)} $text -> \
        unannotated unannotated_list partial partial_list]} {
  fail "annotation: $out/annotation.rpt could not be parsed"
  set unannotated_list ""
  set partial -1
}
set loaded {}
set dangling 0
foreach line [split [string trim $unannotated_list] \n] {
  set name [string trim $line]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      fail "annotation: unannotated driver $name not found"
      continue
    }
    set pin [sta::get_port_pin $port]
  }
  set loads 0
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr loads
    }
  }
  $edges finish
  if {$loads} {
    lappend loaded $name
  } else {
    incr dangling
  }
}
puts "flat_timing: [llength $loaded] unannotated drivers with loads, $dangling without, $partial partially annotated"
if {[llength $loaded] > 0} {
  fail "annotation: [llength $loaded] drivers with loads have no parasitics (first [lindex $loaded 0])"
}
if {$partial != 0} {
  fail "annotation: $partial drivers are partially annotated (see $out/annotation.rpt)"
}

# constraint coverage
step check_setup
check_setup -verbose > $out/check_setup.rpt
foreach line [split [read_text $out/check_setup.rpt] \n] {
  if {[string match Warning* $line]} {
    fail "check_setup: [string range $line 9 end]"
  }
}

# slack
step slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
if {$setup < 0} {
  fail [format "setup: worst slack %.1f ps, %d failing endpoints" $setup $setup_failing]
}
if {$hold < 0} {
  fail [format "hold: worst slack %.1f ps, %d failing endpoints" $hold $hold_failing]
}

# slew
# The tile's timing view gives its input pins no slew limit, so neither the
# sign-off of the top nor the flow reads the slew that the top's nets bring to
# the cells inside a tile. Flat, each such net ends on the tile's own cells
# and their Liberty limit. The findings go to slew_violators.rpt, which
# tests/checks/flat_slew.sh judges; this check's verdict stays on slack.
step slew
report_check_types -max_slew -violators > $out/slew_violators.rpt
set slew_count 0
set slew_tile 0
set slew_worst 0.0
set slew_worst_pin none
foreach line [split [read_text $out/slew_violators.rpt] \n] {
  if {![string match *VIOLATED* $line]} continue
  if {[llength $line] != 5} {
    fail "slew: unparsed line of $out/slew_violators.rpt: $line"
    continue
  }
  lassign $line pin limit slew
  incr slew_count
  if {[string match u_tile*/* $pin]} { incr slew_tile }
  if {$slew > $slew_worst} {
    set slew_worst $slew
    set slew_worst_pin $pin
  }
}
puts [format "SLEW %s %s %d %d %.1f %s" $mode $corner $slew_count $slew_tile $slew_worst $slew_worst_pin]

# reports
step reports
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pin} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pin} -digits 1 > $out/hold_paths.rpt
report_checks -path_delay max -group_path_count 1000 -slack_max 0 -format end -digits 1 > $out/setup_failing.rpt
report_checks -path_delay min -group_path_count 1000 -slack_max 0 -format end -digits 1 > $out/hold_failing.rpt
foreach check {setup hold} {
  set text [read_text $out/${check}_paths.rpt]
  if {[regexp {Startpoint: (\S+)} $text -> from] && [regexp {Endpoint: (\S+)} $text -> to]} {
    puts "WORST $mode $corner $check from $from to $to"
  } else {
    fail "reports: no path in $out/${check}_paths.rpt"
  }
}

step done
puts [format "RESULT %s %s setup %.1f %.1f %d hold %.1f %.1f %d seconds %d" $mode $corner \
  $setup $setup_tns $setup_failing $hold $hold_tns $hold_failing [expr {[clock seconds] - $started}]]
exit [expr {$failures > 0}]
