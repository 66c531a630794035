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

set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $view

if { $corner == "fast" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
