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

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
