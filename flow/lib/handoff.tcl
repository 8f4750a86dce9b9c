set mode $::env(HANDOFF_MODE)
set views $::env(VIEW_DIR)
file mkdir $views

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)

# The mode's constraints are written back as the timer holds them, so the
# port delays name their reference register and the level above can read the
# file without the sign-off helpers that it sources.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/$::env(DESIGN_NAME)_$mode.sdc
