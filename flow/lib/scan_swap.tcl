source [file join [file dirname [info script]] scan.tcl]
scan::swap
