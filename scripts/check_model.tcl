proc require_file { path } {
  if { ![file readable $path] || [file size $path] == 0 } {
    error "missing input $path"
  }
}

set dump $::env(CHECKS_DUMP)
file mkdir [file dirname $dump]
set partition $::env(CHECKS_PARTITION)
# the view lists its supply pins among the inputs
set skipped_pins [concat $::env(CHECKS_MODEL_CLOCK_PINS) VDD VSS]

# the top with each channel as its Liberty view, or flat with its netlist
if { [info exists ::env(CHECKS_MODEL_LIB)] && $::env(CHECKS_MODEL_LIB) ne "" } {
  set view model
  foreach lib [concat $::env(CHECKS_LIBS) $::env(CHECKS_MODEL_LIB)] {
    require_file $lib
    read_liberty $lib
  }
  foreach name {CHECKS_TOP_NETLIST CHECKS_TOP_SPEF CHECKS_SDC} {
    require_file $::env($name)
  }
  read_verilog $::env(CHECKS_TOP_NETLIST)
  link_design ultx_top
  read_spef $::env(CHECKS_TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CHECKS_SDC)
  set_propagated_clock [all_clocks]
} else {
  set view flat
  source [file join [file dirname [info script]] check_flat.tcl]
}

set instances [get_cells -quiet -filter "ref_name == $partition" *]
if { ![llength $instances] } {
  error "no instance of $partition in the top"
}

# worst slack of one side at a list of pins and ports, in ps, or none
proc worst_slack { objects side } {
  set worst ""
  foreach object $objects {
    set slack [get_property $object slack_$side]
    if { ![string is double -strict $slack] } {
      error "unreadable slack '$slack' at [get_full_name $object]"
    }
    # the timer's infinity means no constrained path
    if { abs($slack) > 1e6 } {
      continue
    }
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# latest or earliest arrival at a list of pins, in ps, or none
proc extreme_arrival { pins side } {
  set extreme ""
  foreach pin $pins {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${side}_$edge]
      if { ![string is double -strict $arrival] } {
        error "unreadable arrival '$arrival' at [get_full_name $pin]"
      }
      if { abs($arrival) > 1e6 } {
        continue
      }
      if { $extreme eq "" || ($side eq "max" ? $arrival > $extreme : $arrival < $extreme) } {
        set extreme $arrival
      }
    }
  }
  return [expr {$extreme eq "" ? "none" : [format %.1f $extreme]}]
}

# A latch that borrows ends its path at D with a slack of 0 and starts the
# next one at its output with the time borrowed, and the model's arcs run
# through it to that path's end, so flat a latch's D is judged at its output.
proc through_latches { pins } {
  set judged {}
  foreach pin $pins {
    set path_end [lindex [find_timing_paths -through $pin -path_delay max] 0]
    if { $path_end ne "" && [$path_end is_latch_check] } {
      set latch [get_cells -of_objects [$path_end pin]]
      lappend judged {*}[get_pins -of_objects $latch -filter "direction == output"]
    } else {
      lappend judged $pin
    }
  }
  return $judged
}

