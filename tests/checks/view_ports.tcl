set side $::env(VIEW_PORTS_SIDE)
set corner $::env(VIEW_CORNER)
set design $::env(VIEW_DESIGN)
set views $::env(VIEW_DIR)
set table $::env(VIEW_PORTS_TABLE)

# A view may be optimistic by 1 ps at most. Both sessions have the same port
# delays, input driver and output load, so what is left is the view's lumped
# input capacitance, which the driver sees in place of the routed net.
set tolerance 1.0

suppress_message STA 1212

proc fail {message} {
  puts "FAIL view_ports $::corner $::side: $message"
  exit 1
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

foreach file [concat $::env(VIEW_LIBS) $::env(VIEW_SDC)] {
  if {![file readable $file]} { fail "$file cannot be read" }
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# full run: routed database and its parasitics
if {$side eq "full"} {
  foreach file [list $::env(VIEW_ODB) $::env(VIEW_SPEF)] {
    if {![file readable $file]} { fail "$file cannot be read" }
  }
  read_db $::env(VIEW_ODB)
  read_spef $::env(VIEW_SPEF)
  report_parasitic_annotation > $table.annotation
  set text [read_text $table.annotation]
  if {![regexp {Found (\d+) unannotated drivers\.} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers\.} $text -> partial]} {
    fail "the parasitic annotation report could not be read ($table.annotation)"
  }
  if {$partial != 0} { fail "$partial drivers are partially annotated by $::env(VIEW_SPEF)" }
  puts "view_ports: $unannotated drivers without parasitics (nets without loads, ties)"
}

# view: the Liberty model in a wrapper of its own ports
if {$side eq "view"} {
  set model $views/${design}_$corner.lib
  foreach file [list $model $views/$design.lef $::env(VIEW_TECH_LEF) $table.full] {
    if {![file readable $file]} { fail "$file cannot be read" }
  }
  read_liberty $model

  set widths {}
  set ports {}
  set bus ""
  foreach line [split [read_text $model] \n] {
    if {[regexp {^\s*type \("?([^")]+)"?\)} $line -> type]} {
      set from [set to ""]
    } elseif {[regexp {^\s*bit_from : (\d+);} $line -> from]} {
    } elseif {[regexp {^\s*bit_to : (\d+);} $line -> to]} {
      dict set widths $type [list $from $to]
    } elseif {[regexp {^\s*bus\s*\("?([^")]+)"?\)} $line -> bus]} {
      set pin $bus
    } elseif {[regexp {^\s*pin\s*\("?([^")]+)"?\)} $line -> pin]} {
      if {![regexp {^(.+)\[\d+\]$} $pin -> base] || $base ne $bus} { set bus "" }
    } elseif {[regexp {^\s*bus_type : "?([^";]+)"?;} $line -> type]} {
      dict set buses $bus $type
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
      if {$bus eq "" || $pin eq $bus} { lappend ports [list $pin $direction] }
    }
  }
  if {[llength $ports] < 2} { fail "$model holds no ports" }

  set wrapper $table.wrapper.v
  set handle [open $wrapper w]
  set names [lmap port $ports { lindex $port 0 }]
  puts $handle "module ${design}_view ([join $names {, }]);"
  foreach port $ports {
    lassign $port name direction
    set range ""
    if {[info exists buses] && [dict exists $buses $name]} {
      set range "\[[join [dict get $widths [dict get $buses $name]] :]\] "
    } elseif {[dict exists $widths $name]} {
      set range "\[[join [dict get $widths $name] :]\] "
    }
    puts $handle "  $direction $range$name;"
  }
  puts $handle "  $design view ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_lef $::env(VIEW_TECH_LEF)
  read_lef $views/$design.lef
  read_verilog $wrapper
  link_design ${design}_view
}

# The port delays must count from the clock pins in both sessions, so the SDC
# is read while the clocks are still ideal and at_mean_arrival names no
# register. The clock pins have no driver in either session.
set ::timing_view 1
read_sdc $::env(VIEW_SDC)
if {[array exists ::clock_arrival::chosen] && [array size ::clock_arrival::chosen]} {
  fail "port delays count from a register ([array names ::clock_arrival::chosen])"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_gated_clk_checks_enabled 1

# worst slack at each port and edge
set checks {setup_rise slack_max_rise setup_fall slack_max_fall hold_rise slack_min_rise hold_fall slack_min_fall}
set found {}
set untimed {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set clock -
  set figures {}
  foreach {check property} $checks {
    set slack [get_property $port $property]
    if {$slack eq "INF" || abs($slack) > 1e6} {
      lappend figures none
    } else {
      lappend figures [format %.2f $slack]
    }
  }

  # A port held by case analysis keeps a slack at its pin but has no path.
  if {[lsearch -not $figures none] >= 0} {
    if {$direction eq "input"} {
      set path [lindex [find_timing_paths -from $port -path_delay min_max] 0]
      set property startpoint_clock
    } else {
      set path [lindex [find_timing_paths -to $port -path_delay min_max] 0]
      set property endpoint_clock
    }
    if {$path eq ""} {
      set figures {none none none none}
      lappend untimed $name
    } else {
      set clock [get_full_name [get_property $path $property]]
    }
  }
  dict set found $name [list $direction $clock {*}$figures]
}
if {![dict size $found]} { fail "no port found" }
puts "view_ports $corner $side: ports without a timed path: $untimed"

# full run: the table for the view's session
if {$side eq "full"} {
  set handle [open $table.full w]
  foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} continue
    set ::clock_tree_built 1
    puts $handle "mean [get_full_name $clock] [format %.2f [mean_clock_arrival [get_full_name $clock]]]"
  }
  dict for {name figures} $found {
    puts $handle "port $name $figures"
  }
  close $handle
  puts "view_ports: [dict size $found] ports of the full run in $table.full"
  exit 0
}

