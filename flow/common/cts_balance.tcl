# Branches below the gate level differ in load, from 4 to 512 registers, and
# the distribution reaches their heads up to 36 ps apart. Each round measures
# every branch and moves its sizes one step at a time, with the wires
# estimated again after every round, because timing a size change without
# that read 14 ps early. The first rounds only speed up the late branches:
# with one fixed target, most of them ended with every cell at its largest
# size, 56 ps behind the target, while the early ones were slowed by weak
# leaves whose slew grew. The common arrival is then taken from the branches
# as they stand, early branches are delayed by buffers ahead of their heads,
# and the last rounds size the leaves towards it.
set floor [expr {[tcl::mathfunc::min {*}[timed_arrivals [lmap clock $::env(ULTX_GATE_CLOCKS) {
  pin_name [input_iterm [$block findInst ${clock}_tree]]}]]] + $::env(ULTX_BALANCE_TARGET)}]

proc loads_of { inst } {
  set loads {}
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# the sizes of a cell, slowest first, and one step along them
proc size_step { insts sizes step } {
  set index [lsearch -exact $sizes [[[lindex $insts 0] getMaster] getName]]
  if { $index < 0 } {
    return 0
  }
  incr index $step
  if { $index < 0 || $index >= [llength $sizes] } {
    return 0
  }
  foreach inst $insts {
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
  }
  return 1
}

proc branch_arrivals { branches } {
  return [lmap branch $branches {mean [timed_arrivals [lindex $branch 3]]}]
}

# The builder's repair of long clock wires may put buffers into these
# branches too (seven long wires at the top, tree_top_21), so the sinks and
# their leaf buffers are found by walking down through any buffer.
proc leaf_records { inst } {
  set records {}
  set sinks {}
  foreach iterm [loads_of $inst] {
    set load [$iterm getInst]
    if { [is_clock_buffer $load] && ![is_clock_gate $load] } {
      lappend records {*}[leaf_records $load]
    } else {
      lappend sinks [pin_name $iterm]
    }
  }
  if { [llength $sinks] } {
    lappend records [list $inst $sinks]
  }
  return $records
}

set branches {}
set leaves {}
foreach net $::ultx_branch_nets {
  set head [net_driver $net]
  set middles [lmap iterm [loads_of $head] {$iterm getInst}]
  set sinks {}
  foreach record [concat {*}[lmap middle $middles {leaf_records $middle}]] {
    lappend leaves $record
    lappend sinks {*}[lindex $record 1]
  }
  set sizes [expr {[is_clock_gate $head] ? $::env(ULTX_BALANCE_GATE_CELLS) : $::env(ULTX_BALANCE_STANDIN_CELLS)}]
  lappend branches [list $head $sizes $middles $sinks]
}

# clock slew held
# Any tree cell whose loads see more than the limit is moved one size up and
# never down again. The limit is on the slow corner's estimates, well inside
# sign-off's 60 ps at the typical corner, since routing added up to a third.
set ::ultx_slew_held {}
proc hold_slew { cells sizes } {
  set raised 0
  foreach inst $cells {
    if { [worst_slew [lmap iterm [loads_of $inst] {pin_name $iterm}]] > $::env(ULTX_BALANCE_SLEW) } {
      incr raised [size_step [list $inst] $sizes 1]
      lappend ::ultx_slew_held $inst
    }
  }
  return $raised
}

proc slew_round { branches leaves } {
  set raised 0
  foreach branch $branches {
    lassign $branch head sizes middles sinks
    incr raised [hold_slew [list $head] $sizes]
    incr raised [hold_slew $middles $::env(ULTX_BALANCE_MIDDLE_CELLS)]
  }
  incr raised [hold_slew [lmap record $leaves {lindex $record 0}] $::env(ULTX_BALANCE_LEAF_CELLS)]
  if { $raised } {
    estimate_parasitics -placement
  }
  return $raised
}

# late branches sped up
set tolerance $::env(ULTX_BALANCE_TOLERANCE)
set rounds [expr {$::env(ULTX_BALANCE_ROUNDS) / 2}]
for { set round 0 } { $round < $rounds } { incr round } {
  set moved 0
  foreach branch $branches {
    lassign $branch head sizes middles sinks
    if { [mean [timed_arrivals $sinks]] - $floor <= $tolerance } {
      continue
    }
    if { [size_step [list $head] $sizes 1] || [size_step $middles $::env(ULTX_BALANCE_MIDDLE_CELLS) 1] } {
      incr moved
    }
  }
  estimate_parasitics -placement
  set raised [slew_round $branches $leaves]
  set arrivals [branch_arrivals $branches]
  utl::info FLW 974 [format "round %d: %d moved, %d for slew, branches at %.1f to %.1f ps" $round $moved $raised \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# common arrival from the branches
set arrivals [lsort -real [branch_arrivals $branches]]
set target [lindex $arrivals [expr {int(round($::env(ULTX_BALANCE_QUANTILE) * ([llength $arrivals] - 1)))}]]
set target [expr {max($target, $floor)}]

# early branches delayed
# One BUFx4 ahead of a head adds 32 to 40 ps at the slow corner, so each is
# kept only where it brings its branch nearer the common arrival without
# passing it. Every branch is read before any cell goes in or out, since a
# net changed since the last estimate has no wire: read between the edits,
# kept branches ended up to 31 ps from what was read (tree_chan_24).
set delay_cell $::env(ULTX_BALANCE_DELAY_CELL)
set delays 0
for { set pass 0 } { $pass < $::env(ULTX_BALANCE_DELAY_LIMIT) } { incr pass } {
  set added {}
  set index 0
  foreach branch $branches arrival [branch_arrivals $branches] {
    lassign $branch head sizes middles sinks
    set error [expr {$arrival - $target}]
    if { $error < -$tolerance } {
      set input [clock_input $head]
      set source [$input getNet]
      lassign [inst_center $head] x y
      set delay [clock_buffer $delay_cell branch_${index}_delay_$pass $x $y $source]
      $input disconnect
      $input connect [[output_iterm $delay] getNet]
      lappend added [list $branch $delay $source $error]
    }
    incr index
  }
  if { [llength $added] == 0 } {
    break
  }
  estimate_parasitics -placement
  set removed 0
  set lates [lmap record $added {expr {[mean [timed_arrivals [lindex $record 0 3]]] - $target}}]
  foreach record $added late $lates {
    lassign $record branch delay source error
    lassign $branch head sizes middles sinks
    if { abs($late) < abs($error) && $late <= $tolerance } {
      incr delays
      continue
    }
    set input [clock_input $head]
    set net [$input getNet]
    $input disconnect
    $input connect $source
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    incr removed
  }
  if { $removed } {
    estimate_parasitics -placement
  }
  if { $removed == [llength $added] } {
    break
  }
}
set arrivals [branch_arrivals $branches]
utl::info FLW 979 [format "%d delay buffers ahead of early heads, branches at %.1f to %.1f ps against %.1f" \
  $delays [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]

# leaves towards the common arrival
for { set round $rounds } { $round < $::env(ULTX_BALANCE_ROUNDS) } { incr round } {
  set moved 0
  foreach record $leaves {
    lassign $record leaf sinks
    set error [expr {[mean [timed_arrivals $sinks]] - $target}]
    if { abs($error) <= $tolerance || ($error < 0 && [lsearch -exact $::ultx_slew_held $leaf] >= 0) } {
      continue
    }
    if { [size_step [list $leaf] $::env(ULTX_BALANCE_LEAF_CELLS) [expr {$error > 0 ? 1 : -1}]] } {
      incr moved
    }
  }
  estimate_parasitics -placement
  set raised [slew_round $branches $leaves]
  set arrivals [branch_arrivals $branches]
  utl::info FLW 974 [format "round %d: %d moved, %d for slew, branches at %.1f to %.1f ps against %.1f" $round \
    $moved $raised [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
}