# Every path that enters a channel pin ends at the model's pin, or flat at the
# leaf pins that the pin's net reaches inside the channel, and is compared by
# its slack there. Every path that leaves one reaches the leaf pins and ports
# of its net in the top, which are the same objects in both views, and is
# compared by its arrival there. Their required times can differ, because a
# port budget counts from the mean clock arrival of the registers that the
# session sees, and the model's session sees none of the channel's.
set output [open $dump.part w]
puts $output "# $view $::env(CHECKS_MODE) $::env(CHECKS_CORNER)"
foreach instance $instances {
  set name [get_full_name $instance]
  foreach pin [get_pins -quiet $name/*] {
    set port [get_name $pin]
    regsub {^.*/} $port {} port
    if { [lsearch -exact $skipped_pins $port] >= 0 } {
      continue
    }
    set direction [get_property $pin direction]
    if { $direction ne "input" && $direction ne "output" } {
      error "pin [get_full_name $pin] is $direction"
    }
    set ends {}
    set leaves [$pin connected_pin_iterator]
    while { [$leaves has_next] } {
      set leaf [$leaves next]
      if { $leaf eq $pin || [$leaf is_hierarchical] || ![$leaf is_load] } {
        continue
      }
      set inside [string match "$name/*" [get_full_name $leaf]]
      if { $direction eq "output" && !$inside } {
        lappend ends $leaf
      }
      if { $direction eq "input" && $view eq "flat" && $inside } {
        lappend ends $leaf
      }
    }
    $leaves finish
    if { $direction eq "input" && $view eq "model" } {
      set ends [list $pin]
    }
    if { ![llength $ends] } {
      puts $output "$name/$port $direction unconnected"
      continue
    }
    if { $direction eq "input" && $view eq "flat" } {
      set figures [list [worst_slack [through_latches $ends] max] [worst_slack $ends min]]
    } elseif { $direction eq "input" } {
      set figures [list [worst_slack $ends max] [worst_slack $ends min]]
    } else {
      set figures [list [extreme_arrival $ends max] [extreme_arrival $ends min]]
    }
    # the trees behind the pin, from the view's arcs
    set trees {}
    if { $view eq "model" } {
      foreach clock_pin $::env(CHECKS_MODEL_CLOCK_PINS) {
        set edges [get_timing_edges -from [get_pins $name/$clock_pin] -to $pin]
        if { [llength $edges] } {
          lappend trees $clock_pin
        }
      }
    }
    set trees [expr {[llength $trees] ? [join $trees ,] : "-"}]
    puts $output [format "%s/%s %s %s %s %d %s" $name $port $direction {*}$figures [llength $ends] $trees]
  }
}

# The view puts every register at the mean latency behind its clock pin, so
# a crossing path can differ from flat timing by up to the spread of the
# channel's tree behind that pin, which only the flat session sees. Each
# tree carries its own clock in functional mode, where it is measured.
proc arrival { pin side } {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $side]
  if { $path eq "NULL" || $path eq "" } {
    return ""
  }
  return [list [lindex [path_clock $path] 0] [path_latency $path]]
}

if { $view eq "flat" && $::env(CHECKS_MODE) eq "func" } {
  set registers [all_registers -clock_pins]
  foreach instance $instances {
    set name [get_full_name $instance]
    foreach clock_pin $::env(CHECKS_MODEL_CLOCK_PINS) {
      set roots {}
      set leaves [[get_pins $name/$clock_pin] connected_pin_iterator]
      while { [$leaves has_next] } {
        set leaf [$leaves next]
        if { [string match "$name/*" [get_full_name $leaf]] && ![$leaf is_hierarchical] && [$leaf is_load] } {
          lappend roots $leaf
        }
      }
      $leaves finish
      if { ![llength $roots] } {
        error "no load of $name/$clock_pin inside the channel"
      }
      set root_early ""
      set root_late ""
      foreach root $roots {
        lassign [arrival $root min] clock early
        lassign [arrival $root max] clock late
        if { $early eq "" || $late eq "" } {
          error "no clock at [get_full_name $root]"
        }
        if { $root_early eq "" || $early < $root_early } {
          set root_early $early
        }
        if { $root_late eq "" || $late > $root_late } {
          set root_late $late
        }
      }
      set spread($clock_pin) [list $clock $root_early $root_late "" ""]
    }
    foreach pin $registers {
      if { ![string match "$name/*" [get_full_name $pin]] } {
        continue
      }
      lassign [arrival $pin min] clock early
      lassign [arrival $pin max] clock late
      if { $early eq "" || $late eq "" } {
        continue
      }
      foreach clock_pin [array names spread] {
        lassign $spread($clock_pin) tree root_early root_late least most
        if { $tree ne $clock } {
          continue
        }
        set early [expr {$early - $root_early}]
        set late [expr {$late - $root_late}]
        if { $least eq "" || $early < $least } {
          set least $early
        }
        if { $most eq "" || $late > $most } {
          set most $late
        }
        set spread($clock_pin) [list $tree $root_early $root_late $least $most]
      }
    }
    foreach clock_pin [lsort [array names spread]] {
      lassign $spread($clock_pin) tree root_early root_late least most
      if { $least eq "" } {
        error "no register on $name/$clock_pin"
      }
      puts $output [format "spread %s/%s %.1f %.1f" $name $clock_pin $least $most]
    }
    array unset spread
  }
}
close $output
file rename -force $dump.part $dump
exit 0
