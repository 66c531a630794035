source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# timing on the routed wires
# the SDC is read again with the tree built, and scan_en stays free so that
# shift paths are repaired too
set ::clock_tree_built 1
source $::env(ULTX_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# repair
# Only new and resized cells may move, so the unchanged ones are locked
# around the detailed placement.
# The routed database keeps no global routes, which repair estimates its nets
# from, so global route runs once more before the incremental round.
remove_fillers
global_route
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] != [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" && [dict exists $before [$inst getName]] } {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 950 "[llength $changed] cells added or resized"

# wires of every net that reaches a changed cell are routed again
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
