# Latency of every register and memory clock pin behind its clock's pin, at
# the slow corner (late, with the derates), by the number of cells between
# them. The skew takes the latest late arrival against the earliest early one,
# whose delays differ from the late ones only by the derates, and gives no
# credit for the shared part of the tree.
set early_scale [expr {0.95 / 1.05}]

set report [open $::env(REPORTS_DIR)/cts_latency.txt w]
foreach clock $::env(ULTX_REPORT_CLOCKS) {
  # the pin's arrival is that of the nearest pin on its net, which sits beside it
  set port_net [[$block findBTerm $clock] getNet]
  set port_arrival [tcl::mathfunc::min {*}[timed_arrivals [lmap iterm [$port_net getITerms] {pin_name $iterm}]]]
  set root [[clock_root_net $clock] getName]
  set by_depth {}
  set slews {}
  foreach inst [$block getInsts] {
    if { [is_register $inst] } {
      set pins [list [$inst findITerm CLK]]
    } elseif { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] != $::env(ULTX_PARTITION_MASTER) } {
      set pins {}
      foreach iterm [$inst getITerms] {
        if { [string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
          lappend pins $iterm
        }
      }
    } else {
      continue
    }
    foreach iterm $pins {
      lassign [clock_depth $iterm] depth net_root
      if { $net_root != $root } {
        continue
      }
      set arrival [late_arrival [pin_name $iterm]]
      if { $arrival != "" } {
        dict lappend by_depth $depth [expr {$arrival - $port_arrival}]
        lappend slews [list [worst_slew [list [pin_name $iterm]]] [pin_name $iterm]]
      }
    }
  }
  if { [dict size $by_depth] == 0 } {
    utl::error FLW 972 "$clock reaches no register"
  }
  set all [concat {*}[dict values $by_depth]]
  set latest [tcl::mathfunc::max {*}$all]
  set earliest [tcl::mathfunc::min {*}$all]
  foreach depth [lsort -integer [dict keys $by_depth]] {
    set values [dict get $by_depth $depth]
    puts $report [format "%s depth %d: %d pins, %.1f to %.1f ps, mean %.1f" $clock $depth [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
  }
  set line [format "%s: %d pins, mean %.1f ps, %.1f to %.1f ps, skew with the derates %.1f ps" $clock \
    [llength $all] [mean $all] $earliest $latest [expr {$latest - $early_scale * $earliest}]]
  puts $report $line
  utl::info FLW 973 $line

  # slew at the same pins, slow corner on estimates
  set slews [lsort -real -decreasing -index 0 $slews]
  set over 0
  foreach record $slews {
    if { [lindex $record 0] > $::env(ULTX_BALANCE_SLEW) } {
      incr over
    }
  }
  set line [format "%s: clock pin slew at most %.1f ps at %s, %d pins over %s ps" $clock \
    {*}[lindex $slews 0] $over $::env(ULTX_BALANCE_SLEW)]
  puts $report $line
  utl::info FLW 986 $line
}
close $report

# partition clock pins, and the partitions' registers by their views' latency
if { [llength $::ultx_partition_pins] } {
  source $::env(ULTX_PARTITION_LATENCY)
  set report [open $::env(REPORTS_DIR)/cts_latency.txt a]
  foreach clock $::env(ULTX_PARTITION_CLOCKS) {
    set arrivals {}
    foreach record $::ultx_partition_pins {
      lassign $record inst_name pin_name pin_clock
      if { $pin_clock != $clock } {
        continue
      }
      set arrival [late_arrival $inst_name/$pin_name]
      lappend arrivals $arrival
      puts $report [format "%s/%s: %.1f ps" $inst_name $pin_name $arrival]
    }
    set line [format "%s partition pins: %.1f to %.1f ps, %.1f apart, their registers at %.1f ps by the view" \
      $clock [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
      [expr {[mean $arrivals] + [dict get $partition_latency $clock]}]]
    puts $report $line
    utl::info FLW 975 $line
  }
  close $report
}

# lane leaves
# Each lane's paths part at its leaf: the register and its port buffer to the
# data pins, the fixed delay, the gate and its port buffer to fwd_clk. The
# window itself needs both copies of each path at one corner, which a session
# of one corner gives; this one reports the late paths.
if { [llength $::ultx_lane_sinks] } {
  set report [open $::env(REPORTS_DIR)/cts_latency.txt a]
  foreach inst [$block getInsts] {
    if { ![string match $::env(ULTX_LANE_PORTS)_clock [$inst getName]] } {
      continue
    }
    set leaf [late_arrival [$inst getName]/Y]
    set lane [string index [regsub {_clock$} [$inst getName] ""] end]
    set forward_pin [pin_name [output_iterm [net_driver [[$block findBTerm fwd_clk$lane] getNet]]]]
    set forward [expr {[get_property [get_pins $forward_pin] arrival_max_fall] - $leaf}]
    set data {}
    foreach bterm [$block getBTerms] {
      if { [string match lane${lane}_data* [$bterm getName]] || [$bterm getName] == "lane${lane}_frame" } {
        set pin [get_pins [pin_name [output_iterm [net_driver [$bterm getNet]]]]]
        lappend data [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $leaf}]
        lappend data [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $leaf}]
      }
    }
    set latest [tcl::mathfunc::max {*}$data]
    set earliest [tcl::mathfunc::min {*}$data]
    set line [format "lane %s: leaf at %.1f ps, fwd_clk falls %.1f ps after it, data %.1f to %.1f ps,\
      change %.1f ps before the fall" $lane $leaf $forward $earliest $latest \
      [expr {$forward - ($earliest + $latest) / 2}]]
    puts $report $line
    utl::info FLW 976 $line
  }
  close $report
}
