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
