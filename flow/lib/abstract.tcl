set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# one corner a session
# With both corners loaded, every view would get the slow clock-to-output.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed block is timed on its extracted wires and built tree, and a block
# with a tree but no routing on placement estimates.
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
set tree [expr {$routed || ([info exists ::env(VIEW_TREE)] && $::env(VIEW_TREE))}]
set ::timing_view 1
if {$routed} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# The SDC is read while the clocks are still ideal, so that every port delay
# counts from the clock pin, as the level above counts it.
read_sdc $::env(FUNC_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}

# write_timing_model leaves set_timing_derate out of every arc, and the level
# above derates only delay arcs, never a setup or hold arc of the view. Each
# input's constraint arcs are therefore raised to the block's own worst check
# from that input, timed here with the derates and the clock gating checks. A
# check that the model has no arc for gets one, and no constraint arc is
# lowered. The block is timed before the model is written, because
# write_timing_model leaves the port nets without their parasitics.
proc constraint_value {end} {
  set points [get_property $end points]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set clock [sta::time_sta_ui [$end target_clk_delay]]
  set margin [sta::time_sta_ui [$end margin]]

  # Setup counts from the port, before the input's driver, as the model's own
  # arcs do. Hold counts from the first pin after the driver, because the
  # level above adds its own driver delay to a hold arc's data.
  if {[$end min_max] eq "max"} {
    return [expr {$arrival - [get_property [lindex $points 0] arrival] - $clock + $margin}]
  }
  return [expr {$clock + $margin - $arrival + [get_property [lindex $points 1] arrival]}]
}

set clock_pins {}
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} continue
  dict set clock_pins [get_full_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}

sta::set_gated_clk_checks_enabled 1
set required {}
set checks 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from $port -path_delay min_max] {
      if {[$end is_output_delay]} continue
      if {[$end is_latch_check] || !([$end is_check] || [$end is_gated_clock])} {
        utl::error FLW 9073 "$name: the worst [$end min_max] path ends at [get_full_name [get_property $end endpoint]], a check that the view can't hold"
      }
      set edge [$end target_clk_edge]
      set type [expr {[$end min_max] eq "max" ? "setup" : "hold"}]_[expr {[$edge transition] eq "^" ? "rising" : "falling"}]
      set key [list $type [dict get $clock_pins [get_name [$edge clock]]]]
      dict set required $name $key $rf [list [constraint_value $end] [get_full_name [get_property $end endpoint]]]
      incr checks
    }
  }
}

# Mean arrival at the block's own registers, for the clock balance of the
# level above: the view's clock tree paths run from the pin to the SRAMs' and
# the registers' clock pins alike, and the SRAMs' are the longest.
set ::clock_tree_built $tree
if {$tree} {
  set handle [open $views/$::env(DESIGN_NAME)_$corner.insertion w]
  puts $handle "# mean clock arrival at the registers, ps, $corner corner, written by flow/lib/abstract.tcl"
  foreach clock [lsort [dict keys $clock_pins]] {
    puts $handle "$clock [format %.1f [mean_clock_arrival $clock]]"
  }
  close $handle
}

# A model arc has one table for early and late, and write_timing_model fills
# it from the late paths. Each clock to output arc is therefore kept for late
# paths and copied for early ones. The copies are told apart by a mode of the
# cell, and both modes stay enabled at the level above, so that the timer takes
# the late arc for setup and the early one for hold. Each table is moved to the
# block's own late or early arrival at the SDC's load and the pin's
# capacitance, which is where the level above reads it. Like the model's own
# arcs, these are timed without derates.
unset_timing_derate
set outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    set found {}
    foreach end [find_timing_paths -${rf}_to $port -path_delay min_max] {
      if {[get_property $end startpoint_clock] eq ""} continue
      dict set found [$end min_max] [list [get_full_name [get_property $end startpoint_clock]] \
        [sta::time_sta_ui [$end data_arrival_time]]]
    }
    if {[dict size $found] != 2} continue
    lassign [dict get $found max] launch late
    lassign [dict get $found min] early_launch early
    if {$early_launch ne $launch || ![dict exists $clock_pins $launch]} continue
    set ratio [expr {[get_property $port slew_min_$rf] / max(1e-3, [get_property $port slew_max_$rf])}]
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    dict set outputs $name [dict get $clock_pins $launch] $rf [list $late $early [expr {min(1.0, $ratio)}] $load]
  }
}

