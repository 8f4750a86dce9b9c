source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(PLACED_ODB)]
source $::env(PLATFORM_DIR)/setRC.tcl
set failures {}

# constraints that match nothing
# Every object query of the project's SDC is wrapped, so an empty match is
# counted where it happens.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_$command
  proc ::$command {args} [format {
    set found [::ci_%1$s {*}$args]
    if {[llength $found] == 0} {
      lappend ::empty_queries "%1$s $args"
    }
    return $found
  } $command]
}
set ::empty_queries {}
set ::clock_tree_built 0
read_sdc $::env(FUNC_SDC)
foreach query $::empty_queries {
  lappend failures "the SDC query '$query' matches nothing"
}

# unconstrained endpoints
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay
set text [sta::redirect_string_end]
if {[regexp -nocase {unconstrained|no input delay} $text]} {
  lappend failures "check_setup:\n[string range $text 0 2000]"
}

# An output without a delay is no endpoint to check_setup, so each output
# must show a constrained path of its own.
foreach port [all_outputs] {
  sta::redirect_string_begin
  report_checks -to $port -path_delay max -format end
  set text [sta::redirect_string_end]
  if {![regexp {\d+\.\d+\s+(\(MET\)|\(VIOLATED\))} $text]} {
    lappend failures "output [get_full_name $port] has no constrained path"
  }
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MY}} { lappend failures "macro $name has orientation [$inst getOrient]" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} { lappend failures "no macro found" }

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} { lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply" }
    }
  }
}
if {$unconnected > 10} { lappend failures "[expr {$unconnected - 10}] more supply pins without a net" }
# Cells are not on rows yet after global placement, so the grid is checked
# with the macros, taps and pins alone.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

foreach failure $failures { puts "CI FAIL: $failure" }
if {[llength $failures]} { exit 1 }
puts "CI PASS: constraints, endpoints, macros and supplies"
