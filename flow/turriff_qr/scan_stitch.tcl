source [file join [file dirname [info script]] .. lib scan_stitch.tcl]

# scan ports gated by the enable
# With scan_en held at 0 in func, every scan input behind its gate and every
# scan output is a constant, so no chain has to cross the die from or to its
# west-edge pin within the stream budgets.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc place_at_pin {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$core xMin] [expr {max([$core yMin], [$box yMin])}]
  $inst setPlacementStatus PLACED
}

proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $to
  }
}

# the single buffer that a port net feeds or is driven by, or ""
proc pin_buffer {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { return "" }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
  return $inst
}

# The gates take scan_en behind its port buffer, so the port sees one load.
set enable [[$block findBTerm scan_en] getNet]
set enable_buffer [pin_buffer $enable]
if {$enable_buffer ne ""} { set enable [[$enable_buffer findITerm Y] getNet] }

set stitched {}
foreach {clock index} $::env(SCAN_CHAINS) { lappend stitched $index }

# outputs: chain end, gate, buffer at the pin
# The port keeps its net, whose name the netlist writes as the port's; an
# inner net of that name would be a second driver of the port.
set gated 0
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} { utl::error FLW 9070 "[$bterm getName] has no chain" }
  set index [regsub -all {[^0-9]} [$bterm getName] ""]

  set buffer [pin_buffer $port_net]
  if {$buffer ne "" && [[$buffer findITerm Y] getNet] eq $port_net} {
    set chain_end [[$buffer findITerm A] getNet]
  } else {
    set chain_end [odb::dbNet_create $block "scan_out_chain_$index"]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $chain_end
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $chain_end
    [$buffer findITerm Y] connect $port_net
    place_at_pin $buffer $bterm
    incr buffered
  }

  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  set gate_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $gate_net
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $gate_net
  place_at_pin $gate $bterm
  incr gated
}

# inputs: buffer at the pin, then the gate
# The gates of the tile chains come from the RTL, and only the chains
# stitched here get one here.
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} { utl::error FLW 9072 "[$bterm getName] has no chain" }
  set index [regsub -all {[^0-9]} [$bterm getName] ""]

  set buffer [pin_buffer $port_net]
  if {$buffer ne "" && [[$buffer findITerm A] getNet] eq $port_net} {
    set chain_start [[$buffer findITerm Y] getNet]
  } else {
    set chain_start [odb::dbNet_create $block "scan_in_buffered_$index"]
    move_loads $port_net $chain_start
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $chain_start
    place_at_pin $buffer $bterm
    incr buffered
  }

  if {[lsearch -exact $stitched $index] < 0} continue

  set gate [odb::dbInst_create $block $gate_master "scan_in_gate_$index"]
  set gate_net [odb::dbNet_create $block "scan_in_gated_$index"]
  move_loads $chain_start $gate_net
  [$gate findITerm A] connect $chain_start
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $gate_net
  place_at_pin $gate $bterm
  incr gated
}
global_connect
utl::info FLW 9071 "$gated scan ports gated by scan_en, $buffered port buffers added"