set model $views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $model

# model rewritten with both
proc constraint_group {type clock values} {
  set group [list "      timing() {" "        related_pin : \"$clock\";" "        timing_type : $type;"]
  foreach rf {rise fall} {
    if {![dict exists $values $rf]} continue
    lappend group "        ${rf}_constraint(scalar) {" \
      "          values(\"[format %.5f [lindex [dict get $values $rf] 0]]\");" "        }"
  }
  lappend group "      }"
  return $group
}

proc table_value {index values load} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] low high
  lassign [lrange $values $i [expr {$i + 1}]] at_low at_high
  return [expr {$at_low + ($at_high - $at_low) * ($load - $low) / ($high - $low)}]
}

proc output_groups {group edges capacitance} {
  set tables {}
  set table ""
  foreach line $group {
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
      set table $rf
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\);$} $line -> numbers]} {
      dict set tables $table index [lmap value [split $numbers ,] { string trim $value }]
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\);$} $line -> numbers]} {
      dict set tables $table values [lmap value [split $numbers ,] { string trim $value }]
      set table ""
    }
  }

  # offsets at the load that the level above sees, the SDC's and the pin's
  set offsets {}
  dict for {rf data} $edges {
    lassign $data late early ratio load
    if {![dict exists $tables $rf values]} continue
    set written [table_value [dict get $tables $rf index] [dict get $tables $rf values] [expr {$load + $capacitance}]]
    dict set offsets $rf [list [expr {$late - $written}] [expr {$early - $written}] $ratio]
  }

  set result {}
  foreach mode {late early} {
    lappend result [lindex $group 0] "        mode(delay, \"$mode\");"
    set table ""
    foreach line [lrange $group 1 end] {
      if {[regexp {^\s*(cell|)_?(rise|fall)(_transition)?\(} $line -> cell rf]} {
        set table [expr {$cell eq "cell" ? "delay" : "transition"}]
      } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent numbers]} {
        lassign {0.0 0.0 1.0} late_offset early_offset ratio
        if {[dict exists $offsets $rf]} { lassign [dict get $offsets $rf] late_offset early_offset ratio }
        set numbers [split $numbers ,]
        if {$table eq "delay"} {
          set offset [expr {$mode eq "late" ? $late_offset : $early_offset}]
          set numbers [lmap value $numbers { format %.5f [expr {[string trim $value] + $offset}] }]
        } elseif {$mode eq "early"} {
          set numbers [lmap value $numbers { format %.5f [expr {[string trim $value] * $ratio}] }]
        }
        set line "${indent}values(\"[join $numbers ,]\");"
        set table ""
      }
      lappend result $line
    }
  }
  return $result
}

set handle [open $model]
set lines [split [read $handle] \n]
close $handle

