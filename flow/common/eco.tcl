source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# timing on the routed wires, each corner from the same extraction
# The SDC is read again with the tree built. scan_en stays free, so that shift
# paths are judged and repaired with the functional ones.
set ::clock_tree_built 1
source $::env(ULTX_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
# the forwarded clocks stay with sign-off, as in the tree step (cts_finish.tcl)
if { [info exists ::env(ULTX_FORWARDED_CLOCKS)] } {
  set_false_path -to [get_clocks $::env(ULTX_FORWARDED_CLOCKS)]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set changes [open $::env(REPORTS_DIR)/5_4_eco_changes.txt w]
proc record_slack { changes label } {
  with_output_to_variable text {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
  }
  puts $changes "$label\n$text"
  flush $changes
}
record_slack $changes before

set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# repair
# Global route tracks the nets that the repair touches from here on, and only
# those get new guides. New nets have no parasitics until they are routed, so
# the repair sees them without wire.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ULTX_ECO_HOLD_MARGIN) -max_passes 20 -max_buffer_percent 2 -verbose
repair_timing -setup -setup_margin $::env(ULTX_ECO_SETUP_MARGIN) -max_passes 20 -skip_gate_cloning -verbose

# only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    lappend changed $inst
    puts $changes "added   $name [[$inst getMaster] getName]"
  } elseif { [dict get $before $name] != [[$inst getMaster] getName] } {
    lappend changed $inst
    puts $changes "resized $name [dict get $before $name] -> [[$inst getMaster] getName]"
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
foreach name [dict keys $before] {
  if { [$block findInst $name] == "NULL" } {
    puts $changes "removed $name [dict get $before $name]"
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" && [dict exists $before [$inst getName]] } {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 950 "[llength $changed] cells added or resized"

# The nets that reach a changed cell get new guides, and every signal wire is
# routed again from its guide: with the old wires kept, the router broke the
# connectivity of untouched nets after its first pass and stopped (eco_top_1).
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
utl::info FLW 951 "[dict size $nets] nets reach a changed cell"
global_route -end_incremental
set wires 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
utl::info FLW 952 "$wires wires removed"
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
record_slack $changes after
close $changes
