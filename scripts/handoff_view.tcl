if { ![file readable $::env(HANDOFF_ODB)] } {
  error "missing input $::env(HANDOFF_ODB)"
}
read_db $::env(HANDOFF_ODB)

if { [info exists ::env(HANDOFF_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF).part
  file rename -force $::env(HANDOFF_LEF).part $::env(HANDOFF_LEF)
  exit 0
}

set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# The view is timed without the SDC's driving cells, because
# write_timing_model counts a clock port's driver into every arc.
set source [open $::env(HANDOFF_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set stripped_sdc $::env(HANDOFF_WORK)/[file rootname [file tail $::env(HANDOFF_SDC)]]_$corner.sdc
set stripped [open $stripped_sdc w]
foreach line [split $text "\n"] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $stripped $line
  }
}
close $stripped
set ::clock_tree_built 1
read_sdc $stripped_sdc
set_propagated_clock [all_clocks]

read_spef $::env(HANDOFF_SPEF)
set_clock_latency -source 0 [all_clocks]

set view $::env(HANDOFF_LIB)
write_timing_model -library_name $::env(HANDOFF_DESIGN)_$corner -cell_name $::env(HANDOFF_DESIGN) $view.part
file rename -force $view.part $view
exit 0
