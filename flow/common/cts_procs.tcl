proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_input { inst } {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  return [input_iterm $inst]
}

proc iterm_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the net a clock's tree starts from: its pin's net, or the output of the
# clock mux beside the pin
proc clock_root_net { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && ![is_clock_gate [[lindex $loads 0] getInst]] &&
       ![is_register [[lindex $loads 0] getInst]] && ![is_clock_buffer [[lindex $loads 0] getInst]] } {
    return [[output_iterm [[lindex $loads 0] getInst]] getNet]
  }
  return $net
}

proc is_clock_buffer { inst } {
  return [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]
}

# cells between a clock pin and the root of its tree, and that root's name
proc clock_depth { iterm } {
  set depth 0
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return [list 0 ""]
  }
  while { [set driver [net_driver $net]] != "NULL" && [is_clock_buffer $driver] } {
    incr depth
    set net [[clock_input $driver] getNet]
  }
  return [list $depth [$net getName]]
}

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# slow-corner late arrival at a pin, in ps, of the rising clock edge, or of
# the falling edge at an open-high latch, which closes on it, counted from
# that edge at the clock's source (half a period, as every clock is declared)
proc late_arrival { pin } {
  if { ![info exists ::ultx_pin_edge($pin)] } {
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    set ::ultx_pin_edge($pin) {rise 0}
    if { $inst != "NULL" && [string match DHL* [[$inst getMaster] getName]] } {
      set clocks [get_property [get_pins $pin] clocks]
      if { [llength $clocks] } {
        set ::ultx_pin_edge($pin) [list fall [expr {[get_property [lindex $clocks 0] period] / 2.0}]]
      }
    }
  }
  lassign $::ultx_pin_edge($pin) edge offset
  set arrival [get_property [get_pins $pin] arrival_max_$edge]
  if { $arrival == "" || abs($arrival) > 1e6 } {
    return ""
  }
  return [expr {$arrival - $offset}]
}

