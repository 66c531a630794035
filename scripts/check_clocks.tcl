source [file join [file dirname [info script]] check_flat.tcl]
sta::worst_slack_cmd max

# register and macro clock pins that a clock reaches through buffers, gates and muxes
proc clock_leaves { clock } {
  set queue [get_property $clock sources]
  set leaves {}
  for { set index 0 } { $index < [llength $queue] } { incr index } {
    set pin [lindex $queue $index]
    set onward 0
    set sink 0
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while { [$edges has_next] } {
      set edge [$edges next]
      set role [$edge role]
      if { $role in {setup hold recovery removal "Reg Clk to Q"} } {
        set sink 1
        set active($pin) [[lindex [$edge timing_arcs] 0] from_edge_name]
        continue
      }
      if { $role ni {wire combinational} || [$edge is_disabled_constant] } {
        continue
      }
      set next [$edge to_pin]
      if { ![sta::is_clock $next] } {
        continue
      }
      set onward 1
      if { ![info exists seen($next)] } {
        set seen($next) 1
        lappend queue $next
      }
    }
    $edges finish
    if { $sink && !$onward } {
      lappend leaves [list $pin $active($pin)]
    }
  }
  return $leaves
}

# Every leaf's late path gives the tree above it. Each node is a pin with the
# transition of the clock edge there, and carries its late and early arrival.
set dump [open $::env(CHECKS_DUMP) w]
foreach name {core_clk smp_clk} {
  set clock [sta::find_clock $name]
  if { $clock eq "NULL" || $clock eq "" } {
    error "no clock $name"
  }
  set leaves [clock_leaves $clock]
  if { ![llength $leaves] } {
    error "$name reaches no register"
  }
  puts $dump "clock $name [llength $leaves]"
  array unset ids
  set next_id 0
  foreach leaf $leaves {
    lassign $leaf pin rf
    set late [worst_path $pin $rf max]
    set early [worst_path $pin $rf min]
    foreach path [list $late $early] {
      if { [lindex [path_clock $path] 0] ne $name || ![is_clock_path $path] } {
        error "[get_full_name $pin] is reached by [lindex [path_clock $path] 0], not $name"
      }
    }
    set parent -1
    set nodes [path_nodes $late]
    foreach node [lrange $nodes 0 end-1] {
      if { ![info exists ids($node)] } {
        lassign $node node_pin node_rf
        set ids($node) $next_id
        set node_late [path_latency [worst_path $node_pin $node_rf max]]
        set node_early [path_latency [worst_path $node_pin $node_rf min]]
        puts $dump [format "node %d %d %.2f %.2f %s" $next_id $parent $node_late $node_early \
          [get_full_name $node_pin]]
        incr next_id
      }
      set parent $ids($node)
    }
    puts $dump [format "leaf %d %d %.2f %.2f %s" $next_id $parent [path_latency $late] \
      [path_latency $early] [get_full_name $pin]]
    incr next_id
  }
}
puts $dump "end"
close $dump
exit 0
