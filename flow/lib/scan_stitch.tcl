source [file join [file dirname [info script]] scan.tcl]
scan::stitch $::env(SCAN_CHAINS)

# Buffers from timing-driven placement need their supplies too.
global_connect
