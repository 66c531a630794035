set report_path $::env(CHECKS_REPORT)
file mkdir [file dirname $report_path]
set report [open $report_path w]
set failures 0

proc result { ok text } {
  global report failures
  if { !$ok } {
    incr failures
  }
  puts $report "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

proc finish { } {
  global report failures
  puts $report [expr {$failures ? "SHIFT EXCEPTIONS FAIL" : "SHIFT EXCEPTIONS PASS"}]
  close $report
  exit [expr {$failures ? 1 : 0}]
}

# cells, the level's netlist (the top's with the channel's) and the shift SDC
set loaded [catch {
  foreach name {CHECKS_LIBS CHECKS_NETLISTS CHECKS_SDC} {
    foreach path $::env($name) {
      if { ![file readable $path] } {
        error "missing input $path"
      }
    }
  }
  foreach lib $::env(CHECKS_LIBS) {
    read_liberty $lib
  }
  foreach netlist $::env(CHECKS_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(CHECKS_DESIGN)
  read_sdc $::env(CHECKS_SDC)
} message]
if { $loaded } {
  result 0 "load: $message"
  finish
}

# The SDC names the pins that its shift-mode exception covers.
if { ![info exists ::sync_first_stages] || [llength $::sync_first_stages] == 0 } {
  result 0 "$::env(CHECKS_SDC) sets no sync_first_stages"
  finish
}

set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $cell] 1
}
set sequential {}
foreach cell [all_registers -cells] {
  dict set sequential [get_full_name $cell] 1
}

proc lib_pin { pin } {
  return [get_property $pin lib_pin_name]
}

proc cell_pin { cell name } {
  return [get_pins -quiet [get_full_name $cell]/$name]
}

# a scan flop that takes SI while shift mode holds its enable at 1
proc shifting_flop { cell } {
  global registers
  set se [cell_pin $cell SE]
  return [expr {[dict exists $registers [get_full_name $cell]] && [cell_pin $cell SI] ne ""
                && $se ne "" && [sta::pin_sim_logic_value $se] eq "1"}]
}

# A cell with no clock pin, no state and no memory computes its outputs from
# its inputs alone. Clock gates have a clock pin, although OpenSTA does not list
# them as registers.
proc combinational { cell } {
  global sequential
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if { $lib_cell eq "" || [dict exists $sequential [get_full_name $cell]]
       || [get_property $lib_cell is_memory] } {
    return 0
  }
  foreach port [get_lib_pins -of_objects $lib_cell] {
    if { [get_property $port is_clock] } {
      return 0
    }
  }
  return 1
}

# Every load of the drivers, followed through combinational cells and across
# the hierarchy, must be the D pin of a shifting flop: in shift mode that pin
# is not selected, so the drivers' values, and with them their hold, are never
# used.
proc stray_loads { drivers } {
  set stray {}
  set reached 0
  set seen {}
  set queue $drivers
  for { set index 0 } { $index < [llength $queue] } { incr index } {
    set connected [[lindex $queue $index] connected_pin_iterator]
    while { [$connected has_next] } {
      set load [$connected next]
      if { [dict exists $seen $load] } {
        continue
      }
      dict set seen $load 1
      if { [$load is_top_level_port] } {
        lappend stray "port [get_full_name $load]"
        continue
      }
      set direction [get_property $load direction]
      if { ![$load is_leaf] || $direction eq "output" } {
        continue
      }
      set cell [get_cells -of_objects $load]
      if { $direction eq "input" && [lib_pin $load] eq "D" && [shifting_flop $cell] } {
        incr reached
      } elseif { $direction eq "input" && [combinational $cell] } {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend stray "[get_full_name $load] ([get_property $cell ref_name])"
      }
    }
    $connected finish
  }
  return [list $reached $stray]
}

proc judge { name what drivers } {
  lassign [stray_loads $drivers] reached stray
  if { [llength $stray] } {
    result 0 "$name: the $what drives [join [lrange $stray 0 3] {, }], not the D pin of a shifting scan flop"
  } elseif { $reached == 0 } {
    result 0 "$name: the $what reaches no flop"
  } else {
    result 1 "$name: the $what drives only D pins of scan flops that shift ($reached)"
  }
}

# synchronizer first stages
foreach pin $::sync_first_stages {
  set name [get_full_name $pin]
  set stage [get_cells -of_objects $pin]
  if { [lib_pin $pin] ne "D" || ![dict exists $registers [get_full_name $stage]] } {
    result 0 "$name is not the D pin of a flop"
    continue
  }
  judge $name stage [get_pins -of_objects $stage -filter "direction == output"]
}

