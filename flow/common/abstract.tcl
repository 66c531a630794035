read_db $::env(RESULTS_DIR)/3_place.odb

set corner $::env(ULTX_ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# The views are timed without the SDC's driving cells, because
# write_timing_model counts a clock port's driver into every arc.
set source [open $::env(RESULTS_DIR)/3_place.sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set stripped [open $::env(OBJECTS_DIR)/abstract_$corner.sdc w]
foreach line [split $text "\n"] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $stripped $line
  }
}
close $stripped
read_sdc $::env(OBJECTS_DIR)/abstract_$corner.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
