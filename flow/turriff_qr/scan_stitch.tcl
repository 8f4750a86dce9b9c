source [file join [file dirname [info script]] .. lib scan_stitch.tcl]

# scan ports gated by the enable
# With scan_en held at 0 in func, every scan input behind its gate and every
# scan output is a constant, so no chain has to cross the die from or to its
# west-edge pin within the stream budgets.
set block [ord::get_db_block]
set core [$block getCoreArea]
set enable [[$block findBTerm scan_en] getNet]
set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set gated 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} { utl::error FLW 9070 "[$bterm getName] has no chain" }
  set index [regsub -all {[^0-9]} [$bterm getName] ""]
  set gate [odb::dbInst_create $block $master "scan_out_gate_$index"]

  # The port keeps its net, whose name the netlist writes as the port's; an
  # inner net of that name would be a second driver of the port.
  set chain_end [odb::dbNet_create $block "scan_out_chain_$index"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $chain_end
  }
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $gate setLocation [$core xMin] [expr {max([$core yMin], [$box yMin])}]
  $gate setPlacementStatus PLACED
  incr gated
}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} { utl::error FLW 9072 "[$bterm getName] has no chain" }
  set index [regsub -all {[^0-9]} [$bterm getName] ""]
  set gate [odb::dbInst_create $block $master "scan_in_gate_$index"]
  set chain_start [odb::dbNet_create $block "scan_in_gated_$index"]
  foreach load [$port_net getITerms] {
    $load disconnect
    $load connect $chain_start
  }
  [$gate findITerm A] connect $port_net
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $chain_start
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $gate setLocation [$core xMin] [expr {max([$core yMin], [$box yMin])}]
  $gate setPlacementStatus PLACED
  incr gated
}
global_connect
utl::info FLW 9071 "$gated scan ports gated by scan_en"
