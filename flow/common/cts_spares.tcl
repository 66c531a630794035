# spare flops on the nearest ungated leaf
# Each spare flop's clock joins the leaf net of the nearest register that no
# clock gate serves, once the tree is balanced, so that it adds one load to a
# leaf and stands at that leaf's arrival.
set block [ord::get_db_block]
set roots [lmap clock $::env(ULTX_GATE_CLOCKS) {[clock_root_net $clock] getName}]
set leaves {}
foreach inst [$block getInsts] {
  if { ![is_register $inst] || [string match spare_* [$inst getName]] } {
    continue
  }
  set net [[clock_input $inst] getNet]
  if { $net == "NULL" } {
    continue
  }
  set leaf $net
  set gated 0
  while { [set driver [net_driver $net]] != "NULL" && [is_clock_buffer $driver] } {
    if { [is_clock_gate $driver] } {
      set gated 1
      break
    }
    set net [[clock_input $driver] getNet]
  }
  if { !$gated && [net_driver $leaf] != "NULL" && [lsearch -exact $roots [$net getName]] >= 0 } {
    lappend leaves [list {*}[inst_center $inst] $leaf]
  }
}
if { [llength $::ultx_spare_clock_pins] > 0 && [llength $leaves] == 0 } {
  utl::error FLW 960 "no ungated leaf for the spare flops"
}

set farthest 0.0
set joined {}
foreach iterm $::ultx_spare_clock_pins {
  lassign [inst_center [$iterm getInst]] x y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $net
    }
  }
  move_loads [list $iterm] $best
  lappend joined [net_driver $best]
  set farthest [expr {max($farthest, $best_distance)}]
}
utl::info FLW 961 "[llength $::ultx_spare_clock_pins] spare flops on the nearest ungated leaf,\
  the farthest [format %.1f [expr {$farthest / double([$block getDbUnitsPerMicron])}]] um from its register"
estimate_parasitics -placement

# A spare flop 31 to 35 um from its leaf's registers left that leaf (BUFx8,
# 21 pins) at 49.1 ps of clock slew (tree_chan_39). Such a leaf steps up a
# size until its slew is inside the limit again.
set joined [lsort -unique $joined]
for { set pass 0 } { $pass < 3 && [hold_slew $joined $::env(ULTX_BALANCE_LEAF_CELLS)] } { incr pass } {
  estimate_parasitics -placement
}
