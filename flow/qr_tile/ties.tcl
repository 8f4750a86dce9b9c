# Synthesis left constants behind inverters and buffers fed by a tie cell (in
# u_lane1 a TIELO and an INVx1 drive 64 operand pins at 600 ps of slew). The
# resizer does not repair a net whose value is constant, so each such gate is
# replaced here by the tie cell of its output value, which the tie fanout
# repair that follows splits by load.
set block [ord::get_db_block]
set db [ord::get_db]
set tie(0) [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie(1) [lindex $::env(TIEHI_CELL_AND_PORT) 0]
set port(0) [lindex $::env(TIELO_CELL_AND_PORT) 1]
set port(1) [lindex $::env(TIEHI_CELL_AND_PORT) 1]

set replaced 0
for {set pass 0} {$pass < 8} {incr pass} {
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF)x} $master -> kind]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} continue
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [[[$driver getInst] getMaster] getName]
    if {$source eq $tie(0)} {
      set value 0
    } elseif {$source eq $tie(1)} {
      set value 1
    } else {
      continue
    }
    lappend found [list $inst $output [expr {$kind eq "INV" ? 1 - $value : $value}]]
  }
  if {[llength $found] == 0} break
  foreach entry $found {
    lassign $entry inst output value
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set cell [odb::dbInst_create $block [$db findMaster $tie($value)] "${name}_tie"]
    [$cell findITerm $port($value)] connect $output
    incr replaced
  }
}
utl::info FLW 9080 "$replaced gates with a constant input replaced by tie cells"
