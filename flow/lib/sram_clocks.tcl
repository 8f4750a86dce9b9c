# Each SRAM is clocked through a short chain of buffers from the register
# tree, one about every 45 um from the tree's buffer in the band along the
# pin channel to the SRAM's clock pin. A single buffer at the pin, fed from
# the leaf level, took its input over the 90 um from the band to the north
# row and clocked the SRAMs 100 to 180 ps after the registers that write them.
# Hold repair paid for that with chains of buffers in front of every address
# and data pin, and the buffer sat on the weakest point of the grid. A chain
# that still clocks its SRAM after the registers' mean arrival is fed again
# one level up the tree.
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

set dbu [$block getDbUnitsPerMicron]
set span [expr {45 * $dbu}]

# supply strap pairs over the rows
# A chain buffer draws more current than any other cell of the tile, and
# the thin rails carry it to the nearest M5 pair. In qr_tile_route_6 the
# worst static drop (0.626% on VSS) stood at sram_clkbuf_4_2, 5 um from
# the nearest pair with a via, and with the straps moved off the macro
# edges it stood at sram_clkbuf_5_1 (0.629%), 4.5 um from one. Each buffer
# is therefore centred under the nearest pair that has rows beneath it.
set strap_x {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      dict set strap_x $name [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
}
set ::pair_centers {}
foreach power [dict keys [dict get $strap_x VDD]] {
  foreach ground [dict keys [dict get $strap_x VSS]] {
    if {abs($power - $ground) < $dbu / 2} { lappend ::pair_centers [expr {($power + $ground) / 2}] }
  }
}
set ::row_boxes [lmap row [$block getRows] { $row getBBox }]

proc under_pair {x y width} {
  set best $x
  set best_distance ""
  foreach center $::pair_centers {
    set left [expr {$center - $width / 2}]
    set covered 0
    foreach box $::row_boxes {
      if {[$box xMin] <= $left && [$box xMax] >= $left + $width && [$box yMin] <= $y && [$box yMax] > $y} {
        set covered 1
        break
      }
    }
    if {!$covered} continue
    set distance [expr {abs($left - $x)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $left
      set best_distance $distance
    }
  }
  return $best
}

proc build_chain {sram input master index span} {
  set block [ord::get_db_block]
  set driver [[$input getFirstOutput] getInst]
  lassign [$driver getLocation] x0 y0
  lassign [[$sram findITerm clk] getAvgXY] found x1 y1
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil(double($length) / $span)))}]
  set chain {}
  set net $input
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {double($stage) * $length / $stages}]
    if {$along <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? $along - $across : $across - $along)}]
    }
    set buffer [odb::dbInst_create $block $master "sram_clkbuf_${index}_$stage"]
    set x [under_pair [expr {int($x)}] [expr {int($y)}] [$master getWidth]]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "sram_clkbuf_${index}_${stage}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend chain $buffer
  }
  [$sram findITerm clk] connect $net
  return $chain
}

proc remove_chain {sram chain} {
  [$sram findITerm clk] disconnect
  foreach buffer $chain {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# the clock net one level above a net of the tree, or NULL
proc level_above {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return NULL }
  set pin [[$driver getInst] findITerm A]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "CLOCK"} { return NULL }
  return [$pin getNet]
}

set chains {}
set index 0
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
  set master [$best getMaster]
  set chain [build_chain $sram $input $master $index $span]
  lappend chains [list $sram $input $master $index $chain]
  incr index
}
global_connect
detailed_placement
utl::info FLW 9043 "$index SRAM clock pins hung on the register tree"

# chains that clock their SRAM after the registers
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set sum 0.0
  set registers 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr registers
  }
  set mean [expr {$sum / $registers}]
  set moved 0
  set next {}
  foreach entry $chains {
    lassign $entry sram input master index chain
    set name [$sram getName]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    utl::info FLW 9044 "$name clock at [format %.1f $arrival] ps through [llength $chain] buffers, registers' mean [format %.1f $mean] ps"
    set above [level_above $input]
    if {$arrival > $mean && $above ne "NULL"} {
      remove_chain $sram $chain
      set input $above
      set chain [build_chain $sram $input $master $index $span]
      incr moved
    }
    lappend next [list $sram $input $master $index $chain]
  }
  set chains $next
  if {$moved == 0} break
  global_connect
  detailed_placement
}
