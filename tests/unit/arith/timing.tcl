set top $::env(TOP)
set build $::env(BUILD)
set vt $::env(VT)

foreach lib [glob $build/lib/asap7sc7p5t_*_${vt}_SS_*.lib] {
  read_liberty $lib
}
read_verilog $build/$top.$vt.v
link_design $top

create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty 35 [get_clocks clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 50 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 2 [all_outputs]

report_checks -path_delay max -group_path_count 1 -digits 1 -fields {fanout}
report_worst_slack -max -digits 1
report_tns -digits 1

# worst slack by register group
set worst [dict create]
foreach pin [get_pins -hierarchical */D] {
  set name [regsub {(\[[0-9]+\])?\$_DFF.*} [get_full_name [get_cells -of_objects $pin]] {}]
  set name [regsub {^\\} $name {}]
  set path [find_timing_paths -to $pin -path_delay max]
  if {[llength $path] == 0} {
    continue
  }
  set slack [get_property $path slack]
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
    dict set worst $name $slack
  }
}
foreach name [lsort [dict keys $worst]] {
  puts [format "group %-24s slack %7.1f" $name [dict get $worst $name]]
}
