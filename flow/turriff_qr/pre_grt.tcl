# Clock nets are routed on M5 to M7, the layers whose resistance the tree was
# built on (pre_cts.tcl). On M2 and M3 the leaf wires would have twice the
# resistance or more. The trunk's nets carry their own rule of triple width,
# and its long runs take M6 and M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7
utl::info FLW 9061 "clock nets routed on M5 to M7"
