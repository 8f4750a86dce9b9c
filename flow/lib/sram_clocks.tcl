# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# net that feeds the nearest register leaf buffer of its clock. The SRAM then
# sees the leaf level's latency plus the short wire from that buffer.
set block [ord::get_db_block]

proc leaf_buffers {net} {
  set found {}
  set loads {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
    } elseif {[string match BUF* $master] || [string match CKINV* $master]} {
      lappend loads $inst
    }
  }
  if {$flops > 0} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { lappend found [$driver getInst] }
  }
  foreach inst $loads {
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[leaf_buffers [$out getNet]]
      }
    }
  }
  return $found
}

set count 0
foreach entry $::sram_clocks {
  lassign $entry sram root_name
  set root [$block findNet $root_name]
  set leaves [leaf_buffers $root]
  if {[llength $leaves] == 0} { utl::error FLW 9042 "no register leaf on $root_name for [$sram getName]" }

  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  set input [[$best findITerm A] getNet]
  set name "sram_clkbuf_$count"
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  $buffer setLocation [expr {int($px)}] [expr {int($py)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr count
}
global_connect
detailed_placement
utl::info FLW 9043 "$count SRAM clock pins hung on the register tree"
