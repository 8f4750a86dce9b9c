# The platform estimates clock wires at 51 ohm/um. The trunk runs on M6 and
# M7 at double width and the leaves mostly on M6 and M7, so M6 (12 ohm/um)
# stands for them.
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set clock_port [$block findBTerm clk]
set clock_root [$clock_port getNet]

# tile columns, west to east
set tile_pins {}
set registers {}
set gates {}
foreach iterm [$clock_root getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lassign [$iterm getAvgXY] found x y
    lappend tile_pins [list $x $y $iterm]
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } else {
    lappend registers $iterm
  }
}
if {![llength $tile_pins]} { utl::error FLW 9100 "no tile clock pin on [$clock_root getName]" }
set tile_width [[[[lindex $tile_pins 0 2] getInst] getMaster] getWidth]
set columns {}
foreach entry [lsort -integer -index 0 $tile_pins] {
  lassign $entry x y iterm
  if {[llength $columns] && $x - [lindex $columns end 0] < $tile_width / 2} {
    lset columns end 2 [concat [lindex $columns end 2] [list $iterm]]
    lset columns end 1 [expr {min([lindex $columns end 1], $y)}]
  } else {
    lappend columns [list $x $y [list $iterm]]
  }
}
utl::info FLW 9101 "[llength $columns] tile columns, [llength $registers] registers and [llength $gates] clock gates on [$clock_root getName]"

# strip below the near row
set core [$block getCoreArea]
set strip_top [tcl::mathfunc::min {*}[lmap column $columns {lindex $column 1}]]
set trunk_y [expr {([$core yMin] + $strip_top) / 2}]
utl::info FLW 9102 "clock trunk at y [format %.2f [expr {double($trunk_y) / $dbu}]] um, strip [format %.2f [expr {double($strip_top - [$core yMin]) / $dbu}]] um high"

# trunk buffers
# Trunk cells are fixed and kept from the resizer and the tree builder, which
# would otherwise buffer the long trunk wires again or move the taps.
set trunk_cells {}
set trunk_nets {}
proc trunk_buffer {name x input} {
  upvar 1 block block trunk_master master trunk_y y trunk_cells cells trunk_nets nets
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend cells $inst
  lappend nets $output
  return $output
}

# A node of the trunk stands midway between the outermost taps below it and
# drives the two halves, so every tap is the same wire length from the middle
# of the strip.
proc trunk_branch {net taps} {
  upvar 1 block block trunk_master trunk_master trunk_y trunk_y trunk_cells trunk_cells trunk_nets trunk_nets
  if {[llength $taps] == 1} {
    return [list [lindex $taps 0 0] $net]
  }
  set x [expr {([lindex $taps 0 1] + [lindex $taps end 1]) / 2}]
  set output [trunk_buffer clock_trunk_[lindex $taps 0 0]_[lindex $taps end 0] $x $net]
  set half [expr {[llength $taps] / 2}]
  return [concat [trunk_branch $output [lrange $taps 0 $half-1]] [trunk_branch $output [lrange $taps $half end]]]
}

# feed from the pin to the middle, repeated every 120 um at most
set taps {}
set index 0
foreach column $columns {
  lappend taps [list $index [lindex $column 0]]
  incr index
}
set middle [expr {([lindex $taps 0 1] + [lindex $taps end 1]) / 2}]
set feed_x [expr {[$core xMin] + [$trunk_master getWidth]}]
set stages [expr {int(ceil(double($middle - $feed_x) / (120 * $dbu)))}]
set net $clock_root
for {set stage 0} {$stage < $stages} {incr stage} {
  set net [trunk_buffer clock_feed_$stage [expr {$feed_x + ($middle - $feed_x) * $stage / $stages}] $net]
}
set tap_nets [trunk_branch $net $taps]

