source [file join [file dirname [info script]] cts_procs.tcl]
set block [ord::get_db_block]

# far registers of the builder's trees
# The builder's sink clustering hung four lane transmitter registers on
# leaves 60 to 78 um from them, two of which read 66.8 ps of clock slew routed
# at the typical corner (tree_chan_43). A register further from its leaf than
# a hand-built leaf group may be across moves to the nearest leaf of the same
# depth.
proc builder_leaves { net depth } {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![is_clock_buffer $inst] || [is_clock_gate $inst] } {
      continue
    }
    set output [[output_iterm $inst] getNet]
    if { $output == "NULL" } {
      continue
    }
    foreach load [$output getITerms] {
      if { [$load isInputSignal] && [is_register [$load getInst]] } {
        lappend leaves [list $inst $depth]
        break
      }
    }
    lappend leaves {*}[builder_leaves $output [expr {$depth + 1}]]
  }
  return $leaves
}
set reach [expr {$::env(ULTX_GATE_LEAF_SPAN) * [$block getDbUnitsPerMicron]}]
set moved 0
foreach name $::env(ULTX_STOCK_CLOCKS) {
  set leaves [builder_leaves [$block findNet $name] 0]
  foreach record $leaves {
    lassign $record leaf depth
    lassign [inst_center $leaf] leaf_x leaf_y
    foreach iterm [[[output_iterm $leaf] getNet] getITerms] {
      if { ![$iterm isInputSignal] || ![is_register [$iterm getInst]] } {
        continue
      }
      lassign [iterm_center $iterm] x y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if { $distance <= $reach } {
        continue
      }
      set nearest $leaf
      foreach candidate $leaves {
        lassign $candidate other other_depth
        lassign [inst_center $other] other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if { $other_depth == $depth && $other_distance < $distance } {
          set nearest $other
          set distance $other_distance
        }
      }
      if { $nearest != $leaf } {
        move_loads [list $iterm] [[output_iterm $nearest] getNet]
        incr moved
      }
    }
  }
}
utl::info FLW 968 "$moved registers moved to a nearer leaf of the builder's trees"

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
# Lockup latches are placed last, once repair and legalization have moved
# the registers around them.
if { [info exists balance_leaves] } {
  source [file join [file dirname [info script]] cts_latches.tcl]
}
source [file join [file dirname [info script]] cts_report.tcl]
