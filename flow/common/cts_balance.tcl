# Branches below the gate level differ in load, from 4 to 512 registers, and
# the distribution reaches their heads up to 36 ps apart. Each round measures
# every branch and moves its sizes one step at a time, with the wires
# estimated again after every round, because timing a size change without
# that read 14 ps early. The first rounds only speed up the late branches:
# with one fixed target, most of them ended with every cell at its largest
# size, 56 ps behind the target, while the early ones were slowed by weak
# leaves whose slew grew. The common arrival is then taken from the branches
# as they stand, early branches are delayed by buffers ahead of their heads,
# and the last rounds size the leaves towards it and delay those still early.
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
# A step is taken back where its branch did not come earlier. A branch whose
# head step was taken back goes on with its middles, and one whose middle
# step was taken back stops. Unjudged, rounds that only stepped sizes up left
# the latest branch 22 ps later than after their second round (tree_chan_38).
set tolerance $::env(ULTX_BALANCE_TOLERANCE)
set rounds [expr {$::env(ULTX_BALANCE_ROUNDS) / 2}]
set on_middles {}
set stopped {}
for { set round 0 } { $round < $rounds } { incr round } {
  set stepped {}
  foreach branch $branches {
    lassign $branch head sizes middles sinks
    set before [mean [timed_arrivals $sinks]]
    if { $before - $floor <= $tolerance || [lsearch -exact $stopped $head] >= 0 } {
      continue
    }
    if { [lsearch -exact $on_middles $head] < 0 && [size_step [list $head] $sizes 1] } {
      lappend stepped [list $branch head $before]
    } elseif { [size_step $middles $::env(ULTX_BALANCE_MIDDLE_CELLS) 1] } {
      lappend stepped [list $branch middles $before]
    }
  }
  estimate_parasitics -placement
  set back 0
  foreach record $stepped {
    lassign $record branch part before
    lassign $branch head sizes middles sinks
    if { [mean [timed_arrivals $sinks]] < $before } {
      continue
    }
    if { $part == "head" } {
      size_step [list $head] $sizes -1
      lappend on_middles $head
    } else {
      size_step $middles $::env(ULTX_BALANCE_MIDDLE_CELLS) -1
      lappend stopped $head
    }
    incr back
  }
  if { $back } {
    estimate_parasitics -placement
  }
  set raised [slew_round $branches $leaves]
  set arrivals [branch_arrivals $branches]
  utl::info FLW 974 [format "round %d: %d moved, %d back, %d for slew, branches at %.1f to %.1f ps" $round \
    [llength $stepped] $back $raised [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# common arrival
# At the top it is the partitions' registers', from their pins and the
# latency that the partition's view gives behind them. Taken from the top's
# latest branch, it put two delay buffers ahead of nearly every head, and the
# top's registers 23 ps after the partitions' (make_signoff_5). In a
# partition it is taken from the branches as they stand.
if { $::env(ULTX_PARTITION_MASTER) == "" } {
  set arrivals [lsort -real [branch_arrivals $branches]]
  set target [lindex $arrivals [expr {int(round($::env(ULTX_BALANCE_QUANTILE) * ([llength $arrivals] - 1)))}]]
  set target [expr {max($target, $floor)}]
} else {
  source $::env(ULTX_PARTITION_LATENCY)
  set clock [lindex $::env(ULTX_GATE_CLOCKS) 0]
  set pins {}
  foreach record $::ultx_partition_pins {
    lassign $record inst_name pin_name pin_clock
    if { $pin_clock == $clock } {
      lappend pins $inst_name/$pin_name
    }
  }
  set target [expr {[mean [timed_arrivals $pins]] + [dict get $partition_latency $clock]}]
}

# early branches and leaves delayed
# One BUFx4 ahead of a head adds 32 to 40 ps at the slow corner. A cell is
# kept where it brings its group nearer the common arrival without passing
# the latest branch, so that with the common arrival below the latest branch
# an early branch may end above it. Every group is read before any cell goes
# in or out, since a net changed since the last estimate has no wire: read
# between the edits, kept branches ended up to 31 ps from what was read
# (tree_chan_24).
proc delay_groups { groups target ceiling prefix } {
  set kept 0
  for { set pass 0 } { $pass < $::env(ULTX_BALANCE_DELAY_LIMIT) } { incr pass } {
    set added {}
    set index 0
    foreach group $groups arrival [lmap group $groups {mean [timed_arrivals [lindex $group 1]]}] {
      lassign $group driver sinks
      set error [expr {$arrival - $target}]
      if { $error < -$::env(ULTX_BALANCE_TOLERANCE) } {
        set input [clock_input $driver]
        set source [$input getNet]
        lassign [inst_center $driver] x y
        set delay [clock_buffer $::env(ULTX_BALANCE_DELAY_CELL) ${prefix}_${index}_delay_$pass $x $y $source]
        $input disconnect
        $input connect [[output_iterm $delay] getNet]
        lappend added [list $group $delay $source $error]
      }
      incr index
    }
    if { [llength $added] == 0 } {
      break
    }
    estimate_parasitics -placement
    set removed 0
    set lates [lmap record $added {expr {[mean [timed_arrivals [lindex $record 0 1]]] - $target}}]
    foreach record $added late $lates {
      lassign $record group delay source error
      if { abs($late) < abs($error) && $late <= $ceiling - $target } {
        incr kept
        continue
      }
      set input [clock_input [lindex $group 0]]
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
  return $kept
}

set ceiling [expr {max($target + $tolerance, [tcl::mathfunc::max {*}[branch_arrivals $branches]])}]
set delays [delay_groups [lmap branch $branches {list [lindex $branch 0] [lindex $branch 3]}] $target $ceiling branch]
set arrivals [branch_arrivals $branches]
utl::info FLW 979 [format "%d delay buffers ahead of early heads, branches at %.1f to %.1f ps against %.1f" \
  $delays [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]

# leaves towards the common arrival
# Each round steps every leaf one size towards the common arrival and takes
# the step back where the leaf's own stage, from its input to its registers,
# did not move the way it was meant to. The leaves of one middle stepping
# together move the middle the other way, so the registers' arrival alone
# would undo nearly every step. With a light load a larger leaf is often the
# slower one, so a leaf whose step was taken back steps the other way in the
# next round. Leaves still early are then delayed, and the rounds go on.
proc leaf_stage { leaf sinks } {
  return [expr {[mean [timed_arrivals $sinks]] - [late_arrival [pin_name [clock_input $leaf]]]}]
}
proc leaf_round { leaves target } {
  set moved {}
  foreach record $leaves {
    lassign $record leaf sinks
    set error [expr {[mean [timed_arrivals $sinks]] - $target}]
    if { abs($error) <= $::env(ULTX_BALANCE_TOLERANCE) ||
         ($error < 0 && [lsearch -exact $::ultx_slew_held $leaf] >= 0) } {
      continue
    }
    set late [expr {$error > 0}]
    set step [expr {$late ? 1 : -1}]
    if { [info exists ::ultx_leaf_turned($leaf)] } {
      set step [expr {-$step}]
    }
    set stage [leaf_stage $leaf $sinks]
    if { [size_step [list $leaf] $::env(ULTX_BALANCE_LEAF_CELLS) $step] } {
      lappend moved [list $leaf $sinks $step $stage $late]
    }
  }
  estimate_parasitics -placement
  set back 0
  foreach record $moved {
    lassign $record leaf sinks step stage late
    if { $late == ([leaf_stage $leaf $sinks] >= $stage) } {
      size_step [list $leaf] $::env(ULTX_BALANCE_LEAF_CELLS) [expr {-$step}]
      if { [info exists ::ultx_leaf_turned($leaf)] } {
        unset ::ultx_leaf_turned($leaf)
      } else {
        set ::ultx_leaf_turned($leaf) 1
      }
      incr back
    }
  }
  if { $back } {
    estimate_parasitics -placement
  }
  return [list [llength $moved] $back]
}
set half [expr {$rounds + ($::env(ULTX_BALANCE_ROUNDS) - $rounds) / 2}]
for { set round $rounds } { $round < $::env(ULTX_BALANCE_ROUNDS) } { incr round } {
  if { $round == $half } {
    set delays [delay_groups $leaves $target $ceiling leaf]
    set arrivals [lmap record $leaves {mean [timed_arrivals [lindex $record 1]]}]
    utl::info FLW 987 [format "%d delay buffers ahead of early leaves, leaves at %.1f to %.1f ps against %.1f" \
      $delays [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
  }
  lassign [leaf_round $leaves $target] moved back
  set raised [slew_round $branches $leaves]
  set arrivals [branch_arrivals $branches]
  utl::info FLW 974 [format "round %d: %d moved, %d back, %d for slew, branches at %.1f to %.1f ps against %.1f" \
    $round $moved $back $raised [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
}

set balance_leaves $leaves
