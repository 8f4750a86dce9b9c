# Stray clock sinks: a register that the tree builder hung on a leaf far away.
#
# In release_4 (runs/release_4.rst) the leaf clknet_1_0__leaf_clock_channel_2_net,
# a BUFx24 at (432.6, 168.2) um, drove 14 registers of u_star at x 453 to
# 476 um and one more, u_star/col[2].up_zero[1], 108 um to the west at
# (324.2, 168.2) um, next to its three sibling bits on another leaf. That one
# clock pin read 65.8 ps of slew at TT against 60 ps at sign-off, the only
# clock pin over the limit. The builder's clustering diameter (50 um) did not
# keep it from that cluster.
#
# Here, after the tree and before its balance and the timing repair, each
# register on a leaf of the ungated trees (below a clock_leaf_* or
# clock_channel_* buffer, with no clock gate on the way) whose leaf driver is
# more than stray_distance away moves to the nearest leaf driver of those
# trees, if that one is less than half as far. The balance below then counts
# the register in its new tree, and the repairs see its new arrival.

proc clock_root_of {net} {
  # the clock_leaf_* or clock_channel_* buffer above a net, through buffers
  # only; "" behind a clock gate or anything else
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match clock_leaf_* $name] || [string match clock_channel_* $name]} { return $name }
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc move_clock_strays {block stray_distance} {
  set dbu [$block getDefUnits]
  # leaf nets: driven by a buffer of the built tree, with a register on them
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} { incr registers }
    }
    if {!$registers} continue
    if {[clock_root_of $net] eq ""} continue
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net $x $y]
  }
  utl::info FLW 9130 "[llength $leaves] leaf nets of the ungated clock trees"
  set moved 0
  foreach leaf $leaves {
    lassign $leaf net driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $stray_distance * $dbu} continue
      set best ""
      set best_distance $distance
      foreach other $leaves {
        lassign $other other_net other_x other_y
        if {$other_net eq $net} continue
        set d [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$d < $best_distance} {
          set best $other_net
          set best_distance $d
        }
      }
      if {$best eq "" || $best_distance * 2 > $distance} {
        utl::warn FLW 9131 "[$inst getName] [format %.1f [expr {double($distance) / $dbu}]] um from its leaf driver, no leaf near it"
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      utl::info FLW 9132 "[$inst getName]: from [$net getName] ([format %.1f [expr {double($distance) / $dbu}]] um) to [$best getName] ([format %.1f [expr {double($best_distance) / $dbu}]] um)"
    }
  }
  utl::info FLW 9133 "$moved stray clock sinks moved to a nearer leaf"
  return $moved
}

# Wide leaves: a leaf whose registers spread wider than the clustering asked.
#
# In release_5 (runs/release_5.rst) the tree builder, given a clustering
# diameter of 50 um, left clknet_2_1__leaf_clock_channel_2_net, a BUFx24 at
# (422.6, 163.6) um, driving 13 registers of u_star from x 329 to 477 um.
# Every one of them read 69 to 76.2 ps of clock slew at TT against 60 ps at
# sign-off, the only clock pins over the limit. The stray rule above found
# no other leaf near them, since they were that leaf's whole cluster.
#
# Here, after the tree and before the stray rule, the registers of each leaf
# net whose registers span more than max_span in x or y are grouped, in
# order of x, into groups no wider than diameter either way. The group
# nearest the leaf's driver stays on it; every other group gets a copy of
# the driver (same cell, same input net) at the group's centre. The copies
# stand on the same level of the tree as the driver, and the balance below
# counts their registers in the same tree.

proc split_wide_leaves {block max_span diameter} {
  set dbu [$block getDefUnits]
  set limit [expr {$max_span * $dbu}]
  set width [expr {$diameter * $dbu}]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend leaves $net
  }
  set copies 0
  foreach net $leaves {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
    if {[llength $sinks] < 2} continue
    set xs [lmap s $sinks {lindex $s 0}]
    set ys [lmap s $sinks {lindex $s 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx <= $limit && $dy <= $limit} continue
    # groups in order of x, each within diameter in x and in y
    set groups {}
    set group {}
    foreach sink [lsort -integer -index 0 $sinks] {
      if {[llength $group]} {
        set x0 [lindex $group 0 0]
        set gy [concat [lmap s $group {lindex $s 1}] [lindex $sink 1]]
        if {[lindex $sink 0] - $x0 > $width || [tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::min {*}$gy] > $width} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $sink
    }
    lappend groups $group
    if {[llength $groups] < 2} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set centres {}
    set keep 0
    set best ""
    set index 0
    foreach group $groups {
      set cx [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 0}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 1}]] / [llength $group]}]
      lappend centres [list $cx $cy]
      set d [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
      if {$best eq "" || $d < $best} {
        set best $d
        set keep $index
      }
      incr index
    }
    set input [[$inst findITerm A] getNet]
    set master [$inst getMaster]
    utl::info FLW 9134 "[$net getName]: [llength $sinks] registers over [format %.1f [expr {double($dx) / $dbu}]] by [format %.1f [expr {double($dy) / $dbu}]] um in [llength $groups] groups"
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $keep} continue
      set name clock_split_$copies
      set copy [odb::dbInst_create $block $master $name]
      [$copy findITerm A] connect $input
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$copy findITerm Y] connect $output
      foreach sink [lindex $groups $index] {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $output
      }
      lassign [lindex $centres $index] cx cy
      $copy setLocation [expr {int($cx) - [$master getWidth] / 2}] [expr {int($cy)}]
      $copy setPlacementStatus PLACED
      utl::info FLW 9135 "$name: [llength [lindex $groups $index]] registers of [$net getName] at [format %.1f [expr {double($cx) / $dbu}]], [format %.1f [expr {double($cy) / $dbu}]] um"
      incr copies
    }
  }
  utl::info FLW 9136 "$copies copies of leaf drivers for wide leaves"
  return $copies
}
