source [file join [file dirname [info script]] cts_procs.tcl]
set block [ord::get_db_block]

# timing with the tree built
# the SDC is read again so that port budgets count from the tree's mean latency
set ::clock_tree_built 1
source $::env(ULTX_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if { $::env(ULTX_GATE_CLOCKS) != "" } {
  source [file join [file dirname [info script]] cts_balance.tcl]
  source [file join [file dirname [info script]] cts_spares.tcl]
}
# The top has no memory on the builder's trees, and its partition clock pins are
# held off the tree until the trunk is built.
if { $::env(ULTX_PARTITION_MASTER) == "" } {
  source [file join [file dirname [info script]] cts_memory.tcl]
}

# the partitions' trunks and the lane leaves, then the SDC once more, since
# the forwarded clocks find their master only through the lane leaves
if { $::env(ULTX_PARTITION_MASTER) != "" } {
  source [file join [file dirname [info script]] cts_trunk.tcl]
  source [file join [file dirname [info script]] cts_lane.tcl]
  source $::env(ULTX_SDC)
  set_propagated_clock [all_clocks]

  # The lane outputs are left out of the flow's repair. With both corners in
  # one session a forwarded clock's latency mixes them, and repair chased
  # about 110 ps of setup and 98 ps of hold on the lanes that no single
  # corner has (top_route_4). The lane cells are placed and sized by
  # cts_lane.tcl and held, and sign-off times the lanes one corner at a time.
  # The path goes into the flow's later SDC files only, never into the
  # committed constraints.
  if { [info exists ::env(ULTX_FORWARDED_CLOCKS)] } {
    set_false_path -to [get_clocks $::env(ULTX_FORWARDED_CLOCKS)]
  }

  # Global route read the grid memories' inputs about 35 ps more roomy in hold
  # than the routed layout's extraction at the fast corner, so repair passed
  # them and sign-off found them 8.9 ps short (tree_top_17). Their clock pins
  # get a larger hold uncertainty, in the flow's SDC files only.
  if { [info exists ::env(ULTX_MEMORY_HOLD_UNCERTAINTY)] } {
    lassign $::env(ULTX_MEMORY_HOLD_UNCERTAINTY) master pin uncertainty
    set memories [get_cells -hierarchical -filter "ref_name == $master"]
    set_clock_uncertainty -hold $uncertainty [get_pins -of_objects $memories -filter "name == $pin"]
  }
  estimate_parasitics -placement
}

# The tree's cells are held where they stand once the branches are sized, so
# that legalizing repair's hold buffers cannot move them.
detailed_placement
set held 0
foreach inst [$block getInsts] {
  set output [output_iterm $inst]
  if { $output != "NULL" && [$output getNet] != "NULL" && [$inst getPlacementStatus] == "PLACED" &&
       ([[$output getNet] getSigType] == "CLOCK" || [is_clock_gate $inst]) } {
    $inst setPlacementStatus FIRM
    incr held
  }
}
utl::info FLW 977 "$held clock tree cells held in place"
estimate_parasitics -placement

# scan_en is left free here so that shift paths get hold repair too, and its
# net, which reaches every scan flop, gets its buffer tree
unset_case_analysis [get_ports scan_en]
# at the top test_mode, held by case analysis until now as well, gets its
# buffers too, and is held again before timing repair, because it selects
# the clocks there
foreach port $::env(ULTX_BUFFERED_TEST_PORTS) {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_design_helper
foreach port $::env(ULTX_BUFFERED_TEST_PORTS) {
  set_case_analysis 0 [get_ports $port]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Hold repair may take more than the default fifth of the design in buffers:
# about one scan input in two needs a delay.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
source [file join [file dirname [info script]] cts_report.tcl]
