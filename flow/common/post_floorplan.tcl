source [file join [file dirname [info script]] scan.tcl]
file mkdir $::env(ULTX_SCAN_DIR)
scan_swap
