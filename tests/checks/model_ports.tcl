# usage: make qr_tile-model-ports or turriff_qr-model-ports
proc fail {message} {
  puts "FAIL model_ports - $message"
  exit 1
}

set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
set model $views/${design}_$corner.lib
set insertion $views/${design}_$corner.insertion
foreach file [list $model $insertion $views/$design.lef $::env(FUNC_SDC)] {
  if {![file readable $file]} { fail "$file cannot be read" }
}

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_liberty $model

# mean arrival by clock
set means {}
set handle [open $insertion]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 2 || ![string is double [lindex $line 1]]} { fail "$insertion: cannot read '$line'" }
  dict set means [lindex $line 0] [lindex $line 1]
}
close $handle
if {![dict size $means]} { fail "$insertion gives no clock" }

# wrapper with the view's ports
set widths {}
set ports {}
set handle [open $model]
set bus ""
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*type \("([^"]+)"\)} $line -> type]} {
    set from [set to ""]
  } elseif {[regexp {^\s*bit_from : (\d+);} $line -> from]} {
  } elseif {[regexp {^\s*bit_to : (\d+);} $line -> to]} {
    dict set widths $type [list $from $to]
  } elseif {[regexp {^    bus\("([^"]+)"\)} $line -> bus]} {
    set pin $bus
  } elseif {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
    if {![regexp {^(.+)\[\d+\]$} $pin -> base] || $base ne $bus} {
      set bus ""
    }
  } elseif {[regexp {^      direction : (\w+);} $line -> direction]} {
    if {$bus eq "" || $pin eq $bus} {
      lappend ports [list $pin $direction]
    }
  }
}
close $handle
if {[llength $ports] < 2} { fail "$model holds no ports" }

set wrapper [file join $::env(OBJECTS_DIR) ${design}_model_$corner.v]
set handle [open $wrapper w]
set names [lmap port $ports { lindex $port 0 }]
puts $handle "module ${design}_model ([join $names {, }]);"
foreach port $ports {
  lassign $port name direction
  set range ""
  if {[dict exists $widths $name]} { set range "\[[join [dict get $widths $name] :]\] " }
  puts $handle "  $direction $range$name;"
}
puts $handle "  $design view ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
puts $handle "endmodule"
close $handle
read_lef $::env(TECH_LEF)
read_lef $views/$design.lef
read_verilog $wrapper
link_design ${design}_model
file delete $wrapper

# The wrapper has no registers, so the port delays count from the clock pin,
# and the mean arrival is taken off each slack by the clock of its port. The
# clocks are propagated as in the level above, because with ideal clocks the
# view takes its own clock tree delay off every check.
set ::timing_view 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

proc worst {paths side} {
  upvar means means
  set worst ""
  foreach path $paths {
    if {$side in {input_setup input_hold}} {
      set clock [get_property $path startpoint_clock]
    } else {
      set clock [get_property $path endpoint_clock]
    }
    set name [get_full_name $clock]
    if {![dict exists $means $name]} { fail "no mean arrival for clock $name" }
    set mean [dict get $means $name]
    set slack [get_property $path slack]
    switch $side {
      input_setup - output_hold { set slack [expr {$slack - $mean}] }
      input_hold - output_setup { set slack [expr {$slack + $mean}] }
    }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach {side delay from to} [list input_setup max $inputs {} input_hold min $inputs {} \
                                output_setup max {} $outputs output_hold min {} $outputs] {
  set options [list -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  if {$from ne ""} { lappend options -from $from }
  if {$to ne ""} { lappend options -to $to }
  set paths [find_timing_paths {*}$options]
  if {![llength $paths]} { fail "$corner $side: no path" }
  set figure [worst $paths $side]
  puts [format "model_ports %s %s %s %.1f ps over %d paths" $design $corner $side $figure [llength $paths]]
}
