# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers that read them. Their clock pins are taken off
# the tree here and hung on the register tree once it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} { utl::error FLW 9040 "[$inst getName] has no clock" }
  lappend ::sram_clocks [list $inst [$net getName]]
  $pin disconnect
}
utl::info FLW 9041 "[llength $::sram_clocks] SRAM clock pins taken off the tree"
