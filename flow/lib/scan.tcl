namespace eval scan {}

# DFFHQNxN becomes SDFHxN of the same Vt, with its enable on scan_en
proc scan::swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $old -> drive vt]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { utl::error FLW 9010 "no scan flop for $old" }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $pins { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      utl::error FLW 9011 "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  utl::info FLW 9012 "$swapped flops swapped to scan flops"
}

# the clock port behind a clock pin, through buffers and clock gates
proc scan::clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# the clock gate in front of a clock pin, or "" for an ungated flop
proc scan::clock_gate {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc scan::port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 9013 "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A scan output stands tied low in the RTL: free it, and drop the tie cell
# once it drives nothing.
proc scan::free_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
  }
}

# The side of the die that a placed port stands on, or "" before pin placement
proc scan::port_side {block name} {
  set bterm [$block findBTerm $name]
  set die [$block getDieArea]
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} continue
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    return north
  }
  return ""
}

# serpentine over bands of the first coordinate, in the given direction
proc scan::serpentine {entries band ascending} {
  set keyed {}
  foreach entry $entries {
    lassign $entry along across inst
    set row [expr {$along / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$across : $across}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 [expr {$ascending ? "-increasing" : "-decreasing"}] $keyed]
  return $keyed
}

# One walk over the groups of a clock gate each, in the serpentine order of
# their centres, with a serpentine inside each group. Neighbours in a chain
# then share a gated clock, and hold repair has little skew to cover.
proc scan::grouped {entries band ascending} {
  set groups {}
  foreach entry $entries {
    dict lappend groups [lindex $entry 3] $entry
  }
  set centres {}
  dict for {gate members} $groups {
    set along 0
    set across 0
    foreach entry $members {
      incr along [lindex $entry 0]
      incr across [lindex $entry 1]
    }
    set size [llength $members]
    lappend centres [list [expr {$along / $size}] [expr {$across / $size}] $gate]
  }
  set walk {}
  foreach centre [scan::serpentine $centres $band $ascending] {
    set members [dict get $groups [lindex $centre 2]]
    lappend walk {*}[scan::serpentine $members $band $ascending]
  }
  return $walk
}

# Chains are cut from one serpentine walk over each domain's flops, in bands
# of 10 um, so that neighbours in a chain are neighbours on the die. Where the
# scan ports are already placed on one side, each chain instead takes a slice
# of the flops across that side and walks it out and back, so that it starts
# and ends next to its ports.
proc scan::stitch {chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {10 * $dbu}]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [scan::clock_root [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} { utl::error FLW 9014 "no clock port found for [$inst getName]" }
    set gate [scan::clock_gate [[$inst findITerm CLK] getNet]]
    dict lappend flops $clock [concat [$inst getLocation] [list $inst $gate]]
  }

  set per_domain {}
  foreach {clock index} $chains { dict lappend per_domain $clock $index }

  dict for {clock indices} $per_domain {
    if {![dict exists $flops $clock]} { utl::error FLW 9015 "no scan flops on $clock" }
    set located [dict get $flops $clock]
    set count [llength $located]
    set parts [llength $indices]
    set side [scan::port_side $block "scan_out\[[lindex $indices 0]\]"]

    set walks {}
    if {$side eq ""} {
      set entries {}
      foreach entry $located {
        lassign $entry x y inst gate
        lappend entries [list $y $x $inst $gate]
      }
      set walk [scan::grouped $entries $band 1]
      for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last [expr {($part + 1) * $count / $parts - 1}]
        lappend walks [lrange $walk $first $last]
      }
    } else {
      # along runs away from the ports, across runs along their side
      set entries {}
      foreach entry $located {
        lassign $entry x y inst gate
        switch $side {
          west { lappend entries [list $x $y $inst $gate] }
          east { lappend entries [list [expr {-$x}] $y $inst $gate] }
          south { lappend entries [list $y $x $inst $gate] }
          north { lappend entries [list [expr {-$y}] $x $inst $gate] }
        }
      }
      set entries [lsort -integer -index 1 $entries]
      for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last [expr {($part + 1) * $count / $parts - 1}]
        set slice [lrange $entries $first $last]
        set half [expr {[llength $slice] / 2}]
        set out [scan::grouped [lrange $slice 0 [expr {$half - 1}]] $band 1]
        set back [scan::grouped [lrange $slice $half end] $band 0]
        lappend walks [concat $out $back]
      }
    }

    foreach index $indices walk $walks {
      set previous [scan::port_net $block "scan_in\[$index\]"]
      foreach entry $walk {
        set flop [lindex $entry 2]
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set out [$flop findITerm QN]
        set previous [$out getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_chain${index}_[$flop getName]"]
          $out connect $previous
        }
      }
      scan::free_output $block "scan_out\[$index\]"
      [$block findBTerm "scan_out\[$index\]"] connect $previous
      utl::info FLW 9016 "chain $index on $clock: [llength $walk] flops[expr {$side eq "" ? "" : ", out and back from the $side side"}]"
    }
  }
}
