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
    if { [string match spare_* $name] } {
      continue
    }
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
    if { [string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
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

# Stitch each clock domain into its chains by location. The domain's flops
# are shared among its chains by their bearing from the first chain's input
# pin, so that every chain has flops beside the pins, and each chain runs out
# along one side of its sector and back along the other.
proc scan_stitch { } {
  set block [ord::get_db_block]

  # domains from the timing graph, so clock gates and muxes need no tracing
  set domains {}
  foreach chain_spec $::env(ULTX_SCAN_CHAINS) {
    set clock [lindex $chain_spec 0]
    foreach register [all_registers -clock $clock -cells -edge_triggered] {
      set inst [sta::sta_to_db_inst $register]
      if { [string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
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
  # spare flops have their clock tied low and stay off the chains
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen $inst] &&
         ![string match spare_* [$inst getName]] } {
      utl::error FLW 932 "scan flop [$inst getName] is on no chain clock"
    }
  }

  set order [open $::env(ULTX_SCAN_DIR)/scan_chains.txt w]
  foreach chain_spec $::env(ULTX_SCAN_CHAINS) {
    lassign $chain_spec clock count first
    if { ![dict exists $domains $clock] } {
      utl::error FLW 931 "no scan flops on $clock"
    }

    # Flops that drive output pins close the domain's last chain as a block,
    # because they stand on a leaf group of their own beside those pins.
    set flops {}
    set outputs {}
    foreach inst [dict get $domains $clock] {
      if { [scan_matches $inst ULTX_SCAN_LAST] } {
        lappend outputs $inst
      } else {
        lappend flops $inst
      }
    }

    lassign [scan_pin_xy scan_in\[$first\]] pin_x pin_y
    set bearings {}
    foreach inst $flops {
      lassign [scan_inst_xy $inst] x y
      lappend bearings [list [expr {atan2($y - $pin_y, $x - $pin_x)}] $inst]
    }
    set flops {}
    foreach item [lsort -real -index 0 $bearings] {
      lappend flops [lindex $item 1]
    }

    set total [llength $flops]
    for { set chain 0 } { $chain < $count } { incr chain } {
      set index [expr {$first + $chain}]
      set lo [expr {$chain * $total / $count}]
      set hi [expr {($chain + 1) * $total / $count - 1}]
      set ordered [scan_loop [lrange $flops $lo $hi] scan_in\[$index\] scan_out\[$index\]]
      set ordered [scan_free_end $ordered scan_in\[$index\] first]
      if { $chain == $count - 1 && [llength $outputs] } {
        set group [scan_loop $outputs scan_in\[$index\] scan_out\[$index\]]
        lappend ordered {*}[scan_free_end $group scan_out\[$index\] last]
      } else {
        set ordered [scan_free_end $ordered scan_out\[$index\] last]
      }
      scan_link_chain $ordered $index $order
    }
  }
  close $order

  # Chains of a partition pass through the top on its scan ports alone: each
  # scan_in gets a buffer beside its pin, and both ports get repeaters on the
  # way across the top.
  set buffer_master [[ord::get_db] findMaster $::env(ULTX_SCAN_OUT_BUFFER)]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { ![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index] } {
      continue
    }
    set net [$bterm getNet]
    set partition ""
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set partition $iterm
      }
    }
    if { $partition eq "" } {
      continue
    }
    set partition_xy [scan_iterm_xy $partition]
    if { $direction eq "in" } {
      set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect [odb::dbNet_create $block scan_in_chain_$index]
      scan_place $buffer {*}[scan_pin_xy $name]
      $partition disconnect
      scan_connect [[$buffer findITerm Y] getNet] [scan_pin_xy $name] $partition $partition_xy \
        scan_in_repeater_$index
    } else {
      set chain_out [odb::dbNet_create $block scan_out_chain_$index]
      $partition disconnect
      $partition connect $chain_out
      set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
      [$buffer findITerm Y] connect $net
      scan_place $buffer {*}[scan_pin_xy $name]
      scan_connect $chain_out $partition_xy [$buffer findITerm A] [scan_pin_xy $name] \
        scan_out_repeater_$index
    }
  }
}

