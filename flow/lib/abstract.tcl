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
set ::clock_tree_built $tree
set ::timing_view 1
if {$routed} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
read_sdc $::env(FUNC_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}

# Mean arrival at the block's own registers, for the clock balance of the
# level above: the view's clock tree paths run from the pin to the SRAMs' and
# the registers' clock pins alike, and the SRAMs' are the longest.
if {$tree} {
  set handle [open $views/$::env(DESIGN_NAME)_$corner.insertion w]
  puts $handle "# mean clock arrival at the registers, ps, $corner corner, written by flow/lib/abstract.tcl"
  foreach clock [lsort [lmap object [all_clocks] { get_full_name $object }]] {
    if {[get_property [get_clocks $clock] is_virtual]} continue
    puts $handle "$clock [format %.1f [mean_clock_arrival $clock]]"
  }
  close $handle
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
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