# loads of each tap
# A column's tap lies under its tiles' clock pins, on the net of the branch
# above it. Every tile pin has a driver of its own beside it, in the strip for
# the near row and in the channel between the rows for the far row, so the far
# row's 150 um wire ends on a buffer input rather than on the pin's 17.5 fF.
# The column's strip registers hang on a leaf buffer beside the tap, and the
# tree builder builds the leaves below it.
set leaf_nets {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set channel_leaves {}
dict for {index tap_net} $tap_nets {
  set feed $tap_net
  set far_feed ""
  foreach iterm [lindex $columns $index 2] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set tile [[$iterm getInst] getName]
    if {$pin_y - $strip_top < $tile_width / 2} {
      set driver_y $trunk_y
      set input $feed
    } else {
      set driver_y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height - 8) * $row_height}]
      # The far row's loads (its tile's driver, the channel's leaf buffer and
      # gate copies) hang on a riser buffer beside the tap. On the tap's own
      # net, two columns' risers made 530 um of wire with 12 loads in
      # turriff_qr_route_3, with a 233 ps edge at SS at clock_leaf_0 and
      # 73 ps of wire delay from the branch buffer.
      if {$far_feed eq ""} {
        set x [lindex $taps $index 1]
        set riser [odb::dbInst_create $block $trunk_master clock_riser_$index]
        $riser setLocation [expr {int($x) + [$trunk_master getWidth] * 3 / 2}] [expr {int($trunk_y)}]
        $riser setPlacementStatus PLACED
        [$riser findITerm A] connect $feed
        set far_feed [odb::dbNet_create $block clock_riser_${index}_net]
        $far_feed setSigType CLOCK
        [$riser findITerm Y] connect $far_feed
        lappend trunk_cells $riser
        lappend trunk_nets $far_feed
      }
      set input $far_feed
    }
    set driver [odb::dbInst_create $block $trunk_master clock_tile_$tile]
    $driver setLocation [expr {$pin_x - [$trunk_master getWidth] / 2}] $driver_y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $input
    set driver_net [odb::dbNet_create $block clock_tile_${tile}_net]
    $driver_net setSigType CLOCK
    [$driver findITerm Y] connect $driver_net
    $iterm disconnect
    $iterm connect $driver_net
    lappend trunk_cells $driver
    lappend trunk_nets $driver_net
    if {$driver_y != $trunk_y} {
      dict set channel_leaves $index [list $far_feed [expr {$pin_x + [$trunk_master getWidth] / 2}] $driver_y]
    }
  }
  set x [lindex $taps $index 1]
  set leaf [odb::dbInst_create $block $trunk_master clock_leaf_$index]
  $leaf setLocation [expr {int($x) + [$trunk_master getWidth] / 2}] [expr {int($trunk_y)}]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $feed
  set leaf_net [odb::dbNet_create $block clock_leaf_${index}_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  lappend trunk_cells $leaf
  lappend leaf_nets $leaf_net
}

# axi_aclk feed
# axi_aclk's registers exchange data with clk's registers at the first tap.
# In release_6 axi_aclk's latency there was a chain of 19 BUFx4 at its pin,
# balanced at SS: the two clocks reached the crossing registers 1.9 ps apart
# at SS and 208 ps apart at FF, since clk's latency is partly trunk wire,
# whose delay changes less between corners than a gate's. Hold at FF then
# took up to 722 ps (at SS) of hold buffers on a crossing path, and setup at
# SS missed by 40.8 ps. axi_aclk therefore runs along a copy of clk's way to
# the first tap: buffers of the trunk's master at the same x positions, four
# rows above the trunk, with the trunk's wire rule, to a leaf buffer of its
# own beside the first tap, which drives axi_aclk's registers through the
# tree that the builder makes below it. The clock stage then balances only
# what is left, ahead of that leaf tree.
set axi_net [[$block findBTerm axi_aclk] getNet]
set axi_loads {}
foreach iterm [$axi_net getITerms] {
  if {[$iterm isInputSignal]} { lappend axi_loads $iterm }
}
if {![llength $axi_loads]} { utl::error FLW 9106 "axi_aclk drives no register" }
set clock_y $trunk_y
set trunk_y [expr {$clock_y + 4 * $row_height}]
set net $axi_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set net [trunk_buffer axi_feed_$stage [expr {$feed_x + ($middle - $feed_x) * $stage / $stages}] $net]
}
set path_taps $taps
set copies 0
while {[llength $path_taps] > 1} {
  set x [expr {([lindex $path_taps 0 1] + [lindex $path_taps end 1]) / 2}]
  set net [trunk_buffer axi_trunk_[lindex $path_taps 0 0]_[lindex $path_taps end 0] $x $net]
  set path_taps [lrange $path_taps 0 [expr {[llength $path_taps] / 2 - 1}]]
  incr copies
}
set axi_leaf [odb::dbInst_create $block $trunk_master axi_leaf]
$axi_leaf setLocation [expr {int([lindex $taps 0 1]) + [$trunk_master getWidth] / 2}] [expr {int($trunk_y)}]
$axi_leaf setPlacementStatus PLACED
[$axi_leaf findITerm A] connect $net
set axi_leaf_net [odb::dbNet_create $block axi_leaf_net]
$axi_leaf_net setSigType CLOCK
[$axi_leaf findITerm Y] connect $axi_leaf_net
foreach iterm $axi_loads {
  $iterm disconnect
  $iterm connect $axi_leaf_net
}
lappend trunk_cells $axi_leaf
set trunk_y $clock_y
utl::info FLW 9107 "axi_aclk: $stages feed buffers and $copies trunk buffers to the first tap, [llength $axi_loads] loads on its leaf"

# Registers and gates go to the column whose middle is nearest, since the
# taps stand at the tiles' clock pins on the west side of each column.
proc nearest_tap {x taps} {
  upvar 1 tile_width width
  set best 0
  foreach tap $taps {
    lassign $tap index tap_x
    if {abs($tap_x + $width / 2 - $x) < abs([lindex $taps $best 1] + $width / 2 - $x)} { set best $index }
  }
  return $best
}

