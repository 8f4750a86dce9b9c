# The router drops the clock roots' double spacing one net per round when it
# cannot clear the band's overflow, and starts its rounds again each time.
# The rule is dropped here once for every net instead.
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net setNonDefaultRule NULL
  incr dropped
}
utl::info FLW 9060 "double spacing dropped from $dropped clock nets"
