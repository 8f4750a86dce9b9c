source [file join [file dirname [info script]] scan_stitch.tcl]

# channel blockage removed
# Global placement honours the blockage's density over the channels, but
# detailed placement takes any blockage as full and finds no site for the
# cells placed under it (DPL-0036 on 4,990 cells). Once global placement is
# done, the blockage is removed and the cells are legalized where they are.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 9120 "$removed partial placement blockages removed after global placement"
