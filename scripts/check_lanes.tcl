source [file join [file dirname [info script]] check_flat.tcl]
sta::worst_slack_cmd max

proc port_pin { name } {
  set port [get_ports -quiet $name]
  if { $port eq "" } {
    error "no port $name"
  }
  return [sta::get_port_pin $port]
}

# Root-first nodes of the path that brings smp_clk to a forwarded clock pin.
# Back from the pin, through the gate that forms it, to the first pin that
# smp_clk reaches as a clock.
proc forward_nodes { pin } {
  set tail {}
  set rf fall
  for { set depth 0 } { $depth < 50 } { incr depth } {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf max]
    if { $path ne "NULL" && $path ne "" && [is_clock_path $path]
         && [lindex [path_clock $path] 0] eq "smp_clk" } {
      return [concat [path_nodes $path] $tail]
    }
    set tail [linsert $tail 0 [list $pin $rf]]
    set drivers {}
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while { [$edges has_next] } {
      set edge [$edges next]
      if { [$edge role] in {wire combinational} && ![$edge is_disabled_constant]
           && [sta::is_clock [$edge from_pin]] } {
        lappend drivers [$edge from_pin]
      }
    }
    $edges finish
    set drivers [lsort -unique $drivers]
    if { [llength $drivers] != 1 } {
      error "[get_full_name $pin] has [llength $drivers] clock drivers"
    }
    set driver [lindex $drivers 0]
    if { [inverts $driver $pin] } {
      set rf [expr {$rf eq "rise" ? "fall" : "rise"}]
    }
    set pin $driver
  }
  error "no smp_clk path to the forwarded clock"
}

set dump [open $::env(CHECKS_DUMP) w]
foreach lane {0 1 2 3} {
  set clock_name fwd_clk$lane
  set clock_pin [port_pin $clock_name]

  # falling edge of the forwarded clock at its pin
  set late [worst_path $clock_pin fall max]
  set early [worst_path $clock_pin fall min]
  foreach path [list $late $early] {
    if { [path_clock $path] ne [list $clock_name fall] } {
      error "$clock_name falls with [path_clock $path] at its pin"
    }
  }
  set clock_late [path_latency $late]
  set clock_early [path_latency $early]
  set clock_nodes [forward_nodes $clock_pin]
  set forwarded($lane) [list $clock_late $clock_early $clock_nodes]
  puts $dump [format "clock %d %.2f %.2f" $lane $clock_late $clock_early]

  # data and frame change against that edge, with the tree that both share
  # counted once
  set names {}
  for { set bit 0 } { $bit < 32 } { incr bit } {
    lappend names "lane${lane}_data\[$bit\]"
  }
  lappend names "lane${lane}_frame"
  foreach name $names {
    set pin [port_pin $name]
    set data_late [worst_path $pin "" max]
    set data_early [worst_path $pin "" min]
    foreach path [list $data_late $data_early] {
      if { [lindex [path_clock $path] 0] ne "smp_clk" || [is_clock_path $path] } {
        error "$name is launched by [lindex [path_clock $path] 0], not smp_clk"
      }
    }
    set shared_late [common_node [path_nodes $data_late] $clock_nodes]
    set shared_early [common_node [path_nodes $data_early] $clock_nodes]
    if { $shared_late eq "" || $shared_early eq "" } {
      error "$name and $clock_name share no clock path"
    }
    set latest [expr {[path_latency $data_late] - $clock_early - [shared_pessimism $shared_late]}]
    set earliest [expr {[path_latency $data_early] - $clock_late + [shared_pessimism $shared_early]}]
    set start ""
    foreach path_pin [$data_late pins] {
      if { [sta::is_clock $path_pin] } {
        set start [get_full_name $path_pin]
        break
      }
    }
    puts $dump [format "bit %d %s %.2f %.2f %s %s" $lane $name $earliest $latest \
      $start [get_full_name [lindex $shared_late 0]]]
  }
}

# spread of the four falling edges, each pair with its shared tree counted once
foreach first {0 1 2 3} {
  foreach second {0 1 2 3} {
    if { $first == $second } {
      continue
    }
    lassign $forwarded($first) first_late first_early first_nodes
    lassign $forwarded($second) second_late second_early second_nodes
    set shared [common_node $first_nodes $second_nodes]
    set pessimism [expr {$shared eq "" ? 0.0 : [shared_pessimism $shared]}]
    puts $dump [format "pair %d %d %.2f" $first $second \
      [expr {$first_late - $second_early - $pessimism}]]
  }
}
puts $dump "end"
close $dump
exit 0
