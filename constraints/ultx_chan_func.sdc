# core_clk
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# smp_clk
create_clock -name smp_clk -period 2034 [get_ports smp_clk]
set_clock_uncertainty -setup 60 [get_clocks smp_clk]
set_clock_uncertainty -hold 8 [get_clocks smp_clk]

# functional mode
# scan_en low makes every flop take D
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival core_clk]
set smp [at_mean_arrival smp_clk]

# read bus and credit
set_input_delay {*}$core -max 560 [get_ports {gin_data[*] gin_first gin_long_cp gin_valid}]
set_input_delay {*}$core -min 0 [get_ports {gin_data[*] gin_first gin_long_cp gin_valid}]
set_output_delay {*}$core -max 560 [get_ports gin_credit]
set_output_delay {*}$core -min 0 [get_ports gin_credit]

# strobe control
set_input_delay {*}$smp -max 560 [get_ports {sym_strobe sym_skip}]
set_input_delay {*}$smp -min 0 [get_ports {sym_strobe sym_skip}]
set_output_delay {*}$smp -max 560 [get_ports {lane_busy lane_ready}]
set_output_delay {*}$smp -min 0 [get_ports {lane_busy lane_ready}]

# lane
# The lane port at the top captures each bit after up to 250 um of corridor,
# about 200 ps with repeaters at the slow corner (a west lane's bit took 182 ps
# from the channel's pin to the top's in the third pass), plus 40 ps of setup
# and 60 ps of skew between the channel's smp_clk tree and the lane port's leaf.
set lane [get_ports {lane_data[*] lane_frame}]
set_output_delay {*}$smp -max 300 $lane
set_output_delay {*}$smp -min 0 $lane

# scan chains
# the chains carry nothing while scan_en is low, so their inputs are held here
# and shift mode times them against scan_clk
set_case_analysis 0 [get_ports {scan_in[*]}]
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set smp_chains [get_ports {scan_out[3]}]
set_output_delay {*}$core -max 1500 $core_chains
set_output_delay {*}$core -min 0 $core_chains
set_output_delay {*}$smp -max 1500 $smp_chains
set_output_delay {*}$smp -min 0 $smp_chains

# chain outputs are tied low until the chains are stitched
set chain_outputs {}
foreach port [get_ports {scan_out[*]}] {
  set net [get_nets -quiet [get_full_name $port]]
  if { $net eq "" } {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if { [sta::pin_sim_logic_value $driver] eq "X" } {
      lappend chain_outputs $port
    }
  }
}
if { [llength $chain_outputs] } {
  # a chain output is read only in shift mode, so functional mode drops its
  # setup check and keeps its hold check
  set_false_path -setup -to $chain_outputs
}

# resets
set resets [get_ports {core_rst_n smp_rst_n}]
# both resets are asynchronous, so they are bounded from the pin instead of timed
# against a clock
set_max_delay 800 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# crossings between core_clk and smp_clk
set first_stages [get_pins {*stage1*/D}]
# Gray pointers, the discard toggle and each domain's reset seen by the other
# enter a synchronizer, so the path into its first stage is bounded to keep the
# bits of a pointer within one write cycle of each other
set_max_delay 800 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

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
