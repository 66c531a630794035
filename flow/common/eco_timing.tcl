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
