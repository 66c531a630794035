# Scan insertion by database edits. ASAP7 has no usable scan_replace, and
# its only scan flops (SDFH*) have no reset, so flops with an asynchronous
# reset stay out of the chains along with every synchronizer stage.

proc scan_matches { inst variable } {
  if { ![info exists ::env($variable)] } {
    return 0
  }
  foreach pattern $::env($variable) {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

proc scan_port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 921 "scan port $name not found"
  }
  return [$bterm getNet]
}

# swap DFFHQNx* for SDFHx* of the same drive and Vt; both have QN only,
# so the logic is unchanged and the chains invert at every stage
proc scan_swap { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [scan_port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
      if { [regexp {^DFF} $master_name] } {
        lappend kept $name
      }
      continue
    }
    if { [scan_matches $inst ULTX_SCAN_EXCLUDE] } {
      lappend kept $name
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if { $scan_master == "NULL" } {
      utl::error FLW 922 "no scan twin for $master_name"
    }

    # the masters' pins differ, so the flop is made again under its name
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
  }

  # gated registers must shift, so every clock gate opens on scan_en
  set gates 0
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set se [$inst findITerm SE]
      set tie [$se getNet]
      $se disconnect
      $se connect $scan_en
      if { $tie != "NULL" && [llength [$tie getITerms]] == 1 } {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
      }
      incr gates
    }
  }

  set report [open $::env(ULTX_SCAN_DIR)/scan_excluded.txt w]
  foreach name [lsort $kept] {
    puts $report $name
  }
  close $report
  utl::info FLW 924 "scan swap: $swapped flops, $gates clock gates, [llength $kept] flops left out"
}

# Stitch each clock domain into its chains by location. The flops are
# sorted by a serpentine over columns, so that each chain stays compact
# and the chains of one domain split the core from west to east.
proc scan_stitch { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set column [expr {20.0 * $dbu}]

  # domains from the timing graph, so clock gates and muxes need no tracing
  set domains {}
  foreach chain_spec $::env(ULTX_SCAN_CHAINS) {
    set clock [lindex $chain_spec 0]
    foreach register [all_registers -clock $clock -cells -edge_triggered] {
      set inst [sta::sta_to_db_inst $register]
      if { [string match SDFH* [[$inst getMaster] getName]] } {
        dict lappend domains $clock $inst
      }
    }
  }
  set seen {}
  dict for {clock insts} $domains {
    foreach inst $insts {
      if { [dict exists $seen $inst] } {
        utl::error FLW 930 "[$inst getName] is on [dict get $seen $inst] and $clock"
      }
      dict set seen $inst $clock
    }
  }
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen $inst] } {
      utl::error FLW 932 "scan flop [$inst getName] is on no chain clock"
    }
  }

  set order [open $::env(ULTX_SCAN_DIR)/scan_chains.txt w]
  foreach chain_spec $::env(ULTX_SCAN_CHAINS) {
    lassign $chain_spec clock count first
    if { ![dict exists $domains $clock] } {
      utl::error FLW 931 "no scan flops on $clock"
    }
    set keyed {}
    foreach inst [dict get $domains $clock] {
      lassign [$inst getLocation] x y
      set col [expr {int(($x - [$core xMin]) / $column)}]
      set key_y [expr {$col % 2 ? -$y : $y}]
      lappend keyed [list $col $key_y $inst]
    }
    set sorted [lsort -index 0 -integer [lsort -index 1 -real $keyed]]

    # Flops that drive output pins close the domain's last chain, each
    # shifting into its neighbour, so that no long scan wire loads them.
    set flops {}
    set outputs {}
    foreach item $sorted {
      set inst [lindex $item 2]
      if { [scan_matches $inst ULTX_SCAN_LAST] } {
        lappend outputs $inst
      } else {
        lappend flops $inst
      }
    }
    lappend flops {*}$outputs
    set total [llength $flops]
    for { set chain 0 } { $chain < $count } { incr chain } {
      set lo [expr {$chain * $total / $count}]
      set hi [expr {($chain + 1) * $total / $count - 1}]
      set index [expr {$first + $chain}]
      scan_link_chain [lrange $flops $lo $hi] $index $order
    }
  }
  close $order

  # scan_in ports of chains that the script does not stitch (those of a
  # partition) get the same buffer beside the pin
  set core [$block getCoreArea]
  set buffer_master [[ord::get_db] findMaster $::env(ULTX_SCAN_OUT_BUFFER)]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { ![string match scan_in* [$bterm getName]] } {
      continue
    }
    set loads [$net getITerms]
    set buffered 0
    foreach iterm $loads {
      if { [string match scan_in_buffer_* [[$iterm getInst] getName]] } {
        set buffered 1
      }
    }
    if { $buffered || [llength $loads] == 0 } {
      continue
    }
    set index [string map {scan_in "" \[ "" \] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
    set chain_in [odb::dbNet_create $block scan_in_chain_$index]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $chain_in
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $chain_in
    set pin [$bterm getBBox]
    $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000)}] \
      [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 2000)}]
    $buffer setPlacementStatus PLACED
  }
}

proc scan_link_chain { flops index order } {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::env(ULTX_SCAN_OUT_BUFFER)]

  # scan_in enters through a buffer beside its pin, which the flow's port
  # buffering skips because case analysis holds the pin in functional mode
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  set previous [odb::dbNet_create $block scan_in_chain_$index]
  [$in_buffer findITerm A] connect [scan_port_net scan_in\[$index\]]
  [$in_buffer findITerm Y] connect $previous
  set core [$block getCoreArea]
  set pin [[$block findBTerm scan_in\[$index\]] getBBox]
  $in_buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000)}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 2000)}]
  $in_buffer setPlacementStatus PLACED
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if { [$qn getNet] == "NULL" } {
      $qn connect [odb::dbNet_create $block scan_[$inst getId]]
    }
    set previous [$qn getNet]
    puts $order "$index [$inst getName]"
  }

  # scan_out is driven through a buffer from the last QN
  set out_net [scan_port_net scan_out\[$index\]]
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last [lindex $flops end]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 933 "scan chain $index: [llength $flops] flops"
}
