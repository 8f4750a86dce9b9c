set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The soft blockages go in after the macro placer, which would count them
# against the room for the standard cells.
set south_row [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set south_row [expr {min($south_row, [lindex [$inst getLocation] 1])}]
}
set south_row [expr {$south_row / double($dbu)}]

# keep the logic in the band
# Channels and the gaps between macro backs are left to the macros' nets and
# their hold buffers. Soft blockages keep the global placer out of them.
set halo 1.08
set bottom [expr {round(($south_row - $halo) * $dbu)}]
odb::dbBlockage_create $block [$core xMin] $bottom [$core xMax] [$core yMax]
foreach blockage [$block getBlockages] { $blockage setSoft }
