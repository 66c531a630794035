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

# the top's registers and the tree cells above each, from the root down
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
