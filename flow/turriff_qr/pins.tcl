# The pins follow the tile columns, so the tiles are placed first.
source [file join [file dirname [info script]] tiles.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]

# pin order
set order_file [file join [file dirname [info script]] pin_order.txt]
set south {}
set west {}
set handle [open $order_file]
foreach line [split [read $handle] \n] {
  if {[llength $line] != 2} continue
  lassign $line edge name
  if {[$block findBTerm $name] eq "NULL"} { utl::error FLW 9030 "$order_file names $name, which is no port" }
  lappend $edge $name
}
close $handle

set listed [concat $south $west]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    utl::error FLW 9031 "port [$bterm getName] is missing from $order_file"
  }
}
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  utl::error FLW 9032 "$order_file lists a port twice"
}

# south edge
# Each tile column takes the 256 data pins of its eight words, spread over
# the column's width. The valid and ready pins stand in the middle channel.
proc track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set tile_master [[ord::get_db] findMaster qr_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set columns {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} continue
  lappend columns [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
}
set columns [lsort -real -unique $columns]

set data_pins [lsearch -all -inline -regexp $south {_data\[}]
set control_pins [lsearch -all -inline -not -regexp $south {_data\[}]
set per_column [expr {[llength $data_pins] / [llength $columns]}]
set margin 1.0
set index 0
foreach left $columns {
  set step [expr {($tile_width - 2 * $margin) / $per_column}]
  foreach name [lrange $data_pins $index [expr {$index + $per_column - 1}]] {
    set x [track [expr {$left + $margin + ($index % $per_column + 0.5) * $step}] 0.012 0.048]
    place_pin -pin_name $name -layer M5 -location [list $x $die_bottom] -pin_size {0.024 0.4} -force_to_die_boundary
    incr index
  }
}

set middle [expr {([lindex $columns 1] + $tile_width + [lindex $columns 2]) / 2}]
set spacing 0.96
set first [expr {$middle - ([llength $control_pins] - 1) * $spacing / 2}]
foreach name $control_pins {
  set x [track $first 0.012 0.048]
  place_pin -pin_name $name -layer M5 -location [list $x $die_bottom] -pin_size {0.024 0.4} -force_to_die_boundary
  set first [expr {$first + $spacing}]
}

# west edge
# AXI, clocks, resets and scan stand beside the AXI registers at the west end
# of the strip, from its foot upwards.
set y 2.0
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list $die_left [track $y 0.012 0.048]] -pin_size {0.4 0.024} -force_to_die_boundary
  set y [expr {$y + 0.192}]
}