# arrivals of the pins that have one
proc timed_arrivals { pins } {
  set arrivals {}
  foreach pin $pins {
    set arrival [late_arrival $pin]
    if { $arrival != "" } {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

# slow-corner slew at some pins, in ps, the worse edge of the worst pin
proc worst_slew { pins } {
  set worst 0
  foreach pin $pins {
    set pin [get_pins $pin]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_register { inst } {
  set master [[$inst getMaster] getName]
  return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}

proc is_clock_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

# a clock buffer at a point, between a net and a new net of its own
proc clock_buffer { cell name x y input } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [input_iterm $buffer] connect $input
  [output_iterm $buffer] connect $net
  return $buffer
}

# spare flops are kept from repair and lifted only for the move
proc move_loads { iterms net } {
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
}

# k-means of points {x y} into at most count groups, seeded along the
# longer side so that the result does not depend on the order of the points
proc point_groups { points count } {
  set count [expr {min($count, [llength $points])}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set centres {}
  for { set k 0 } { $k < $count } { incr k } {
    lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
  }
  for { set round 0 } { $round < 30 } { incr round } {
    set members [lrepeat $count {}]
    set index 0
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      set k 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if { $distance < $best_distance } {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set moved {}
    foreach group $members centre $centres {
      if { [llength $group] == 0 } {
        lappend moved $centre
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach i $group {
        lassign [lindex $points $i] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lappend moved [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    if { $moved == $centres } {
      break
    }
    set centres $moved
  }
  set result {}
  foreach group $members centre $centres {
    if { [llength $group] } {
      lappend result [list $centre $group]
    }
  }
  return $result
}

# a buffer at the middle of some heads (or at a given point), then each part
# of them behind a buffer of its own, cut across the longer side into equal
# parts (two, or as many as asked at the first level), until the given depth
proc split_heads { heads points input name levels cell { at {} } { ways 2 } } {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  if { $at == {} } {
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  } else {
    lassign $at x y
  }
  set buffer [clock_buffer $cell $name $x $y $input]
  set net [[output_iterm $buffer] getNet]
  if { $levels == 0 } {
    move_loads $heads $net
    return 1
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set order [lsort -real -indices [lmap point $points {lindex $point $axis}]]
  set count 0
  for { set part 0 } { $part < $ways } { incr part } {
    set first [expr {$part * [llength $order] / $ways}]
    set last [expr {($part + 1) * [llength $order] / $ways - 1}]
    set members [lrange $order $first $last]
    incr count [split_heads [lmap i $members {lindex $heads $i}] [lmap i $members {lindex $points $i}] \
                  $net ${name}_$part [expr {$levels - 1}] $cell]
  }
  return $count
}

# groups of at most limit points and at most span across (half the perimeter
# of their box), by k-means split again where one is too large
proc bounded_groups { points limit { span inf } { count 0 } } {
  if { $count == 0 } {
    set count [expr {int(ceil([llength $points] / double($limit)))}]
  }
  set groups [point_groups $points $count]
  # points that k-means cannot part stay together
  if { $count > 1 && [llength $groups] == 1 } {
    return $groups
  }
  set result {}
  foreach group $groups {
    lassign $group centre members
    set xs [lmap i $members {lindex $points $i 0}]
    set ys [lmap i $members {lindex $points $i 1}]
    set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if { [llength $members] == 1 || ([llength $members] <= $limit && $across <= $span) } {
      lappend result $group
      continue
    }
    set parts [expr {max(2, int(ceil([llength $members] / double($limit))))}]
    foreach part [bounded_groups [lmap i $members {lindex $points $i}] $limit $span $parts] {
      lassign $part part_centre part_members
      lappend result [list $part_centre [lmap i $part_members {lindex $members $i}]]
    }
  }
  return $result
}

# Each partition clock pin was held off the tree and is fed by a trunk of its
# own: a chain of large buffers from the clock mux along the corridor to a
# point between the partitions' pins, then one split for each pair of pins,
# so that every pin sees the same stages and nearly the same wire. The net
# and point where the chain ends are kept, since the top's own tree of that
# clock may start there.
proc build_trunk { clock } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set cell $::env(ULTX_TRUNK_CELL)
  set root [$block findNet [dict get $::ultx_partition_roots $clock]]
  set taps {}
  set points {}
  foreach record $::ultx_partition_pins {
    lassign $record inst_name pin_name pin_clock
    if { $pin_clock != $clock } {
      continue
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lappend taps $iterm
    lassign [iterm_center $iterm] x y
    lappend points [list [expr {min(max($x, [$core xMin]), [$core xMax])}] \
                         [expr {min(max($y, [$core yMin]), [$core yMax])}]]
  }

  # chain from the mux to the middle of the pins
  lassign [inst_center [net_driver $root]] from_x from_y
  set to_x [mean [lmap point $points {lindex $point 0}]]
  set to_y [mean [lmap point $points {lindex $point 1}]]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set stages [expr {max(1, int(round($length / ($::env(ULTX_TRUNK_SPACING) * $dbu))))}]
  set net $root
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set along [expr {$stage / double($stages)}]
    set buffer [clock_buffer $cell ${clock}_trunk_$stage [expr {$from_x + $along * ($to_x - $from_x)}] \
                  [expr {$from_y + $along * ($to_y - $from_y)}] $net]
    lappend ::ultx_trunk_nets $net
    set net [[output_iterm $buffer] getNet]
  }
  dict set ::ultx_trunk_taps $clock [list [$net getName] $to_x $to_y]

  # one split for each pair of pins, then the pins
  set splits [split_heads $taps $points $net ${clock}_split 1 $cell [list $to_x $to_y]]
  lappend ::ultx_trunk_nets $net
  foreach inst [$block getInsts] {
    if { [string match ${clock}_split* [$inst getName]] } {
      lappend ::ultx_trunk_nets [[output_iterm $inst] getNet]
    }
  }
  utl::info FLW 980 "$clock: trunk of $stages stages over [format %.0f [expr {$length / $dbu}]] um,\
    $splits splits to [llength $taps] partition pins"
}