# view: set against the full run
set means {}
set full {}
foreach line [split [read_text $table.full] \n] {
  switch [lindex $line 0] {
    mean { dict set means [lindex $line 1] [lindex $line 2] }
    port { dict set full [lindex $line 1] [lrange $line 2 end] }
    "" {}
    default { fail "$table.full: cannot read '$line'" }
  }
}
if {![dict size $full]} { fail "$table.full holds no port" }

# The model also lists the supply pins, which have no arc.
set extra {}
dict for {name row} $found {
  if {[dict exists $full $name]} continue
  if {[lsearch -not [lrange $row 2 end] none] >= 0} { fail "$name has checks in the view and is no port of the full run" }
  lappend extra $name
}
if {[llength $extra]} { puts "view_ports $corner: ports of the view alone, without checks: $extra" }

# Slacks are printed as if the port delays counted from the mean arrival, as
# the budgets do. The same shift is made in both columns.
proc shifted {slack check clock direction} {
  if {$slack eq "none"} { return none }
  set mean [dict get $::means $clock]
  if {[string match setup* $check] == ($direction eq "input")} {
    return [expr {$slack - $mean}]
  }
  return [expr {$slack + $mean}]
}

set worst {}
set optimistic {}
set pessimistic 0
dict for {name row} $full {
  lassign $row direction clock
  if {![dict exists $found $name]} { fail "$name is a port of the full run and not of the view" }
  set view [dict get $found $name]
  if {[lindex $view 0] ne $direction} { fail "$name is an $direction in the full run and not in the view" }
  if {$clock ne "-" && ![dict exists $means $clock]} { fail "no mean arrival for clock $clock" }
  foreach {check property} $checks full_slack [lrange $row 2 end] view_slack [lrange $view 2 end] {
    if {$full_slack eq "none" && $view_slack eq "none"} continue
    if {$full_slack eq "none"} {
      incr pessimistic
      continue
    }
    if {$view_slack eq "none"} {
      lappend optimistic [format "%s %s: no check in the view, %.1f ps in the full run" $name $check \
        [shifted $full_slack $check $clock $direction]]
      continue
    }
    set difference [expr {$view_slack - $full_slack}]
    if {$difference > $tolerance} {
      lappend optimistic [format "%s %s: view %.1f ps, full run %.1f ps" $name $check \
        [shifted $view_slack $check $clock $direction] [shifted $full_slack $check $clock $direction]]
    }
    set group ${direction}_[lindex [split $check _] 0]
    foreach column {full view} slack [list $full_slack $view_slack] {
      set value [shifted $slack $check $clock $direction]
      if {![dict exists $worst $group $column] || $value < [lindex [dict get $worst $group $column] 0]} {
        dict set worst $group $column [list $value $name]
      }
    }
    if {![dict exists $worst $group difference] || $difference > [dict get $worst $group difference]} {
      dict set worst $group difference $difference
    }
  }
}

puts [format "view_ports %s %s, slack in ps from the mean arrival, tolerance %.1f ps" $design $corner $tolerance]
foreach group {input_setup input_hold output_setup output_hold} {
  if {![dict exists $worst $group]} {
    puts "view_ports $corner $group: no check"
    continue
  }
  lassign [dict get $worst $group full] full_slack full_port
  lassign [dict get $worst $group view] view_slack view_port
  puts [format "view_ports %s %-12s full %7.1f (%s) view %7.1f (%s) most optimistic by %.1f" $corner $group \
    $full_slack $full_port $view_slack $view_port [dict get $worst $group difference]]
}
puts "view_ports $corner: $pessimistic checks in the view only"
foreach line $optimistic {
  puts "FAIL view_optimism $corner $line"
}
if {[llength $optimistic]} {
  puts "view_ports $corner: [llength $optimistic] checks optimistic by more than $tolerance ps"
  exit 1
}
puts "PASS view_ports $corner [dict size $full] ports, no view optimistic by more than $tolerance ps"
