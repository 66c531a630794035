# The clocks named here are built by hand, because the builder puts clock
# gates on a tree of their own, three to five levels deep, and gives a large
# gated branch one level more than a small one. Every gate, and a stand-in
# buffer for each group of ungated registers and memory clock pins, stands at
# one level below the distribution, with two levels below each of them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set trunk_cell $::env(ULTX_GATE_TRUNK_CELL)
set ::ultx_branch_nets {}
set ::ultx_spare_clock_pins {}

foreach clock $::env(ULTX_GATE_CLOCKS) {
  set port [$block findBTerm $clock]
  set port_net [clock_root_net $clock]

  # gates and plain sinks
  set gates {}
  set plain {}
  set spare_pins {}
  foreach iterm [$port_net getITerms] {
    # a trunk already on the net stays where it is
    if { ![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    if { [string match spare_* [[$iterm getInst] getName]] } {
      lappend spare_pins $iterm
      continue
    }
    if { [is_clock_gate [$iterm getInst]] } {
      lappend gates $iterm
    } else {
      lappend plain $iterm
    }
  }

  # Spare flops wait off the tree until the branches are balanced
  # (cts_spares.tcl). Among the plain sinks they drew an eighth stand-in out
  # to empty rows. A spare flop with no plain sink within the span stays a
  # plain sink: hung on a leaf, one 195 um from the top's registers left the
  # top's tree at 682 ps (make_signoff_10).
  set span [expr {$::env(ULTX_SPARE_LEAF_SPAN) * [$block getDbUnitsPerMicron]}]
  set plain_points [lmap iterm $plain {iterm_center $iterm}]
  foreach iterm $spare_pins {
    lassign [iterm_center $iterm] x y
    set near 0
    foreach point $plain_points {
      if { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $span } {
        set near 1
        break
      }
    }
    if { !$near } {
      lappend plain $iterm
      continue
    }
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $kept
    lappend ::ultx_spare_clock_pins $iterm
  }

  # stand-ins for the plain sinks
  set heads {}
  set group_size $::env(ULTX_GATE_GROUP_SINKS)
  set points [lmap iterm $plain {iterm_center $iterm}]
  set count [expr {int(ceil([llength $plain] / double($group_size)))}]
  set index 0
  foreach group [point_groups $points $count] {
    lassign $group centre members
    set standin [clock_buffer $::env(ULTX_GATE_STANDIN_CELL) ${clock}_standin_$index {*}$centre $port_net]
    move_loads [lmap i $members {lindex $plain $i}] [[output_iterm $standin] getNet]
    lappend heads [input_iterm $standin]
    lappend ::ultx_branch_nets [[output_iterm $standin] getNet]
    incr index
  }
  foreach iterm $gates {
    lappend heads $iterm
    lappend ::ultx_branch_nets [[output_iterm [$iterm getInst]] getNet]
  }

  # a buffer at the pin, or where the clock's trunk ends, then levels of
  # distribution that halve the heads each time, down to a last level that
  # groups them by location
  set box [$port getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 3000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 3000)}]
  set root_net $port_net
  if { [dict exists $::ultx_trunk_taps $clock] } {
    lassign [dict get $::ultx_trunk_taps $clock] tap x y
    set root_net [$block findNet $tap]
  }
  set points [lmap iterm $heads {iterm_center $iterm}]
  set ways $::env(ULTX_GATE_FIRST_WAYS)
  set levels [expr {1 + max(0, int(ceil(log([llength $heads] / double($ways * $::env(ULTX_GATE_HEADS))) / log(2))))}]

  # The last level groups the heads by location, as the leaves are grouped.
  # Cut by count like the levels above, it sent part of a cluster of gates to
  # a buffer 64 to 104 um away, and a few um of placement decided where the
  # cut fell (tree_chan_37).
  set drivers {}
  set centres {}
  foreach group [point_groups $points [expr {$ways * 2 ** ($levels - 1)}]] {
    lassign $group centre members
    set driver [clock_buffer $trunk_cell ${clock}_tree_group_[llength $drivers] {*}$centre $root_net]
    move_loads [lmap i $members {lindex $heads $i}] [[output_iterm $driver] getNet]
    lappend drivers [input_iterm $driver]
    lappend centres $centre
  }
  split_heads $drivers $centres $root_net ${clock}_tree [expr {$levels - 1}] $trunk_cell [list $x $y] $ways

  utl::info FLW 970 "$clock: [llength $gates] gates and [llength $plain] other sinks behind\
    [expr {[llength $heads] - [llength $gates]}] stand-ins, $levels levels of distribution to\
    [llength $drivers] buffers"
}

