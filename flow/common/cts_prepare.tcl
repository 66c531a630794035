source [file join [file dirname [info script]] cts_procs.tcl]

# The tree is routed on M5 and above, whose resistance is well under the
# platform's clock estimate, so it is sized with the values of the layer
# that carries most of it.
set_wire_rc -clock -layer $::env(ULTX_CLOCK_WIRE_LAYER)

# clock muxes beside their pins
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach name $::env(ULTX_CLOCK_MUX_PORTS) {
  set bterm [$block findBTerm $name]
  set loads [[$bterm getNet] getITerms]
  if { [llength $loads] != 1 } {
    utl::error FLW 944 "$name drives [llength $loads] pins, not one clock mux"
  }
  set mux [[lindex $loads 0] getInst]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 3000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 3000)}]
  # every cell of the mux, the shift clock's gate too
  foreach inst [$block getInsts] {
    if { [file dirname [$inst getName]] == [file dirname [$mux getName]] } {
      $inst setLocation $x $y
    }
  }
  utl::info FLW 945 "[file dirname [$mux getName]] beside $name"

  # A clock that the builder makes gets a large buffer beside its mux, since
  # the mux alone took 100 ps to drive the builder's root, its trunk and the
  # lane leaves (tree_top_5).
  if { [lsearch -exact $::env(ULTX_GATE_CLOCKS) $name] < 0 } {
    set mux_net [[output_iterm $mux] getNet]
    set loads [lmap iterm [$mux_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set root [clock_buffer $::env(ULTX_TRUNK_CELL) ${name}_root $x $y $mux_net]
    move_loads $loads [[output_iterm $root] getNet]
  }
}

# partition clock pins and lane ports off the tree
# Each partition brings its own tree, and each lane port needs one leaf of
# its own beside its pins. Both are fed after the builder has run, by
# cts_trunk.tcl and cts_lane.tcl, from the root net recorded here.
set ::ultx_partition_pins {}
set ::ultx_partition_roots {}
set ::ultx_lane_sinks {}
if { $::env(ULTX_PARTITION_MASTER) != "" } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $::env(ULTX_PARTITION_MASTER) } {
      continue
    }
    foreach pin $::env(ULTX_PARTITION_CLOCKS) {
      set iterm [$inst findITerm $pin]
      dict set ::ultx_partition_roots $pin [[$iterm getNet] getName]
      lappend ::ultx_partition_pins [list [$inst getName] $pin $pin]
      $iterm disconnect
    }
  }
  set lane_root [dict get $::ultx_partition_roots $::env(ULTX_LANE_CLOCK)]
  foreach inst [$block getInsts] {
    if { ![string match $::env(ULTX_LANE_PORTS) [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getName] == $lane_root } {
        lappend ::ultx_lane_sinks [pin_name $iterm]
        $iterm disconnect
      }
    }
  }
  utl::info FLW 938 "[llength $::ultx_partition_pins] partition clock pins and\
    [llength $::ultx_lane_sinks] lane port clock pins held off the tree"
}

# the top's own registers of each clock that the builder makes
# They move to a buffer of their own at their centre, and the builder is
# given that buffer's net. Given the pin's net, whose only sink is the clock
# mux, the builder skipped the clock and left these registers on the root
# buffer across 200 um (u_halt_sync at 355 ps of clock slew, top_signoff_4).
# The root net keeps the trunk and the lane leaves, which join it later.
proc from_lane_port { iterm } {
  set data [[$iterm getInst] findITerm D]
  if { $data == "NULL" || [$data getNet] == "NULL" } {
    return 0
  }
  set driver [net_driver [$data getNet]]
  return [expr {$driver != "NULL" && [string match $::env(ULTX_LANE_PORTS) [$driver getName]]}]
}
set stock_nets {}
foreach clock $::env(ULTX_STOCK_CLOCKS) {
  set root [$block findInst ${clock}_root]
  if { $root == "NULL" } {
    lappend stock_nets $clock
    continue
  }
  set root_net [[output_iterm $root] getNet]

  # The chain's last lockup latch takes its data from a lane port register,
  # so it stays on the root beside the lane leaves. On the builder's tree it
  # missed hold by 55 ps (tree_top_31).
  set loads [lmap iterm [$root_net getITerms] {
    expr {[$iterm isInputSignal] && ![from_lane_port $iterm] ? $iterm : [continue]}
  }]
  set x [mean [lmap iterm $loads {lindex [iterm_center $iterm] 0}]]
  set y [mean [lmap iterm $loads {lindex [iterm_center $iterm] 1}]]
  set tree [clock_buffer $::env(ULTX_TRUNK_CELL) ${clock}_tree $x $y $root_net]
  move_loads $loads [[output_iterm $tree] getNet]
  lappend stock_nets [[[output_iterm $tree] getNet] getName]
  utl::info FLW 939 "$clock: [llength $loads] registers of the top on ${clock}_tree for the builder"
}
set ::env(ULTX_STOCK_CLOCKS) $stock_nets

# trunks of the clocks built by hand, whose own tree starts where the trunk
# ends, in the middle of the die
set ::ultx_trunk_nets {}
set ::ultx_trunk_taps {}
foreach clock $::env(ULTX_GATE_CLOCKS) {
  if { [dict exists $::ultx_partition_roots $clock] } {
    build_trunk $clock
  }
}

if { $::env(ULTX_GATE_CLOCKS) != "" } {
  source [file join [file dirname [info script]] cts_gates.tcl]
}
