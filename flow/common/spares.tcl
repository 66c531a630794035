# Spare cells for metal-only changes, placed and fixed after the taps and
# before the grid, so that the grid, the placer, the trees and the router
# all work around them. Every cell and net made here is named spare_*.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {int($::env(ULTX_SPARE_PITCH) * $dbu)}]

proc spare_master { base flavour } {
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  if { $master == "NULL" } {
    utl::error FLW 990 "no master ${base}_ASAP7_75t_$flavour for the spare cells"
  }
  return $master
}

proc flavour_of { inst } {
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour] } {
    return $flavour
  }
  return ""
}

# flavour shares of the logic
set flavour_count {L 0 R 0}
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  set flavour [flavour_of $inst]
  if { [dict exists $flavour_count $flavour] } {
    dict incr flavour_count $flavour
    incr logic
  }
}
set low_share [expr {$logic ? [dict get $flavour_count L] / double($logic) : 0.5}]

# the flavour most cells of a block have
proc block_flavour { pattern } {
  set counts {L 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set flavour [flavour_of $inst]
    if { [dict exists $counts $flavour] && [string match $pattern [string map {\\ ""} [$inst getName]]] } {
      dict incr counts $flavour
    }
  }
  return [expr {[dict get $counts L] >= [dict get $counts R] ? "L" : "R"}]
}

# Free stretches of each row, in sites. Taps, end caps, macros, placement
# blockages and every region are taken out, the regions with a margin,
# because the lane step places its columns into its region by location after
# the tree and the legalizer would then move lane cells off fixed spares.
set margin [expr {int($::env(ULTX_SPARE_REGION_MARGIN) * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    lappend taken [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend taken [$blockage getBBox]
}
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# blocked boxes by row height, so that each row looks only at its own
set height [[[lindex [$block getRows] 0] getSite] getHeight]
set blocked {}
foreach item [concat [lmap box $taken {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}] $regions] {
  lassign $item x0 y0 x1 y1
  for { set level [expr {($y0 - [$core yMin]) / $height}] } { $level * $height + [$core yMin] < $y1 } { incr level } {
    dict lappend blocked $level $item
  }
}

set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set step [$row getSpacing]
  set origin [lindex [$row getOrigin] 0]
  set level [expr {([$box yMin] - [$core yMin]) / $height}]
  set cuts {}
  foreach item [expr {[dict exists $blocked $level] ? [dict get $blocked $level] : {}}] {
    lassign $item x0 y0 x1 y1
    if { $y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin] } {
      lappend cuts [list [expr {int(floor(($x0 - $origin) / double($step)))}] \
                      [expr {int(ceil(($x1 - $origin) / double($step)))}]]
    }
  }
  set free {}
  set reached 0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut first last
    if { $first > $reached } {
      lappend free [list $reached $first]
    }
    set reached [expr {max($reached, $last)}]
  }
  if { $reached < [$row getSiteCount] } {
    lappend free [list $reached [$row getSiteCount]]
  }
  lappend ::spare_rows [list [$box yMin] [$box yMax] $origin $step [$row getOrient] $free]
}

# The nearest free sites to a point for one cell, within a distance, as
# {cost row site sites}, or an empty list. The cell takes its sites out of
# the row at once.
proc take_sites { master x y limit } {
  set width [$master getWidth]
  set best {}
  set index 0
  foreach row $::spare_rows {
    lassign $row y0 y1 origin step orient free
    set dy [expr {abs(($y0 + $y1) / 2.0 - $y)}]
    if { $dy > $limit } {
      incr index
      continue
    }
    set sites [expr {int(ceil($width / double($step)))}]
    set wanted [expr {int(round(($x - $width / 2.0 - $origin) / double($step)))}]
    foreach span $free {
      lassign $span first last
      if { $last - $first < $sites } {
        continue
      }
      set site [expr {min(max($wanted, $first), $last - $sites)}]
      set cost [expr {abs($origin + $site * $step + $width / 2.0 - $x) + $dy}]
      if { $cost <= $limit && ($best eq {} || $cost < [lindex $best 0]) } {
        set best [list $cost $index $site $sites]
      }
    }
    incr index
  }
  if { $best eq {} } {
    return {}
  }
  lassign $best cost index site sites
  set row [lindex $::spare_rows $index]
  set free {}
  foreach span [lindex $row 5] {
    lassign $span first last
    if { $site >= $first && $site + $sites <= $last } {
      if { $site > $first } {
        lappend free [list $first $site]
      }
      if { $site + $sites < $last } {
        lappend free [list [expr {$site + $sites}] $last]
      }
    } else {
      lappend free $span
    }
  }
  lset ::spare_rows $index 5 $free
  return $best
}

