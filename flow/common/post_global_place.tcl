source [file join [file dirname [info script]] scan.tcl]
scan_stitch
estimate_parasitics -placement
global_connect
