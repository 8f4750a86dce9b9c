source [file join [file dirname [info script]] .. lib pre_cts.tcl]

# The platform estimates clock wires at 51 ohm/um, which drives the tree
# builder to long buffer chains across the die. The top's clock runs on M4 to
# M7, and M5 (19 ohm/um) stands for them.
set_wire_rc -clock -layer M5
