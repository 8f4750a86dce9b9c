# Hold endpoints of the routed top under a margin, timed as the sign-off
# times them: the fast corner alone in this session, on the extraction of
# the last swaps (which change no wire), with the block's own constraints.
#
# The port budgets count from the register whose clock arrival is nearest
# the mean (at_mean_arrival, 'signoff help timing'). With both corners in
# one session that register is chosen nearest the mean at both, and on the
# routed top of release_5 (runs/release_5.rst) the two-corner session of
# the last swaps read +2.1 ps of hold, and no stream input under 10 ps,
# where the sign-off read -1.8 ps at FF on 20 stream inputs into
# u_distributor's in_data registers and 244 endpoints under 8 ps.
#
# Writes HOLD_LIST: one line an endpoint, its pin and its hold slack in ps,
# for eco_reroute.tcl, which buffers them.
set margin $::env(HOLD_LIST_MARGIN)
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/5_7_final_swaps.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Each endpoint keeps its lowest slack of the two passes below.
set listed {}
proc list_hold {label margin} {
  upvar 1 listed listed
  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set count 0
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $listed $name] || $slack < [dict get $listed $name]} { dict set listed $name $slack }
    incr count
  }
  utl::info FLW 9140 "hold at the fast corner alone, $label: [format %.1f $worst] ps, $count endpoints under [format %.1f $margin] ps"
}
list_hold func $margin

# Shift paths, with scan_en free. In the shift mode's constraints scan_en is
# held at 1, and OpenSTA then passes no clock edge through a clock gate whose
# SE is held at 1, so the registers behind the distributor's gates are left
# untimed there, where the sign-off times them: on the routed top of
# release_6 (probe p6t) a one-corner session with the shift constraints
# found u_distributor/col[0].in_data[31]'s SI pin unconstrained, which the
# sign-off read at -6.4 ps in shift at FF. With scan_en free and the func
# constraints, the scan inputs' gates pass and the gated registers are
# clocked, as in the clock stage's hold repair. The paths from scan_en
# itself, which the sign-off holds constant in both modes, are left out: on
# that top they put 90 SE pins of u_sequencer under the margin.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
list_hold "func with scan_en free" $margin

set lines {}
dict for {name slack} $listed {
  lappend lines [list $slack "$name\t[format %.3f $slack]"]
}
set handle [open $::env(HOLD_LIST) w]
foreach entry [lsort -real -index 0 $lines] { puts $handle [lindex $entry 1] }
close $handle
utl::info FLW 9141 "[llength $lines] endpoints under [format %.1f $margin] ps of hold, listed in $::env(HOLD_LIST)"
