# The tree was built on M5's resistance (pre_cts.tcl), so its wires are
# routed on M5 to M7. On M2 and M3 the same wires would have twice the
# resistance or more, and the far branches of the register tree, which
# already reach their registers late, would be later still.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7
utl::info FLW 9061 "clock nets routed on M5 to M7"