# The lane outputs are excepted in the partition's own SDC, but only the level
# above sees their loads, so the partition's session hands their names on.
if { [info exists ::lane_outputs] && [info exists ::env(CHECKS_OUTPUTS_LIST)]
     && $::env(CHECKS_OUTPUTS_LIST) ne "" } {
  set names {}
  foreach port $::lane_outputs {
    if { [get_property $port direction] ne "output" } {
      result 0 "[get_full_name $port] is not an output"
    }
    lappend names [get_full_name $port]
  }
  set list [open $::env(CHECKS_OUTPUTS_LIST) w]
  puts $list [join $names \n]
  close $list
  result [expr {[llength $names] > 0}] "lane outputs: [llength $names] ports, proved on the netlist above"
}

# Walks back from a pin through combinational cells and across the hierarchy,
# and returns the registers that launch it and every other source.
proc launch_points { start } {
  global registers
  set launchers {}
  set stray {}
  set seen {}
  set queue [list $start]
  for { set index 0 } { $index < [llength $queue] } { incr index } {
    set connected [[lindex $queue $index] connected_pin_iterator]
    while { [$connected has_next] } {
      set driver [$connected next]
      if { [dict exists $seen $driver] } {
        continue
      }
      dict set seen $driver 1
      set direction [get_property $driver direction]
      if { [$driver is_top_level_port] } {
        if { $direction ne "output" } {
          lappend stray "port [get_full_name $driver]"
        }
        continue
      }
      if { ![$driver is_leaf] || $direction eq "input" } {
        continue
      }
      set cell [get_cells -of_objects $driver]
      if { [dict exists $registers [get_full_name $cell]] } {
        lappend launchers [get_full_name $cell]
      } elseif { [combinational $cell] } {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction == input"]
      } else {
        lappend stray "[get_full_name $driver] ([get_property $cell ref_name])"
      }
    }
    $connected finish
  }
  return [list $launchers $stray]
}

# Lane pins at the top: with every fwd_clk held at 0 the radio captures
# nothing, and only lane N's own port flops may drive lane N's pins.
if { [info exists ::env(CHECKS_LANE_PORTS)] } {
  set port_prefix $::env(CHECKS_LANE_PORTS)
  foreach name {forwarded_clocks lane_pins} {
    if { ![info exists ::$name] || [llength [set ::$name]] == 0 } {
      result 0 "$::env(CHECKS_SDC) sets no $name"
      finish
    }
  }

  foreach port $::forwarded_clocks {
    set name [get_full_name $port]
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if { [get_property $port direction] ne "output" } {
      result 0 "$name is not an output"
    } elseif { $value ne "0" } {
      result 0 "$name: $value in shift mode, not held at 0"
    } else {
      result 1 "$name: constant 0 in shift mode"
    }
  }

  foreach port $::lane_pins {
    set name [get_full_name $port]
    if { ![regexp {^lane([0-9]+)_} $name -> lane] } {
      result 0 "$name is not a lane pin"
      continue
    }
    lassign [launch_points [sta::get_port_pin $port]] launchers stray
    foreach launcher $launchers {
      if { ![string match "$port_prefix$lane/*" $launcher] } {
        lappend stray $launcher
      }
    }
    if { [llength $stray] } {
      result 0 "$name: launched by [join [lrange $stray 0 3] {, }], not only by $port_prefix$lane flops"
    } elseif { [llength $launchers] == 0 } {
      result 0 "$name: launched by no flop"
    } else {
      result 1 "$name: launched only by [join $launchers {, }]"
    }
  }
}

# partition outputs
if { [info exists ::env(CHECKS_PARTITION)] } {
  set partition $::env(CHECKS_PARTITION)
  set names {}
  if { [catch {
    set list [open $::env(CHECKS_PARTITION_OUTPUTS)]
    set names [split [string trim [read $list]] \n]
    close $list
  } message] } {
    result 0 "outputs of $partition: $message"
  }
  set instances [get_cells -quiet -filter "ref_name == $partition" *]
  if { [llength $names] == 0 || [llength $instances] == 0 } {
    result 0 "no excepted outputs or no instance of $partition"
  }
  foreach instance $instances {
    foreach port $names {
      set name [get_full_name $instance]/$port
      set pin [get_pins -quiet $name]
      if { $pin eq "" || [get_property $pin direction] ne "output" } {
        result 0 "$name is not an output of $partition"
        continue
      }
      judge $name pin [list $pin]
    }
  }
}
finish