# One group at a point, the widest cells first, each on the free sites
# nearest the point. Every input is tied low by the group's own tie cell,
# outputs are left open, and every cell is fixed (post_pdn.tcl keeps them
# from repair once the grid has connected them).
set ::spare_groups 0
set ::spare_cells 0
proc place_group { name x y flavour bases limit } {
  set block [ord::get_db_block]
  set tie_base [lindex $::env(TIELO_CELL_AND_PORT) 0]
  regsub {_ASAP7_75t_.*$} $tie_base "" tie_base
  set cells [list [list tie [spare_master $tie_base $flavour]]]
  set copies {}
  foreach base $bases {
    dict incr copies $base
    lappend cells [list [string tolower $base]_[dict get $copies $base] [spare_master $base $flavour]]
  }
  set cells [lsort -integer -decreasing -index 2 [lmap cell $cells {list {*}$cell [[lindex $cell 1] getWidth]}]]
  set spots {}
  set saved $::spare_rows
  foreach cell $cells {
    set spot [take_sites [lindex $cell 1] $x $y $limit]
    if { $spot eq {} } {
      set ::spare_rows $saved
      return 0
    }
    lappend spots $spot
  }

  set tie_net [odb::dbNet_create $block spare_${name}_tie_net]
  set made {}
  foreach cell $cells spot $spots {
    lassign $cell suffix master
    lassign $spot cost index site
    lassign [lindex $::spare_rows $index] y0 y1 origin step orient
    set inst [odb::dbInst_create $block $master spare_${name}_$suffix]
    $inst setOrient $orient
    $inst setLocation [expr {$origin + $site * $step}] $y0
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { $suffix eq "tie" } {
        if { [$mterm getIoType] eq "OUTPUT" } {
          $iterm connect $tie_net
        }
      } elseif { [$mterm getIoType] eq "INPUT" } {
        if { $::spare_flop_net ne "NULL" && [$mterm getName] eq "CLK" &&
             [string match $::env(ULTX_SPARE_FLOP)_* [$master getName]] } {
          $iterm connect $::spare_flop_net
        } else {
          $iterm connect $tie_net
        }
      }
    }
    lappend made $inst
  }
  incr ::spare_groups
  incr ::spare_cells [llength $made]
  return 1
}

# Spare flops are clocked from the named clock's root, so that the tree step
# takes them as ordinary sinks and each stands at its branch's arrival. Tied
# low, a spare flop is a register that no mode clocks, which sign-off's
# constrained check fails.
set ::spare_flop_net NULL
if { $::env(ULTX_SPARE_FLOP_CLOCK) ne "" } {
  set ::spare_flop_net [[$block findBTerm $::env(ULTX_SPARE_FLOP_CLOCK)] getNet]
  set loads [$::spare_flop_net getITerms]
  if { [llength $loads] == 1 } {
    set mux [[lindex $loads 0] getInst]
    if { ![regexp {^(BUF|INV|ICG|DFF|SDF)} [[$mux getMaster] getName]] } {
      foreach iterm [$mux getITerms] {
        if { [$iterm isOutputSignal] } {
          set ::spare_flop_net [$iterm getNet]
        }
      }
    }
  }
  utl::info FLW 986 "spare flops clocked from [$::spare_flop_net getName]"
}

set group_bases {}
foreach base $::env(ULTX_SPARE_CELLS) {
  for { set copy 0 } { $copy < $::env(ULTX_SPARE_COPIES) } { incr copy } {
    lappend group_bases $base
  }
}
lappend group_bases {*}[lrepeat $::env(ULTX_SPARE_FLOPS) $::env(ULTX_SPARE_FLOP)]

