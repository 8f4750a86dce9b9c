source [file join [file dirname [info script]] sram_clocks.tcl]

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again before timing repair, which the flow's own step skips. scan_en
# stays free, as in the flow's SDC, so that the enable tree gets slew repair
# and the shift paths hold repair (held at 0, the tile ended with 133 SE pins
# over the slew limit in run qr_tile_route_5).
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
