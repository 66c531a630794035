# core_clk tree on the routed wires
# The tree step balances the top's registers on wires estimated from
# placement, and routing moved them by -16 to +34 ps (make_signoff_12): one
# gate's 115 um output wire, routed on M5 and estimated on M7, made a grid
# bank's read registers the latest of the hierarchy at 554.8 ps. Here the
# cells of the top's own tree are sized again on the extracted wires, the
# root and its delay stage first, which move every register, and then each
# cell from the root down, so that the registers behind it are centred on
# the aim. Only sizes change, so every wire keeps its route until the
# reroute that follows.
source [file join [file dirname [info script]] cts_procs.tcl]
set clock $::env(ULTX_ECO_CLOCK)
set root [$block findInst ${clock}_tree]

# the aim, from the partitions' pins and their views
source $::env(ULTX_PARTITION_LATENCY)
set pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(ULTX_PARTITION_MASTER) } {
    lappend pins [$inst getName]/$clock
  }
}
set aim [expr {[mean [timed_arrivals $pins]] + [dict get $partition_latency $clock] + \
                 $::env(ULTX_ECO_CLOCK_ALLOWANCE)}]

# the top's registers, and for each tree cell the registers below it and
# its depth under the root
proc tree_below { root } {
  set below {}
  set depth {}
  set sinks {}
  set queue [list [list $root {}]]
  while { [llength $queue] } {
    set queue [lassign $queue record]
    lassign $record cell path
    set path [concat $path [list $cell]]
    foreach iterm [[[output_iterm $cell] getNet] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [is_clock_buffer $load] && $iterm == [clock_input $load] } {
        lappend queue [list $load $path]
        continue
      }
      set name [pin_name $iterm]
      if { [late_arrival $name] == "" } {
        continue
      }
      lappend sinks $name
      set level 0
      foreach above [lrange $path 1 end] {
        incr level
        dict lappend below $above $name
        dict set depth $above $level
      }
    }
  }
  return [list $sinks $below $depth]
}
lassign [tree_below $root] sinks below depth

# distance of the registers' earliest and latest arrival from the aim
proc spread_error { pins aim } {
  set arrivals [timed_arrivals $pins]
  return [expr {max(abs([tcl::mathfunc::max {*}$arrivals] - $aim), abs([tcl::mathfunc::min {*}$arrivals] - $aim))}]
}
proc size_report { label pins aim } {
  set arrivals [timed_arrivals $pins]
  utl::info FLW 956 [format "%s: %d registers at %.1f to %.1f ps, mean %.1f, against %.1f" $label \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [mean $arrivals] $aim]
}
size_report "$clock before" $sinks $aim

