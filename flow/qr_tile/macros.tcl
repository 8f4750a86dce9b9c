set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# macros by master and instance name
set memories [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {u_mem_([pct][0-9])} [$inst getName] -> slot]} {
    utl::error FLW 9001 "unexpected memory instance [$inst getName]"
  }
  dict set memories $slot [$inst getName]
}
if {[dict size $memories] != 10} {
  utl::error FLW 9002 "found [dict size $memories] fakeram_256x64 instances, expected 10"
}

set master [[ord::get_db] findMaster fakeram_256x64]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# The pins sit on M4 at the west edge in R0. Rows start on an M4 track, so
# every pin lands on one.
set pitch 0.048
# The rows stand 0.576 um (12 M4 tracks) apart: abutting, the top read-data
# pin of each south macro met the north macro's edge, and the router left M4
# spacing violations and a short there (run qr_tile_route_4). The gap lies
# inside both halos, so no cells go into it.
set row_gap [expr {12 * $pitch}]
set north_row [expr {floor(($core_top - $height) / $pitch) * $pitch}]
set south_row [expr {$north_row - $height - $row_gap}]

# channel widths
# A pair channel takes the pins of four macros, and every net of the north
# pair runs down it past the south pair, since M5 over a macro can only be
# reached from a horizontal layer that the macro blocks. The T channel takes
# two macros, and the backs of t0 and p2 stand two halos apart.
set back_gap 2.16
set free [expr {$core_right - $core_left - 5 * $width - $back_gap}]
set t_channel [expr {floor($free / 5 / $pitch) * $pitch}]
set pair_channel [expr {floor(($free - $t_channel) / 2 / $pitch) * $pitch}]

# columns from the west: pair A, the T column with its channel, pair B
set x_pair_a $core_left
set x_t [expr {$x_pair_a + 2 * $width + $pair_channel + $t_channel}]
set x_pair_b [expr {$x_t + $width + $back_gap}]
utl::info FLW 9003 "pair channels [format %.2f $pair_channel] um, T channel [format %.2f $t_channel] um"

proc place_memory {memories slot x y orient} {
  place_macro -macro_name [dict get $memories $slot] \
    -location [list $x $y] -orientation $orient
}

# south row: panel and the first T macro
place_memory $memories p0 $x_pair_a $south_row MY
place_memory $memories p1 [expr {$x_pair_a + $width + $pair_channel}] $south_row R0
place_memory $memories t0 $x_t $south_row R0
place_memory $memories p2 $x_pair_b $south_row MY
place_memory $memories p3 [expr {$x_pair_b + $width + $pair_channel}] $south_row R0

# north row: block buffers and the second T macro
place_memory $memories c0 $x_pair_a $north_row MY
place_memory $memories c1 [expr {$x_pair_a + $width + $pair_channel}] $north_row R0
place_memory $memories t1 $x_t $north_row R0
place_memory $memories c2 $x_pair_b $north_row MY
place_memory $memories c3 [expr {$x_pair_b + $width + $pair_channel}] $north_row R0