# Each input of the view takes the slew limit of the cells behind it, the
# kit's 320 ps (default_max_transition of its libraries at all three
# corners); write_timing_model gives the inputs none. Without it neither the
# level above's repair nor its sign-off read the slew that its nets bring to
# the block: in release_4, 58 tile inputs of the top were over 320 ps at SS
# (worst 777 ps, on the distributor's broadcast nets), seen only by a probe.
# A library default (default_max_transition) reached the outputs alone.
set input_slew_limit 320
set limited 0
set kept {}
set pin ""
set group {}
set raised 0
set added 0
set copied 0
set largest 0.0
set largest_arc ""
foreach line $lines {
  if {[llength $group]} {
    lappend group $line
    if {$line ne "      \}"} continue

    # one timing group of the pin, complete
    set related ""
    set type ""
    regexp {related_pin : "([^"]+)";} [join $group \n] -> related
    regexp {timing_type : (\w+);} [join $group \n] -> type
    lappend written [list $type $related]
    if {[regexp {^(setup|hold)_} $type]} {
      set key [list $type $related]
      set constraint ""
      set rewritten {}
      foreach group_line $group {
        if {[regexp {^\s*(rise|fall)_constraint\(([^)]+)\) \{$} $group_line -> constraint table]} {
          if {$table ne "scalar"} {
            utl::error FLW 9075 "$pin: $type arc has a $table table, and only scalar arcs are raised"
          }
        } elseif {$constraint ne "" && [regexp {^(\s*)values\("([^",]+)"\);$} $group_line -> indent value]} {
          if {[dict exists $required $pin $key $constraint]} {
            lassign [dict get $required $pin $key $constraint] needed endpoint
            if {$needed > $value} {
              set group_line "${indent}values(\"[format %.5f $needed]\");"
              incr raised
              if {$needed - $value > $largest} {
                set largest [expr {$needed - $value}]
                set largest_arc "$pin $type $constraint, [format %.1f $value] ps written, worst check at $endpoint"
              }
            }
          }
          set constraint ""
        }
        lappend rewritten $group_line
      }
      lappend kept {*}$rewritten
    } elseif {[regexp {^(rising|falling)_edge$} $type] && [dict exists $outputs $pin $related]} {
      lappend kept {*}[output_groups $group [dict get $outputs $pin $related] $capacitance]
      incr copied
    } else {
      lappend kept {*}$group
    }
    set group {}
    continue
  }

  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
    set written {}
    set capacitance 0.0
  } elseif {$pin ne "" && [regexp {^(\s*)direction : input;$} $line -> indent]} {
    lappend kept $line "${indent}max_transition : $input_slew_limit;"
    incr limited
    continue
  } elseif {$pin ne "" && [regexp {^      capacitance : ([0-9.eE+-]+);$} $line -> capacitance]} {
  } elseif {$pin ne "" && $line eq "      timing() \{"} {
    set group [list $line]
    continue
  } elseif {$pin ne "" && $line eq "    \}"} {
    if {[dict exists $required $pin]} {
      dict for {key values} [dict get $required $pin] {
        if {$key in $written} continue
        lassign $key type clock
        lappend kept {*}[constraint_group $type $clock $values]
        incr added
        utl::info FLW 9074 "$pin: $type arc added for the check at [lindex [lindex [dict values $values] 0] 1]"
      }
    }
    set pin ""
  } elseif {[regexp {^  cell \(} $line]} {
    lappend kept $line "    mode_definition(delay) {" "      mode_value(late) {" "      }" "      mode_value(early) {" "      }" "    }"
    continue
  }
  lappend kept $line
}

set handle [open $model w]
puts -nonewline $handle [join $kept \n]
close $handle
utl::info FLW 9076 [format "%d checks from the inputs, %d constraint arcs raised (most %.1f ps: %s), %d added" \
  $checks $raised $largest $largest_arc $added]
utl::info FLW 9077 "$copied clock to output arcs set to the late paths and copied for the early ones"
if {!$limited} { utl::error FLW 9078 "no input pin found in $model for its slew limit" }
utl::info FLW 9079 "$limited input pins limited to $input_slew_limit ps of slew"

if {$corner eq "slow"} {
  set lef $views/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The abstract writer blocks every implant layer over the whole core. The
  # top's LVS and the sign-off LEF check take those shapes for real layers,
  # so the implant obstructions are dropped from the view.
  set tech [[ord::get_db] getTech]
  set handle [open $lef]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set obstruction 0
  set skip 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
      set skip 0
    } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} { utl::error FLW 9070 "obstruction on unknown layer $name" }
      set skip [expr {[$layer getType] eq "IMPLANT"}]
      incr dropped $skip
    }
    if {!$skip} { lappend kept $line }
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  utl::info FLW 9071 "$dropped implant obstructions dropped from the abstract"
}