# gates one level up
# A clock gate that stands far from its registers drives them through a long
# wire, which no size of the cells above or below it shortens. Such a gate is
# moved from its driver's output to the driver's input, where that is also a
# tree net, which takes the driver's delay off its registers, or behind a new
# delay cell on that input, which takes off part of it. Latest registers
# first, each gate keeps the better of the two where it brings the registers
# below the cell above its driver nearer the aim by more than 0.5 ps and
# leaves no load on that cell's net over the tree step's slew limit, or over
# the slew those loads had before. The wire from the upper net to the gate is
# drawn by the reroute, so its delay is not in these figures.
proc pin_loads { net } {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [pin_name $iterm] : [continue]}}]
}
proc distance_um { a b } {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set gate_latest {}
foreach cell [dict keys $below] {
  if { [is_clock_gate $cell] } {
    dict set gate_latest $cell [tcl::mathfunc::max {*}[concat -inf [timed_arrivals [dict get $below $cell]]]]
  }
}
set moved 0
set delayed 0
set tried 0
foreach {gate latest} [lsort -real -decreasing -stride 2 -index 1 $gate_latest] {
  set clk [clock_input $gate]
  set lower [$clk getNet]
  set driver [net_driver $lower]
  # a buffer, not an inverter or a gate, so that the clock keeps its sense
  if { $driver == "NULL" || $driver == $root || ![string match BUF* [[$driver getMaster] getName]] ||
       [llength [pin_loads $lower]] < 2 || [distance_um $gate $driver] > 60 } {
    continue
  }
  set upper [[clock_input $driver] getNet]
  set top [net_driver $upper]
  if { $top == "NULL" || ![is_clock_buffer $top] } {
    continue
  }
  incr tried
  set pins [expr {[dict exists $below $top] ? [dict get $below $top] : $sinks}]
  set loads [concat [pin_loads $upper] [list [pin_name $clk]]]
  set slew_limit [expr {max($::env(ULTX_BALANCE_SLEW), [worst_slew $loads]) + 1}]
  set before_error [spread_error $pins $aim]
  set best [list $before_error none]
  # (a) on the driver's input net
  $clk disconnect
  $clk connect $upper
  set error [spread_error $pins $aim]
  if { $error < [lindex $best 0] - 0.5 && [worst_slew $loads] <= $slew_limit } {
    set best [list $error up]
  }
  # (b) behind a delay cell on that net, at the gate
  lassign [inst_center $gate] x y
  set delay [clock_buffer $::env(ULTX_BALANCE_DELAY_CELL) ${clock}_eco_delay_$delayed $x $y $upper]
  set delay_net [[output_iterm $delay] getNet]
  $clk disconnect
  $clk connect $delay_net
  set error [spread_error $pins $aim]
  if { $error < [lindex $best 0] - 0.5 &&
       [worst_slew [concat [pin_loads $upper] [pin_name $clk]]] <= $slew_limit } {
    set best [list $error delay]
  }
  $clk disconnect
  switch [lindex $best 1] {
    none {
      $clk connect $lower
    }
    up {
      $clk connect $upper
    }
    delay {
      $clk connect $delay_net
    }
  }
  if { [lindex $best 1] != "delay" } {
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
  } else {
    incr delayed
  }
  if { [lindex $best 1] != "none" } {
    incr moved
    utl::info FLW 957 [format "%s: gate %s one level up%s, %d registers below %s from %.1f to %.1f ps off the aim" \
      $clock [$gate getName] [expr {[lindex $best 1] == "delay" ? " behind a delay cell" : ""}] \
      [llength $pins] [$top getName] $before_error [lindex $best 0]]
  }
}
lassign [tree_below $root] sinks below depth
size_report "$clock with $moved of $tried gates one level up, $delayed behind a delay cell" $sinks $aim

# root and delay stage
set stage [net_driver [[clock_input $root] getNet]]
set stage_sizes {{}}
if { $stage != "NULL" && [string match ${clock}_level_* [$stage getName]] } {
  set stage_sizes $::env(ULTX_LEVEL_CELLS)
}
set best {}
foreach stage_cell $stage_sizes {
  if { $stage_cell != {} } {
    $stage swapMaster [[ord::get_db] findMaster $stage_cell]
  }
  foreach root_cell $::env(ULTX_ROOT_CELLS) {
    $root swapMaster [[ord::get_db] findMaster $root_cell]
    set error [expr {abs([mean [timed_arrivals $sinks]] - $aim)}]
    if { $best == {} || $error < [lindex $best 0] } {
      set best [list $error $stage_cell $root_cell]
    }
  }
}
lassign $best error stage_cell root_cell
if { $stage_cell != {} } {
  $stage swapMaster [[ord::get_db] findMaster $stage_cell]
}
$root swapMaster [[ord::get_db] findMaster $root_cell]
size_report "$clock with a root $root_cell" $sinks $aim

# every cell from the root down
# A step is kept where it brings the registers behind the cell nearer the
# aim and leaves no load of the cell above the tree step's slew limit.
set cells [lsort -command {apply {{a b} {expr {[dict get $::depth $a] - [dict get $::depth $b]}}}} \
  [dict keys $below]]
for { set pass 0 } { $pass < $::env(ULTX_ECO_CLOCK_PASSES) } { incr pass } {
  set stepped 0
  foreach cell $cells {
    set family [family_of [[$cell getMaster] getName]]
    if { ![dict exists $families $family] || [$cell isDoNotTouch] } {
      continue
    }
    set sizes [lmap size [lsort -real -index 0 [lsort -index 1 [dict get $families $family]]] {lindex $size 1}]
    set index [lsearch -exact $sizes [[$cell getMaster] getName]]
    set pins [dict get $below $cell]
    set loads [lmap iterm [[[output_iterm $cell] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [pin_name $iterm] : [continue]}}]
    set best [list [spread_error $pins $aim] $index]
    foreach step {-1 1} {
      set trial [expr {$index + $step}]
      if { $trial < 0 || $trial >= [llength $sizes] } {
        continue
      }
      $cell swapMaster [[ord::get_db] findMaster [lindex $sizes $trial]]
      set error [spread_error $pins $aim]
      if { $error < [lindex $best 0] - 0.5 && [worst_slew $loads] <= $::env(ULTX_BALANCE_SLEW) } {
        set best [list $error $trial]
      }
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex $sizes [lindex $best 1]]]
    if { [lindex $best 1] != $index } {
      incr stepped
    }
  }
  size_report "$clock pass $pass, $stepped cells stepped" $sinks $aim
  if { $stepped == 0 } {
    break
  }
}