# spare clock gates beside the root of each hand-built tree
# The gate step puts every gate of a tree at one level below its
# distribution, from the clock's pin or, at a level with partitions, from
# the trunk's end between the partitions' clock pins (cts_prepare.tcl).
foreach clock $::env(ULTX_GATE_CLOCKS) {
  set points {}
  if { $::env(ULTX_PARTITION_MASTER) ne "" && $clock in $::env(ULTX_PARTITION_CLOCKS) } {
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq $::env(ULTX_PARTITION_MASTER) } {
        set box [[$inst findITerm $clock] getBBox]
        lappend points [list [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}] \
                          [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]]
      }
    }
  } else {
    set box [[$block findBTerm $clock] getBBox]
    lappend points [list [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 3000)}] \
                      [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 3000)}]]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $::env(ULTX_GATE_CELL) -> gate_base gate_flavour
  if { ![place_group gate_$clock $x $y $gate_flavour [lrepeat $::env(ULTX_SPARE_GATES) $gate_base] $pitch] } {
    utl::error FLW 991 "no room for the spare clock gates of $clock"
  }
  utl::info FLW 992 [format "%s: %d spare clock gates beside the tree's root at (%.1f %.1f)" $clock \
    $::env(ULTX_SPARE_GATES) [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# beside the register block, at the middle of its pins
set register_block $::env(ULTX_SPARE_REGISTER_BLOCK)
if { $register_block ne "" } {
  set points {}
  set members 0
  foreach inst [$block getInsts] {
    if { ![string match $register_block/* [string map {\\ ""} [$inst getName]]] } {
      continue
    }
    incr members
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if { [llength $points] == 0 } {
    utl::error FLW 993 "register block $register_block has no cell on a pin ($members cells)"
  }
  set x [expr {min(max([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]),
                       [$core xMin]), [$core xMax])}]
  set y [expr {min(max([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]),
                       [$core yMin]), [$core yMax])}]
  set flavour [block_flavour $register_block/*]
  if { ![place_group register $x $y $flavour $group_bases $pitch] } {
    utl::error FLW 994 "no room for the spare group beside $register_block"
  }
  utl::info FLW 995 [format "spare group beside %s at (%.1f %.1f), %s, from %d pins" $register_block \
    [expr {$x / $dbu}] [expr {$y / $dbu}] $flavour [llength $points]]
}

# just west of the lane ports' region
set lane_region $::env(ULTX_SPARE_LANE_REGION)
if { $lane_region ne "" } {
  set region [$block findRegion $lane_region]
  if { $region == "NULL" } {
    utl::error FLW 996 "no region $lane_region"
  }
  set box [lindex [$region getBoundaries] 0]
  set x [expr {[$box xMin] - $margin}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set flavour [block_flavour $::env(ULTX_LANE_PORTS)]
  if { ![place_group lane $x $y $flavour $group_bases $pitch] } {
    utl::error FLW 997 "no room for the spare group beside region $lane_region"
  }
  utl::info FLW 998 [format "spare group west of region %s at (%.1f %.1f), %s" $lane_region \
    [expr {$x / $dbu}] [expr {$y / $dbu}] $flavour]
}

# Grid: one group at the middle of every square of the pitch that is at
# least half rows. The flavours follow the logic's shares, dealt out in turn
# so that every part of the level gets both.
set row_boxes [lmap row [$block getRows] {$row getBBox}]
set grid_groups 0
set low_groups 0
for { set y [$core yMin] } { $y + $pitch / 2 < [$core yMax] } { incr y $pitch } {
  for { set x [$core xMin] } { $x + $pitch / 2 < [$core xMax] } { incr x $pitch } {
    set covered 0.0
    foreach box $row_boxes {
      set across [expr {min([$box xMax], $x + $pitch) - max([$box xMin], $x)}]
      set up [expr {min([$box yMax], $y + $pitch) - max([$box yMin], $y)}]
      if { $across > 0 && $up > 0 } {
        set covered [expr {$covered + double($across) * $up}]
      }
    }
    if { $covered < 0.5 * $pitch * $pitch } {
      continue
    }
    set flavour [expr {$low_groups < round($low_share * ($grid_groups + 1)) ? "L" : "R"}]
    if { [place_group grid_$grid_groups [expr {$x + $pitch / 2}] [expr {$y + $pitch / 2}] $flavour \
            $group_bases [expr {$pitch / 2}]] } {
      incr grid_groups
      if { $flavour eq "L" } {
        incr low_groups
      }
    }
  }
}

utl::info FLW 999 [format "%d spare groups (%d on the grid, %d LVT of them), %d spare cells, %.2f%% of %d logic cells" \
  $::spare_groups $grid_groups $low_groups $::spare_cells [expr {100.0 * $::spare_cells / max($logic, 1)}] $logic]
