set source $::env(ULTX_ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb

set corner $::env(ULTX_ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# The views are timed without the SDC's driving cells, because
# write_timing_model counts a clock port's driver into every arc, and with the
# chains' ports free, so that they carry the scan arcs that the top's shift
# mode times.
set sdc [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $sdc]]
close $sdc
set stripped [open $::env(OBJECTS_DIR)/abstract_$corner.sdc w]
foreach line [split $text "\n"] {
  set line [string trim $line]
  if { ![string match "set_driving_cell*" $line] &&
       ![regexp {^set_case_analysis .*scan_(en|in)} $line] } {
    puts $stripped $line
  }
}
close $stripped
# a placed channel is timed with ideal clocks, a routed one through its tree
set ::clock_tree_built [expr {$source != "3_place"}]
read_sdc $::env(OBJECTS_DIR)/abstract_$corner.sdc
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

if { $source == "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# The mean latency of each tree behind its pin, which the top's tree allows
# for. The top's tree step compares late arrivals at the slow corner, with the
# derate, while mean_clock_arrival is midway between early and late, which
# with derates symmetric about one is the figure without them: the file gives it
# times the late derate. With the midway figure the top's registers were aimed
# about 13 ps before the channels' (make_signoff_6: 253.6 ps midway, 265.9 ps
# late mean behind the pin in place, 253.6 x 1.05 = 266.3 ps).
set late_derates [regexp -all -inline -line {^set_timing_derate -late ([0-9.]+)$} $text]
if { [llength $late_derates] != 2 } {
  error "the SDC gives [expr {[llength $late_derates] / 2}] plain late derates, not one"
}
set late_derate [lindex $late_derates 1]
set latency [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${corner}_latency.tcl w]
puts $latency "set partition_latency \[dict create\
  core_clk [format %.1f [expr {[mean_clock_arrival core_clk] * $late_derate}]]\
  smp_clk [format %.1f [expr {[mean_clock_arrival smp_clk] * $late_derate}]]\]"
close $latency

# The chains' input lockup latches, each with the scan input that feeds it and
# the clock of its tree, read before the timing model moves the SDC aside.
set lockups {}
# The tree step's own leaf buffers of late latches take the latch's name
# with _leaf added, so the names are matched whole.
foreach latch [get_cells -quiet scan_lockup_in_*] {
  if { ![regexp {^scan_lockup_in_([0-9]+)$} [get_full_name $latch] -> index] } {
    continue
  }
  set port [get_ports -quiet "scan_in\[$index\]"]
  set clocks [get_property [get_pins [get_full_name $latch]/CLK] clocks]
  if { [llength $port] != 1 || [llength $clocks] != 1 } {
    error "[get_full_name $latch]: [llength $port] scan inputs and [llength $clocks] clocks, not one of each"
  }
  lappend lockups [get_full_name $latch] [get_full_name $port] [get_full_name $clocks]
}
set chains [llength [get_ports -quiet {scan_in[*]}]]
if { [llength $lockups] != 3 * $chains } {
  error "[expr {[llength $lockups] / 3}] input lockup latches for $chains chains"
}

set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $view

# write_timing_model ends a setup arc at a latch's D as if the latch captured
# there on its opening edge. A chain's input lockup latch opens on the rising
# edge of its tree, the same edge as the register behind it, so in place the
# shift data arrive while it is open and pass on to that register, where flat
# timing judges them; the arc then leaves out the latch's D to Q, the wire and
# buffers to the register, the register's setup and the clock between them.
# Each scan input's setup arc is therefore written again with the margin that
# write_timing_model takes (data delay, less the clock's latency at the
# capturing pin, plus the check's margin, without derates), measured to the
# register behind the latch with the latch held open. The same measure with
# the latch left alone must give the arcs that write_timing_model wrote, or
# the stage stops. Hold arcs stay as written: a hold path ends at the latch.
# The view still has no check at the latch's closing edge, which flat timing
# makes as the latch's borrow limit.
proc setup_margins { port clock {ends_var ""} } {
  if { $ends_var ne "" } {
    upvar 1 $ends_var ends
  }
  set ends {}
  set margins {}
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
  foreach rf {rise fall} {
    set worst ""
    foreach path_end [find_timing_paths -${rf}_from [get_ports $port] -path_delay max \
                        -group_path_count 1000 -endpoint_path_count 1] {
      lappend ends [get_full_name [$path_end pin]]
      set margin [expr {[$path_end data_arrival_time] - [$path_end target_clk_delay] + [$path_end margin]}]
      if { $worst eq "" || $margin > $worst } {
        set worst $margin
      }
    }
    if { $worst eq "" } {
      error "no setup path from $port"
    }
    lappend margins [expr {$worst * 1e12}]
  }
  unset_input_delay -clock [get_clocks $clock] [get_ports $port]
  return $margins
}

proc setup_arc { text port clock } {
  set pin_start [string first "pin(\"$port\") \{" $text]
  if { $pin_start < 0 } {
    error "the view has no pin $port"
  }
  set pin_end [string first "\n    pin(" $text [expr {$pin_start + 1}]]
  if { $pin_end < 0 } {
    set pin_end [string first "\n    bus(" $text [expr {$pin_start + 1}]]
  }
  if { $pin_end < 0 } {
    set pin_end [string length $text]
  }
  set pattern [string map [list @CLOCK@ $clock] {timing\(\) \{\s*related_pin : "@CLOCK@";\s*timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);}]
  set found [regexp -all -indices -inline $pattern [string range $text $pin_start $pin_end]]
  if { [llength $found] != 3 } {
    error "the view has [expr {[llength $found] / 3}] setup arcs from $port to $clock, not one"
  }
  set arc {}
  foreach range [lrange $found 1 2] {
    lassign $range first last
    lappend arc [expr {$pin_start + $first}] [expr {$pin_start + $last}]
  }
  return $arc
}

# write_timing_model times without the SDC's derates, and so does this measure
unset_timing_derate
set stream [open $view]
set text [read $stream]
close $stream
set written {}
foreach {latch port clock} $lockups {
  lassign [setup_arc $text $port $clock] rise_first rise_last fall_first fall_last
  set view_margins [list [string range $text $rise_first $rise_last] [string range $text $fall_first $fall_last]]
  set own_margins [setup_margins $port $clock ends]
  if { [lsort -unique $ends] ne "$latch/D" } {
    error "$port: setup paths end at [lsort -unique $ends], not at $latch/D"
  }
  foreach view_margin $view_margins own $own_margins {
    if { abs($view_margin - $own) > 0.05 } {
      error "$port: the setup margin measured to the latch is $own ps, the view has $view_margin ps"
    }
  }
  lappend written $latch $port $clock $view_margins
}
set_case_analysis 1 [get_pins [lmap {latch port clock margins} $written {string cat $latch /CLK}]]
# from the end of the file, so that earlier ranges stay where they are
set edits {}
foreach {latch port clock view_margins} $written {
  set through [setup_margins $port $clock ends]
  if { [lsearch -exact $ends $latch/D] >= 0 } {
    error "$port: with $latch held open a setup path still ends at its D"
  }
  lassign [setup_arc $text $port $clock] rise_first rise_last fall_first fall_last
  lappend edits [list $rise_first $rise_last [format %.5f [lindex $through 0]]] \
    [list $fall_first $fall_last [format %.5f [lindex $through 1]]]
  puts [format "%s setup to %s through %s: %.1f/%.1f ps, was %.1f/%.1f ps at the latch" \
          $port $clock $latch {*}$through {*}$view_margins]
}
foreach edit [lsort -integer -decreasing -index 0 $edits] {
  lassign $edit first last value
  set text [string replace $text $first $last $value]
}
set stream [open $view.part w]
puts -nonewline $stream $text
close $stream
file rename -force $view.part $view

if { $corner == "fast" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
