# scan_clk
# the top's clock muxes pass scan_clk to both clock pins in shift mode, so one
# clock stands on both and every chain shifts on it
create_clock -name scan_clk -period 5000 [get_ports {core_clk smp_clk}]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# scan_en high makes every flop take its scan input
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memory views are typical only, so they carry 10%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64
  */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {lane_data[*] lane_frame}]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# every other pin
set inputs [get_ports {gin_data[*] gin_first gin_long_cp gin_valid sym_strobe sym_skip scan_in[*]}]
set outputs [get_ports {gin_credit scan_out[*]}]
set_input_delay {*}$scan -max 1500 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 1500 $outputs
set_output_delay {*}$scan -min 0 $outputs

# resets
set resets [get_ports {core_rst_n smp_rst_n}]
# both resets are asynchronous, so they are bounded from the pin instead of timed
# against a clock
set_max_delay 800 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# synchronizers
set sync_first_stages [get_pins {*_sync/stage1*/D}]
# In shift mode scan_clk reaches smp_clk about 200 ps after core_clk at the
# top, which the one clock here does not show. A first stage is no scan flop,
# and its output reaches only the D pin of the next stage, which takes its
# scan input while scan_en is 1, so its value is never used in shift mode and
# its hold is not checked there (make check-shift-exceptions proves this
# fanout on the netlist).
set_false_path -hold -to $sync_first_stages

# lane outputs
set lane_outputs [get_ports {lane_data[*] lane_frame lane_busy lane_ready}]
# At the top every lane output reaches only D pins of flops of the lane ports
# and the strobe control, which take their scan inputs while scan_en is 1, so
# no clock captures it in shift mode. It is bounded like the resets instead,
# with no hold check (make check-shift-exceptions proves this fanout on the
# top's netlist).
set_max_delay 800 -ignore_clock_latency -to $lane_outputs
set_false_path -hold -to $lane_outputs

# spare cells
# The floorplan adds them, so a synthesized netlist has none. A metal-only
# change keeps the name of a spare that it puts to use, so a spare counts as
# free by its connections: every input on a spare tie-low net, but for a
# spare flop's clock, which is on the tree so that a change finds it at its
# branch's arrival, and no output that drives a load.
set spares [get_cells -quiet spare_*]
if { [llength $spares] } {
  set spare_ties [get_cells -quiet -filter "ref_name =~ TIELO*" spare_*]
  set spare_tie_nets {}
  foreach spare $spare_ties {
    foreach spare_pin [get_pins -of_objects $spare -filter "direction == output"] {
      lappend spare_tie_nets [get_full_name [get_nets -of_objects $spare_pin]]
    }
  }

  set free_spares $spare_ties
  foreach spare $spares {
    set spare_free [expr {![string match TIELO* [get_property $spare ref_name]]}]
    foreach spare_pin [get_pins -of_objects $spare] {
      set spare_net [get_nets -quiet -of_objects $spare_pin]
      set spare_direction [get_property $spare_pin direction]
      if { $spare_direction eq "output" && $spare_net ne "NULL" &&
           [llength [get_pins -of_objects $spare_net]] + [llength [get_ports -quiet -of_objects $spare_net]] > 1 } {
        set spare_free 0
      }
      if { $spare_direction eq "input" && ![get_property $spare_pin is_register_clock] &&
           ($spare_net eq "NULL" || [get_full_name $spare_net] ni $spare_tie_nets) } {
        set spare_free 0
      }
    }
    if { $spare_free } {
      lappend free_spares $spare
    }
  }
  # free spares and the tie cells only: tied inputs and open outputs carry
  # no path, and a spare in use is timed as any other cell
  set_disable_timing $free_spares
}
