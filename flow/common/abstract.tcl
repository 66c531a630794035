set source $::env(ULTX_ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb

set corner $::env(ULTX_ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# The views are timed without the SDC's driving cells, because
# write_timing_model counts a clock port's driver into every arc.
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set stripped [open $::env(OBJECTS_DIR)/abstract_$corner.sdc w]
foreach line [split $text "\n"] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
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

# the mean latency of each tree behind its pin, which the top's tree allows for
set latency [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${corner}_latency.tcl w]
puts $latency "set partition_latency \[dict create\
  core_clk [format %.1f [mean_clock_arrival core_clk]]\
  smp_clk [format %.1f [mean_clock_arrival smp_clk]]\]"
close $latency

# The forwarded clock is left to the top, which defines it on its own pins.
# As a clock of the view it would be its own master, with no arc from smp_clk.
delete_generated_clock [get_clocks fwd_clk]
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $view

# write_timing_model gives a clock-to-output arc with a table for each edge,
# half of them empty. With the sample clock taken as data, the same path comes
# out as the inverting arc that the top's generated clocks need, and that pin
# of the second view replaces the pin of the first.
delete_clock [get_clocks smp_clk]
set through $::env(OBJECTS_DIR)/abstract_${corner}_through.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $through

proc pin_group { text pin } {
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    utl::error FLW 961 "pin $pin not in the timing model"
  }
  set depth 0
  for { set i [string first "\{" $text $start] } { $i < [string length $text] } { incr i } {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if { $depth == 0 } {
          return [list $start $i]
        }
      }
    }
  }
  utl::error FLW 962 "pin $pin has no end in the timing model"
}

set pin fwd_clk
foreach file [list $view $through] {
  set source [open $file]
  dict set texts $file [read $source]
  close $source
}
lassign [pin_group [dict get $texts $through] $pin] first last
set arc [string range [dict get $texts $through] $first $last]
if { ![string match "*timing_type : combinational;*" $arc] ||
     ![string match "*timing_sense : negative_unate;*" $arc] } {
  utl::error FLW 963 "no inverting arc to $pin in the timing model"
}
lassign [pin_group [dict get $texts $view] $pin] first last
set output [open $view w]
puts -nonewline $output [string replace [dict get $texts $view] $first $last $arc]
close $output
utl::info FLW 964 "$view: $pin by an inverting arc from smp_clk"

if { $corner == "fast" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
