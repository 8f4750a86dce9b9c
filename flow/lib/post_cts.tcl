source [file join [file dirname [info script]] sram_clocks.tcl]

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again before timing repair, which the flow's own step skips.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
