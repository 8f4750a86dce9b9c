# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and strip straps
# M6 and M7 stay free for the wires to the far row. The strip's M5 straps
# and the tiles' own M5 straps meet the M8 mesh through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5

# M8 straps
# VDD and VSS straps alternate on a pitch that fits the distance between the
# tile rows a whole number of times, so that the gap between a VDD and a VSS
# strap lies on the middle of every tile supply pin, where the tile's current
# is drawn. No strap may cover only part of an M5 strap, because the via
# stack's M6 pad would then take a width that the deck bars.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo 1.08

set master [[ord::get_db] findMaster qr_tile]
set pin_low 1e9
set pin_high -1e9
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_low [expr {min($pin_low, [$box yMin] / double($dbu))}]
      set pin_high [expr {max($pin_high, [$box yMax] / double($dbu))}]
    }
  }
}

set rows {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} continue
  lappend rows [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
}
set rows [lsort -real -unique $rows]
if {[llength $rows] != 2} { utl::error FLW 9040 "tiles stand in [llength $rows] rows, expected 2" }
lassign $rows near far
set tile_height [expr {[$master getHeight] / double($dbu)}]

set strap_width 0.544
set strap_gap 1.0
set count [expr {int(($far - $near) / (2 * ($strap_width + $strap_gap)))}]
set strap_pitch [expr {round(($far - $near) / $count / 0.002) * 0.002}]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

# M5 pieces: the strip, each row's tile pins, the channel between rows
set pieces [list \
  [list $core_bottom [expr {$near - $halo}]] \
  [list [expr {$near + $pin_low}] [expr {$near + $pin_high}]] \
  [list [expr {$near + $tile_height + $halo}] [expr {$far - $halo}]] \
  [list [expr {$far + $pin_low}] [expr {$far + $pin_high}]]]

proc strap_faults {first pitch width top pieces} {
  set faults 0
  foreach piece $pieces {
    lassign $piece bottom piece_top
    set crossing 0
    for {set y $first} {$y + $width <= $top} {set y [expr {$y + $pitch / 2}]} {
      set high [expr {$y + $width}]
      if {$y >= $bottom && $high <= $piece_top} {
        incr crossing
      } elseif {$high > $bottom && $y < $piece_top} {
        incr faults
      }
    }
    if {$crossing < 2} { incr faults }
  }
  return $faults
}

# The pattern is moved by up to 0.2 um from the pins' middle where a strap
# would otherwise end on an M5 strap.
set center [expr {$near + ($pin_low + $pin_high) / 2}]
set first [expr {$center - $strap_spacing / 2 - $strap_width}]
set first [expr {$first - floor(($first - $core_bottom) / $strap_pitch) * $strap_pitch}]
set found 0
for {set step 0} {$step <= 100} {incr step} {
  foreach shift [list [expr {$step * 0.002}] [expr {-$step * 0.002}]] {
    if {[strap_faults [expr {$first + $shift}] $strap_pitch $strap_width $core_top $pieces] == 0} {
      set first [expr {$first + $shift}]
      set found 1
      break
    }
  }
  if {$found} break
}
if {!$found} { utl::error FLW 9041 "no M8 pattern at $strap_pitch um meets every M5 strap in full" }

# The offset is that of the strap's centre line.
set offset [expr {$first + $strap_width / 2 - $core_bottom}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $offset -starts_with POWER
utl::info FLW 9043 "M8 straps $strap_width um wide at $strap_pitch um, the first at $first um, [format %.3f $shift] um off the pins' middle"

# M9 straps
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# vias
# The deck's cut spacing on V5 to V7 (45 nm on V6 and V7) is wider than the
# LEF's, so every stack from M5 up takes a cut pitch of two M7 tracks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles
define_pdn_grid -name tiles -macro -cells qr_tile -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.08 0.08}

# channel blockage
# The whole core above the strip is a partial blockage, which admits the tie
# cells, repeaters and registers at the far row's pins but keeps the top's
# logic in the strip. Fully blocked channels leave the repair buffers of the
# far row's nets no legal site. It is drawn here rather than with the tiles,
# because the macro placer counts it as full and then finds no room.
# At 15% the norm unit spread into the channels (2,498 of its gates and 55
# registers above the strip in release_3), with nets of up to 263 um on M3
# and a clock leaf over the slew limit. At 5% the trial placement of the
# same netlist kept 315 gates and 19 registers there, at -2.9 ps of placed
# setup against -1.9 ps.
set channel_density 5
set blockage [odb::dbBlockage_create $block [$core xMin] [expr {round(($near - $halo) * $dbu)}] [$core xMax] [$core yMax]]
$blockage setMaxDensity $channel_density
