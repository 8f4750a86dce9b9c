source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

# threshold-voltage swaps chosen by eco_final_swaps.tcl, made on the repaired
# database in place
set handle [open $::env(RESULTS_DIR)/5_7_final_swaps.txt]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set applied 0
foreach line $lines {
  if {$line eq ""} continue
  lassign [split $line \t] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} { utl::error FLW 9057 "swap not possible: $line" }
  set location [$inst getLocation]
  $inst swapMaster $master
  if {[$inst getLocation] ne $location} { utl::error FLW 9053 "the swap moved $name" }
  incr applied
}
utl::info FLW 9058 "$applied swaps applied to the routed database"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
