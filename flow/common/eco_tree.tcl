# the top's core_clk tree as the ECO stage sees it (sourced by eco_clock.tcl
# and eco_vt.tcl, after cts_procs.tcl)

# the aim of the top's registers in late arrival at the slow corner: the
# partitions' clock pins, plus the latency of their views, plus the allowance
proc clock_aim { clock } {
  uplevel #0 [list source $::env(ULTX_PARTITION_LATENCY)]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $::env(ULTX_PARTITION_MASTER) } {
      lappend pins [$inst getName]/$clock
    }
  }
  return [expr {[mean [timed_arrivals $pins]] + [dict get $::partition_latency $clock] + \
                  $::env(ULTX_ECO_CLOCK_ALLOWANCE)}]
}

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

# the input pins on a net
proc pin_loads { net } {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [pin_name $iterm] : [continue]}}]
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

# each register's late arrival at the slow corner, one line a register, so
# that the session's reading can be set against the rerouted one
proc arrival_dump { path pins } {
  set out [open $path w]
  foreach pin $pins {
    puts $out "$pin [late_arrival $pin]"
  }
  close $out
}
