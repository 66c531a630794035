source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

source [file join [file dirname [info script]] eco_timing.tcl]
set changes [open $::env(REPORTS_DIR)/5_4_eco_changes.txt a]
record_slack $changes after
close $changes

# threshold-voltage swaps on the rerouted wires, which keep every route
source [file join [file dirname [info script]] eco_vt.tcl]