# two levels below every head
# Each branch gets leaf buffers over groups of its sinks and middle buffers
# over groups of leaves, so that every register and memory pin sits exactly
# two buffers below its gate or stand-in. The builder's own subtrees had two
# levels below a small gate and three below a large one (46 ps apart). Groups
# are bounded in extent as well as in count, because the top's grid readers
# spread one gate's registers over 240 um, and leaves of 16 registers across
# 125 um saw 62 ps of slew at their fastest size.
set leaf_cell $::env(ULTX_GATE_LEAF_CELL)
set branch_index 0
set hand_gates {}
foreach net $::ultx_branch_nets {
  set head [net_driver $net]
  if { [is_clock_gate $head] } {
    lappend hand_gates $head
  }
  set sinks {}
  set memory_pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[[$iterm getInst] getMaster] isBlock] } {
      dict lappend memory_pins [[$iterm getInst] getName] $iterm
    } else {
      lappend sinks $iterm
    }
  }
  set points [lmap iterm $sinks {iterm_center $iterm}]
  set leaves {}
  set leaf_points {}
  foreach group [bounded_groups $points $::env(ULTX_GATE_LEAF_SINKS) \
                   [expr {$::env(ULTX_GATE_LEAF_SPAN) * [$block getDbUnitsPerMicron]}]] {
    lassign $group centre members
    set leaf [clock_buffer $leaf_cell branch_${branch_index}_leaf_[llength $leaves] {*}$centre $net]
    move_loads [lmap i $members {lindex $sinks $i}] [[output_iterm $leaf] getNet]
    lappend leaves [input_iterm $leaf]
    lappend leaf_points $centre
  }

  # memory leaves
  # A memory's clock pin loads as much as 60 register clock pins, so grouped
  # with registers it left leaves at 97 ps of slew on estimates and 129.5 ps
  # routed (chan_signoff_4). Each memory gets a leaf of its own beside its
  # clock pins.
  dict for {name pins} $memory_pins {
    set centre [iterm_center [lindex $pins 0]]
    set leaf [clock_buffer $::env(ULTX_GATE_MEMORY_LEAF_CELL) branch_${branch_index}_leaf_[llength $leaves] \
                {*}$centre $net]
    move_loads $pins [[output_iterm $leaf] getNet]
    lappend leaves [input_iterm $leaf]
    lappend leaf_points $centre
  }
  set index 0
  foreach group [bounded_groups $leaf_points $::env(ULTX_GATE_LEAF_FANOUT) \
                   [expr {$::env(ULTX_GATE_MIDDLE_SPAN) * [$block getDbUnitsPerMicron]}]] {
    lassign $group centre members
    set middle [clock_buffer $trunk_cell branch_${branch_index}_middle_$index {*}$centre $net]
    move_loads [lmap i $members {lindex $leaves $i}] [[output_iterm $middle] getNet]
    incr index
  }
  incr branch_index
}

# gate sizes
# The builder drives the registers of another clock's gate straight from the
# gate, 34 of them in the crossing FIFO, where ICGx3 gave 97 ps of slew on
# estimates and 78 ps routed at the typical corner. Those gates get a size of
# their own.
set gate_master [[ord::get_db] findMaster $::env(ULTX_GATE_CELL)]
set stock_master [[ord::get_db] findMaster $::env(ULTX_GATE_STOCK_CELL)]
set stock_gates {}
# spare gates keep the size they were fixed with
foreach inst [$block getInsts] {
  if { [is_clock_gate $inst] && ![string match spare_* [$inst getName]] } {
    if { [lsearch -exact $hand_gates $inst] >= 0 } {
      $inst swapMaster $gate_master
    } else {
      $inst swapMaster $stock_master
      lappend stock_gates $inst
    }
  }
}
utl::info FLW 971 "$branch_index branches, each two levels deep"

# leaves below the other clocks' gates
# Even at ICGx8DC, the gate alone left one FIFO word's registers, placed over
# 19 um, at 69.8 ps of clock slew routed at the typical corner (tree_chan_42).
# Every such gate that clocks only registers now drives them through leaf
# buffers grouped as the branches' leaves are, so that each of its registers
# sits one buffer below it. A gate with any other load is left alone.
set stock_leaves 0
set stock_index 0
foreach inst $stock_gates {
  set net [[output_iterm $inst] getNet]
  if { $net == "NULL" } {
    continue
  }
  set sinks {}
  set other 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [is_register [$iterm getInst]] } {
      lappend sinks $iterm
    } else {
      incr other
    }
  }
  if { $other || [llength $sinks] < 2 } {
    continue
  }
  set points [lmap iterm $sinks {iterm_center $iterm}]
  set index 0
  foreach group [bounded_groups $points $::env(ULTX_GATE_LEAF_SINKS) \
                   [expr {$::env(ULTX_GATE_LEAF_SPAN) * [$block getDbUnitsPerMicron]}]] {
    lassign $group centre members
    set leaf [clock_buffer $leaf_cell stock_gate_${stock_index}_leaf_$index {*}$centre $net]
    move_loads [lmap i $members {lindex $sinks $i}] [[output_iterm $leaf] getNet]
    incr index
  }
  incr stock_leaves $index
  incr stock_index
}
utl::info FLW 969 "$stock_leaves leaf buffers below $stock_index gates of the builder's clocks"

# the builder makes every other clock
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::env(ULTX_STOCK_CLOCKS)}"
