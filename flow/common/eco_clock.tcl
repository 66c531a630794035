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

# the aim, the top's registers, and for each tree cell the registers below
# it and its depth under the root (eco_tree.tcl)
source [file join [file dirname [info script]] eco_tree.tcl]
set aim [clock_aim $clock]
lassign [tree_below $root] sinks below depth
source [file join [file dirname [info script]] eco_spef.tcl]
size_report "$clock before" $sinks $aim

# late gates on a tap of their own
# A clock gate that stands far from its registers drives them through long
# wires, which no size of the cells above or below it shortens. Such a gate
# is taken off its driver and fed by a new buffer, a tap, beside the driver
# of a net higher in the tree that stands within the reach below of the
# gate, so that its registers skip the tree stages between. With a reach of
# 60 um, the 13 latest registers of make_signoff_15 had only a tap that
# skips two stages, and came too early on it; 110 um also reaches a tap that
# skips one. Every cell skipped is a buffer, so the gate keeps its clock's
# sense and no gate is bypassed. The
# tap's input pin lies beside that net's driver and adds next to no wire to
# the net, so the other registers stay where they are; the tap's own wire to
# the gate is drawn by the reroute, and is timed here on the estimate above.
# Latest registers first, each late gate keeps the tap net and size that
# bring the registers below that net's driver nearer the aim by more than
# 0.5 ps and leave no load on the tapped net over the tree step's slew
# limit, or over the slew those loads had before.
proc distance_um { a b } {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc is_plain_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}
set tap_reach 110
set gate_latest {}
foreach cell [dict keys $below] {
  if { [is_clock_gate $cell] } {
    dict set gate_latest $cell [tcl::mathfunc::max {*}[concat -inf [timed_arrivals [dict get $below $cell]]]]
  }
}
set tapped 0
set tried 0
foreach {gate latest} [lsort -real -decreasing -stride 2 -index 1 $gate_latest] {
  if { $latest <= $aim } {
    continue
  }
  set clk [clock_input $gate]
  set lower [$clk getNet]
  set driver [net_driver $lower]
  if { $driver == "NULL" || $driver == $root || ![is_plain_buffer $driver] || [llength [pin_loads $lower]] < 2 } {
    continue
  }
  # nets above the driver, through buffers only, whose driver is near the gate
  set candidates {}
  set cell $driver
  while { 1 } {
    set net [[clock_input $cell] getNet]
    set up [net_driver $net]
    if { $up == "NULL" || ![is_plain_buffer $up] } {
      break
    }
    if { [distance_um $gate $up] <= $tap_reach } {
      lappend candidates [list $net $up]
    }
    if { $up == $root } {
      break
    }
    set cell $up
  }
  if { ![llength $candidates] } {
    continue
  }
  incr tried
  set best {}
  set taps {}
  # each candidate judged against the tree as it stands
  set judged {}
  foreach candidate $candidates {
    lassign $candidate net up
    set pins [expr {[dict exists $below $up] ? [dict get $below $up] : $sinks}]
    set loads [concat [pin_loads $net] [list [pin_name $clk]]]
    lappend judged [list $net $up $pins [expr {max($::env(ULTX_BALANCE_SLEW), [worst_slew $loads]) + 1}] \
                      [spread_error $pins $aim]]
  }
  foreach candidate $judged {
    lassign $candidate net up pins slew_limit before_error
    lassign [inst_center $up] x y
    set tap [clock_buffer [lindex $::env(ULTX_BALANCE_MIDDLE_CELLS) 0] ${clock}_eco_tap_${tapped}_[llength $taps] $x $y $net]
    lappend taps $tap
    dict set ::eco_taps [$tap getName] 1
    set tap_net [[output_iterm $tap] getNet]
    $clk disconnect
    $clk connect $tap_net
    reannotate
    foreach size $::env(ULTX_BALANCE_MIDDLE_CELLS) {
      $tap swapMaster [[ord::get_db] findMaster $size]
      set error [spread_error $pins $aim]
      if { $error < $before_error - 0.5 && ($best == {} || $error < [lindex $best 0]) &&
           [worst_slew [concat [pin_loads $net] [list [pin_name $clk]]]] <= $slew_limit } {
        set best [list $error $tap $size $up $before_error [llength $pins]]
      }
    }
  }
  $clk disconnect
  if { $best == {} } {
    $clk connect $lower
  } else {
    lassign $best error tap size up before_error count
    $tap swapMaster [[ord::get_db] findMaster $size]
    $clk connect [[output_iterm $tap] getNet]
    incr tapped
    utl::info FLW 957 [format "%s: gate %s on a %s tap beside %s, %d registers below it from %.1f to %.1f ps off the aim" \
      $clock [$gate getName] $size [$up getName] $count $before_error $error]
  }
  foreach unused $taps {
    if { $best == {} || $unused != [lindex $best 1] } {
      set unused_net [[output_iterm $unused] getNet]
      dict unset ::eco_taps [$unused getName]
      odb::dbInst_destroy $unused
      odb::dbNet_destroy $unused_net
    }
  }
  reannotate
}
lassign [tree_below $root] sinks below depth
size_report "$clock with $tapped of $tried late gates on a tap" $sinks $aim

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
  reannotate
  size_report "$clock pass $pass, $stepped cells stepped" $sinks $aim
  if { $stepped == 0 } {
    break
  }
}
arrival_dump $::env(REPORTS_DIR)/5_4_eco_clock_session.txt $sinks
