set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster qr_tile]
if {$master eq "NULL"} { utl::error FLW 9020 "no qr_tile master; the tile's abstract is missing" }
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Column c holds tile 2c in the near row and tile 2c + 1 in the far row,
# above the pins of stream words 4c to 4c + 3.
set west_margin 5.4
set strip 18.0
set channel 10.8
set grid 0.192

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set tiles 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} continue
  if {![regexp {^u_tile([0-7])$} [$inst getName] -> number]} {
    utl::error FLW 9021 "unexpected tile instance [$inst getName]"
  }
  set column [expr {$number / 2}]
  set row [expr {$number % 2}]
  set x [snap [expr {$west_margin + $column * ($width + $channel)}] $grid]
  set y [snap [expr {$strip + $row * ($height + $channel)}] $grid]
  incr tiles
  if {[$inst isPlaced]} continue
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}
if {$tiles != 8} { utl::error FLW 9022 "placed $tiles tiles, expected 8" }