# A flop behind a clock gate is clocked through a cell that shift mode holds
# open with its test enable, and OpenSTA crashed timing a lockup latch on such
# a gated net in shift mode. Each chain therefore starts and ends at the flop
# on its domain's ungated clock that lies nearest the pin, so that the end
# latches share that flop's ungated net.
proc scan_gated { inst } {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc scan_free_end { flops pin end } {
  lassign [scan_pin_xy $pin] pin_x pin_y
  set best -1
  set best_distance 0.0
  set index 0
  foreach inst $flops {
    # the last flop is never the chain's first, which the same search placed
    if { ![scan_gated $inst] && ($end eq "first" || $index > 0) } {
      lassign [scan_inst_xy $inst] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if { $best < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if { $best < 0 } {
    utl::error FLW 934 "no flop of the chain at $pin is on an ungated clock"
  }
  set chosen [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  if { $end eq "first" } {
    return [linsert $flops 0 $chosen]
  }
  return [concat $flops [list $chosen]]
}

# centres in microns
proc scan_pin_xy { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 921 "scan port $name not found"
  }
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc scan_inst_xy { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc scan_iterm_xy { iterm } {
  set inst [$iterm getInst]
  if { ![[$inst getMaster] isBlock] } {
    return [scan_inst_xy $inst]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# a new cell at a point inside the core, for detailed placement to legalize
proc scan_place { inst x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Order a chain's flops as a loop from its input pin and back to its output
# pin: out along the side of the sector's axis that lies away from the output
# pin, back along the other, in strips across the axis taken in alternate
# directions, so that neighbours in the chain are neighbours on the die.
proc scan_loop { flops in_pin out_pin } {
  if { [llength $flops] < 2 } {
    return $flops
  }
  set strip 10.0
  lassign [scan_pin_xy $in_pin] in_x in_y
  lassign [scan_pin_xy $out_pin] out_x out_y
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $flops {
    lassign [scan_inst_xy $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set axis_x [expr {$sum_x / [llength $flops] - $in_x}]
  set axis_y [expr {$sum_y / [llength $flops] - $in_y}]
  set length [expr {hypot($axis_x, $axis_y)}]
  if { $length < 1.0 } {
    set axis_x 1.0
    set axis_y 0.0
  } else {
    set axis_x [expr {$axis_x / $length}]
    set axis_y [expr {$axis_y / $length}]
  }

  # along (u) and across (v) the axis, from the input pin
  set placed {}
  foreach inst $flops {
    lassign [scan_inst_xy $inst] x y
    set u [expr {($x - $in_x) * $axis_x + ($y - $in_y) * $axis_y}]
    set v [expr {($y - $in_y) * $axis_x - ($x - $in_x) * $axis_y}]
    lappend placed [list $u $v $inst]
  }
  set out_v [expr {($out_y - $in_y) * $axis_x - ($out_x - $in_x) * $axis_y}]
  set by_v [lsort -real -index 1 $placed]
  set half [expr {[llength $by_v] / 2}]
  set low [lrange $by_v 0 [expr {$half - 1}]]
  set high [lrange $by_v $half end]
  if { $out_v >= 0 } {
    set sides [list $low -1 1 $high 1 -1]
  } else {
    set sides [list $high 1 1 $low -1 -1]
  }

  # Each strip is crossed away from the axis or back towards it in turn,
  # starting beside the axis at the input pin and ending there at the output.
  set ordered {}
  foreach {side sign direction} $sides {
    set strips {}
    foreach item $side {
      dict lappend strips [expr {int(floor([lindex $item 0] / $strip))}] $item
    }
    set keys [lsort -integer [dict keys $strips]]
    if { $direction < 0 } {
      set keys [lreverse $keys]
    }
    set count [llength $keys]
    set step 0
    foreach key $keys {
      if { $direction > 0 } {
        set away [expr {$step % 2 == 0}]
      } else {
        set away [expr {($count - 1 - $step) % 2 == 1}]
      }
      set across [lsort -real -index 1 [dict get $strips $key]]
      if { ($sign > 0) != $away } {
        set across [lreverse $across]
      }
      foreach item $across {
        lappend ordered [lindex $item 2]
      }
      incr step
    }
  }
  return $ordered
}

# Connect a load to a net through repeaters when it lies farther than a
# repeater spacing away, so that no chain wire is long. The third pass's chain
# input buffers drove 172 um to 378 ps of slew against 320 ps, and a stretch
# of 60 um is about a third of that.
proc scan_connect { net from_xy iterm to_xy name } {
  set spacing 60.0
  set block [ord::get_db_block]
  lassign $from_xy from_x from_y
  lassign $to_xy to_x to_y
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set stages [expr {int(ceil($distance / $spacing)) - 1}]
  set master [[ord::get_db] findMaster $::env(ULTX_SCAN_OUT_BUFFER)]
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set fraction [expr {double($stage) / ($stages + 1)}]
    set repeater [odb::dbInst_create $block $master ${name}_$stage]
    scan_place $repeater [expr {$from_x + $fraction * ($to_x - $from_x)}] \
      [expr {$from_y + $fraction * ($to_y - $from_y)}]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$stage]
    [$repeater findITerm Y] connect $net
  }
  $iterm connect $net
  return [expr {max($stages, 0)}]
}

# a lockup latch beside a flop, on that flop's clock net
proc scan_lockup { master_name flop input name } {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  scan_place $latch {*}[scan_inst_xy $flop]
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect $input
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  return $latch
}

proc scan_tree { inst } {
  return [scan_matches $inst ULTX_SCAN_LAST]
}

# Lockup latches guard shift-mode hold wherever a chain passes between clock
# trees whose arrivals differ by hundreds of picoseconds. A latch that opens
# low on the launching flop's clock after every such crossing and at the
# chain's end holds the value for half a period after the edge. The chain's
# input comes from the level above, timed from the mean arrival of the
# registers, so its latch opens high on the first flop's own clock: it closes
# half a period after the edge on which that flop captures, and the flop
# itself then sees a change only when the latch opens on that same leaf.
proc scan_link_chain { flops index order } {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::env(ULTX_SCAN_OUT_BUFFER)]
  set open_high DHLx1_ASAP7_75t_L
  set open_low DLLx1_ASAP7_75t_L

  # scan_in enters through a buffer beside its pin, which the flow's port
  # buffering skips because case analysis holds the pin in functional mode
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  [$in_buffer findITerm A] connect [scan_port_net scan_in\[$index\]]
  [$in_buffer findITerm Y] connect [odb::dbNet_create $block scan_in_chain_$index]
  scan_place $in_buffer {*}[scan_pin_xy scan_in\[$index\]]
  set first [lindex $flops 0]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $open_high] scan_lockup_in_$index]
  scan_place $latch {*}[scan_inst_xy $first]
  [$latch findITerm CLK] connect [[$first findITerm CLK] getNet]
  set repeaters [scan_connect [[$in_buffer findITerm Y] getNet] [scan_pin_xy scan_in\[$index\]] \
    [$latch findITerm D] [scan_inst_xy $first] scan_in_repeater_$index]
  [$latch findITerm Q] connect [odb::dbNet_create $block scan_lockup_in_${index}_q]

  set previous [[$latch findITerm Q] getNet]
  set previous_xy [scan_inst_xy $first]
  set previous_flop ""
  set latches 1
  foreach inst $flops {
    if { $previous_flop ne "" && [scan_tree $previous_flop] != [scan_tree $inst] } {
      set latch [scan_lockup $open_low $previous_flop $previous scan_lockup_${index}_$latches]
      set previous [[$latch findITerm Q] getNet]
      incr latches
    }
    incr repeaters [scan_connect $previous $previous_xy [$inst findITerm SI] [scan_inst_xy $inst] \
      scan_repeater_[$inst getId]]
    set qn [$inst findITerm QN]
    if { [$qn getNet] == "NULL" } {
      $qn connect [odb::dbNet_create $block scan_[$inst getId]]
    }
    set previous [$qn getNet]
    set previous_xy [scan_inst_xy $inst]
    set previous_flop $inst
    puts $order "$index [$inst getName]"
  }
  set latch [scan_lockup $open_low $previous_flop $previous scan_lockup_out_$index]
  incr latches

  # scan_out is driven through a buffer beside its pin
  set out_net [scan_port_net scan_out\[$index\]]
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm Y] connect $out_net
  scan_place $buffer {*}[scan_pin_xy scan_out\[$index\]]
  incr repeaters [scan_connect [[$latch findITerm Q] getNet] $previous_xy [$buffer findITerm A] \
    [scan_pin_xy scan_out\[$index\]] scan_out_repeater_$index]
  utl::info FLW 933 "scan chain $index: [llength $flops] flops, $latches lockup latches,\
    $repeaters repeaters"
}
