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

set ::timing_view 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
