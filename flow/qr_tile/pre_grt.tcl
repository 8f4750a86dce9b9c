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

# The band carries every east-west net under the macro rows, and about 1,600
# nets cross its middle against some 1,700 horizontal tracks at the
# platform's flat 25% derating. M4 and M5, which the cells' pins leave free,
# are derated less.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
