set withdrawn fakeram_256x128
set found 0
set checked 0
foreach path $::env(MEMORY_CHECK_FILES) {
  incr checked
  if {[file extension $path] eq ".odb"} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    foreach lib [$db getLibs] {
      if {[$lib findMaster $withdrawn] ne "NULL"} {
        puts "$path: library [$lib getName] holds $withdrawn"
        incr found
      }
    }
    set block [[$db getChip] getBlock]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $withdrawn} {
        puts "$path: instance [$inst getName] is a $withdrawn"
        incr found
      }
    }
    odb::dbDatabase_destroy $db
  } else {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {[string first $withdrawn $text] >= 0} {
      puts "$path: names $withdrawn"
      incr found
    }
  }
}
if {$checked == 0} {
  puts "no netlist or database to check"
  exit 1
}
if {$found} {
  puts "FAIL: $found uses of $withdrawn"
  exit 1
}
puts "PASS: $checked files, no $withdrawn"
