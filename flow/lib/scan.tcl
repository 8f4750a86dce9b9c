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

# Chains are cut from one serpentine walk over each domain's flops, in bands
# of 10 um, so that neighbours in a chain are neighbours on the die.
proc scan::stitch {chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {10 * $dbu}]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [scan::clock_root [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} { utl::error FLW 9014 "no clock port found for [$inst getName]" }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend flops $clock [list $row $key $inst]
  }

  set per_domain {}
  foreach {clock index} $chains { dict lappend per_domain $clock $index }

  dict for {clock indices} $per_domain {
    if {![dict exists $flops $clock]} { utl::error FLW 9015 "no scan flops on $clock" }
    set walk [lsort -integer -index 1 [dict get $flops $clock]]
    set walk [lsort -integer -index 0 $walk]
    set count [llength $walk]
    set parts [llength $indices]
    set first 0
    set part 0
    foreach index $indices {
      incr part
      set last [expr {$part * $count / $parts - 1}]
      set previous [scan::port_net $block "scan_in\[$index\]"]
      foreach entry [lrange $walk $first $last] {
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
      utl::info FLW 9016 "chain $index on $clock: [expr {$last - $first + 1}] flops"
      set first [expr {$last + 1}]
    }
  }
}