# Registers placed in the channel below the far row, next to the far tile's
# pins, take a leaf buffer of their own beside the far tile's driver, to avoid
# a 150 um wire from the strip in the middle of a leaf tree.
set tile_height [[[[lindex $tile_pins 0 2] getInst] getMaster] getHeight]
set channel_nets {}
foreach iterm $registers {
  lassign [$iterm getAvgXY] found x y
  set index [nearest_tap $x $taps]
  set net [lindex $leaf_nets $index]
  if {$y > $strip_top + $tile_height / 2 && [dict exists $channel_leaves $index]} {
    if {![dict exists $channel_nets $index]} {
      lassign [dict get $channel_leaves $index] feed leaf_x leaf_y
      set leaf [odb::dbInst_create $block $trunk_master clock_channel_$index]
      $leaf setLocation [expr {int($leaf_x)}] [expr {int($leaf_y)}]
      $leaf setPlacementStatus PLACED
      [$leaf findITerm A] connect $feed
      set channel_net [odb::dbNet_create $block clock_channel_${index}_net]
      $channel_net setSigType CLOCK
      [$leaf findITerm Y] connect $channel_net
      lappend trunk_cells $leaf
      lappend leaf_nets $channel_net
      dict set channel_nets $index $channel_net
    }
    set net [dict get $channel_nets $index]
  }
  $iterm disconnect
  $iterm connect $net
}
utl::info FLW 9104 "[dict size $channel_nets] leaf buffers in the channel below the far row"

# Each clock gate of the distributor moves to the tap of the column whose
# registers it clocks, and takes the tap's net.
set gate_columns {}
foreach gate $gates {
  set sum 0
  set count 0
  foreach iterm [$gate getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found x y
        incr sum $x
        incr count
      }
    }
  }
  set index [nearest_tap [expr {$sum / max($count, 1)}] $taps]
  dict set gate_columns [$gate getName] $index
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [dict get $tap_nets $index]
  $gate setLocation [expr {int([lindex $taps $index 1]) - [$trunk_master getWidth] * 3 / 2 - [[$gate getMaster] getWidth]}] [expr {int($trunk_y)}]
  $gate setPlacementStatus PLACED
}

# A gate whose registers stand partly in the channel below the far row gets a
# copy beside the far tile's driver for those registers. With both groups on
# one gate, the middle of its registers fell inside a tile, the tree builder
# put its first buffer in the channel, and the gate drove 150 um of wire
# (350 ps at SS).
set copies {}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set index [dict get $gate_columns [$gate getName]]
  if {![dict exists $channel_leaves $index]} continue
  set far {}
  foreach load [$output getITerms] {
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] found x y
    if {$y > $strip_top + $tile_height / 2} { lappend far $load }
  }
  if {![llength $far]} continue
  lassign [dict get $channel_leaves $index] feed leaf_x leaf_y
  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_channel]
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getMTerm] getName]
    [$copy findITerm $name] connect [expr {$name eq "CLK" ? $feed : [$iterm getNet]}]
  }
  set copy_net [odb::dbNet_create $block [$output getName]_channel]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  foreach load $far {
    $load disconnect
    $load connect $copy_net
  }
  $copy setLocation [expr {int($leaf_x) + [$trunk_master getWidth]}] [expr {int($leaf_y)}]
  $copy setPlacementStatus PLACED
  lappend copies $copy
  utl::info FLW 9105 "[$gate getName]: [llength $far] registers in the channel on a copy of the gate"
}
set gates [concat $gates $copies]
utl::info FLW 9103 "[llength $trunk_cells] trunk and leaf buffers, [llength $gates] clock gates at their taps"

detailed_placement
# The gates are fixed but left to the resizer, which must buffer their
# enables once a copy stands in the channel.
foreach inst $gates {
  $inst setPlacementStatus FIRM
}
# The trunk's cells take their supply pins before they are held, since the
# final database of turriff_qr_route_3 had all 22 of them on no supply net.
global_connect
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# trunk wires
# Triple width cuts the trunk's resistance. The deck bars M6 and M7 wires of
# an even multiple of the minimum width (38 markers with double width in
# turriff_qr_route_3). The rule sets no spacing, so that the technology's
# spacing table holds beside the wide wire (0.072 um beside a wire wider than
# 0.033 um). With double spacing (0.064 um) in the rule, the router kept
# 0.064 um, and the sign-off of turriff_qr_route_4 found three such gaps on
# M6. A rule spacing above 0.064 um stops global routing with GRT-0228.
create_ndr -name clock_trunk -width {M6 *3 M7 *3}
foreach net $trunk_nets {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
  $net setDoNotTouch 1
}

# leaves only
set roots {}
foreach net $leaf_nets { lappend roots [$net getName] }
foreach gate $gates { lappend roots [[[$gate findITerm GCLK] getNet] getName] }
lappend roots [$axi_leaf_net getName]
# Sinks are clustered within 50 um and long tree wires are buffered every
# 80 um: in turriff_qr_route_4 a leaf of clock_channel_2's tree drove 11
# registers over 158 by 71 um from one BUFx24 (clkbuf_2_2__f, x 320 to 479
# um, y 95 to 166 um), and 7 clock pins of u_norm/u_recip reached 178.6 ps
# of slew at TT against 60 ps.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_max_diameter 50 \
  -distance_between_buffers 80 -clk_nets [join $roots]]
