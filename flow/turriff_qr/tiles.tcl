set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster qr_tile]
if {$master eq "NULL"} { utl::error FLW 9020 "no qr_tile master; the tile's abstract is missing" }
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Column c holds tile 2c in the near row and tile 2c + 1 in the far row,
# above the pins of stream words 4c to 4c + 3.
# The strip height is a multiple of both the row height and the grid, so
# the near row's halo starts on a row boundary.
set west_margin 5.4
set strip 25.92
set channel 10.8
set halo 1.08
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

# The core ends on the last row inside the far row's halo. A band above the
# halo would hold M5 straps of the strip's grid that no M8 strap crosses.
set core [$block getCoreArea]
set far_top [expr {[snap [expr {$strip + $height + $channel}] $grid] + $height}]
set core_top [expr {[$core yMax] / double($dbu)}]
if {$core_top < $far_top || $core_top > $far_top + $halo} {
  utl::error FLW 9023 "core top at $core_top um, outside the far row's halo from $far_top um"
}
