# open-high latches
# A lockup latch at a chain's input closes on the falling edge, which reaches
# it later than the rising edge that the rounds balance: 16 to 21 ps in the
# channel (u_chan0/scan_lockup_in_1 at 540.8 ps against the latest flop at
# 525.1 ps, make_signoff_6), and 42 ps at the top behind two delay cells
# (scan_lockup_in_18 at 556.0 ps against 513.8 ps for the rising edge,
# make_signoff_12). A leaf stage is worth about 38 ps, so the net above the
# leaf often left the latch as far early as it had been late. Such a latch
# later than the mean of the registers on the balanced leaves, read once the
# tree step's repair is done (two of the channel's latches that were within 3
# ps of the common arrival after the balance read 12 and 16 ps late at the
# end, tree_chan_50), is tried on each net above it, up to
# ULTX_BALANCE_LATCH_LEVELS and never above a clock gate, and, where no gate
# is above it, on the leaves within ULTX_BALANCE_LATCH_REACH um that its
# falling edge would reach nearest that mean. On the nets above it, it is also
# tried behind a leaf buffer of its own, of ULTX_BALANCE_LATCH_CELLS, since
# the channel's latches found no ungated leaf near enough in time. It stays
# where the estimate puts its falling edge nearest.
proc gated_net { net } {
  while { $net != "NULL" && [set driver [net_driver $net]] != "NULL" && [is_clock_buffer $driver] } {
    if { [is_clock_gate $driver] } {
      return 1
    }
    set net [[clock_input $driver] getNet]
  }
  return 0
}
set registers {}
foreach record $balance_leaves {
  foreach sink [lindex $record 1] {
    if { ![string match DHL* [[[$block findInst [file dirname $sink]] getMaster] getName]] } {
      lappend registers $sink
    }
  }
}
set aim [mean [timed_arrivals $registers]]
set latches {}
foreach inst [$block getInsts] {
  if { ![string match DHL* [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [clock_input $inst]
  set net [$iterm getNet]
  if { $net == "NULL" || [set driver [net_driver $net]] == "NULL" || ![is_clock_buffer $driver] } {
    continue
  }
  set sink [pin_name $iterm]
  set clocks [lmap clock [get_property [get_pins $sink] clocks] {get_property $clock name}]
  if { [lsearch -exact $clocks [lindex $::env(ULTX_GATE_CLOCKS) 0]] < 0 } {
    continue
  }
  set arrival [late_arrival $sink]
  if { $arrival != "" && $arrival - $aim > $tolerance } {
    lappend latches [list $iterm $sink]
  }
}
set reach [expr {$::env(ULTX_BALANCE_LATCH_REACH) * [$block getDbUnitsPerMicron]}]
set moved 0
set buffered 0
foreach record $latches {
  lassign $record iterm sink
  set home [$iterm getNet]
  set best [list [expr {abs([late_arrival $sink] - $aim)}] $home {}]
  set offset [expr {[late_arrival $sink] - [get_property [get_pins $sink] arrival_max_rise]}]
  lassign [iterm_center $iterm] x y

  # the nets above it, straight or through a leaf of its own
  set candidates {}
  set net $home
  for { set level 0 } { $level < $::env(ULTX_BALANCE_LATCH_LEVELS) } { incr level } {
    set driver [net_driver $net]
    if { $driver == "NULL" || ![is_clock_buffer $driver] || [is_clock_gate $driver] } {
      break
    }
    set net [[clock_input $driver] getNet]
    if { $net == "NULL" || [lsearch -exact $::ultx_trunk_nets $net] >= 0 } {
      break
    }
    lappend candidates [list $net {}]
    foreach cell $::env(ULTX_BALANCE_LATCH_CELLS) {
      lappend candidates [list $net $cell]
    }
  }

  # nearby ungated leaves
  if { ![gated_net $home] } {
    set ranked {}
    foreach other $balance_leaves {
      lassign $other leaf leaf_sinks
      set net [[output_iterm $leaf] getNet]
      lassign [inst_center $leaf] leaf_x leaf_y
      if { $net == $home || abs($leaf_x - $x) + abs($leaf_y - $y) > $reach || [gated_net $net] } {
        continue
      }
      set predicted [expr {[mean [timed_arrivals $leaf_sinks]] + $offset}]
      lappend ranked [list [expr {abs($predicted - $aim)}] $net]
    }
    foreach pick [lrange [lsort -real -index 0 $ranked] 0 2] {
      lappend candidates [list [lindex $pick 1] {}]
    }
  }

  set name [file dirname $sink]_leaf
  foreach candidate $candidates {
    lassign $candidate net cell
    $iterm disconnect
    if { $cell == {} } {
      $iterm connect $net
    } else {
      set buffer [clock_buffer $cell $name $x $y $net]
      $iterm connect [[output_iterm $buffer] getNet]
    }
    estimate_parasitics -placement
    set error [expr {abs([late_arrival $sink] - $aim)}]
    if { $error < [lindex $best 0] } {
      set best [list $error $net $cell]
    }
    if { $cell != {} } {
      set output [[output_iterm $buffer] getNet]
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
  lassign $best error net cell
  $iterm disconnect
  if { $cell == {} } {
    $iterm connect $net
  } else {
    set buffer [clock_buffer $cell $name $x $y $net]
    $iterm connect [[output_iterm $buffer] getNet]
    incr buffered
  }
  estimate_parasitics -placement
  if { $net != $home || $cell != {} } {
    incr moved
  }
  utl::info FLW 963 [format "%s: %.1f ps from the registers' mean on %s%s" $sink [expr {[late_arrival $sink] - $aim}] \
    [$net getName] [expr {$cell == {} ? "" : " through a $cell"}]]
}
if { $buffered } {
  detailed_placement
  foreach inst [$block getInsts] {
    if { [string match *_leaf [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus FIRM
    }
  }
  estimate_parasitics -placement
}
if { [llength $latches] } {
  utl::info FLW 964 "$moved of [llength $latches] late open-high latches moved, $buffered behind a leaf of their own"
}
