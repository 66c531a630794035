# scan_clk
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# test_mode high passes scan_clk onto both trees at the clock muxes and holds every
# fwd_clk low
set_case_analysis 1 [get_ports test_mode]
# scan_en high makes every flop take its scan input
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the grid macro's view is typical only, so it carries 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {lane*_data[*] lane*_frame fwd_clk*}]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# chains, stream and strobe
set inputs [get_ports {scan_in[*] s_axis_tdata[*] s_axis_tvalid s_axis_tlast sym_strobe}]
set outputs [get_ports {scan_out[*] s_axis_tready}]
set_input_delay {*}$scan -max 1500 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 1500 $outputs
set_output_delay {*}$scan -min 0 $outputs

# lanes
# test_mode holds every fwd_clk at 0 through its lane port's gate, so the forwarded
# clocks carry no edge and get no budget here
set forwarded_clocks [get_ports {fwd_clk*}]
set lane_pins [get_ports {lane*_data[*] lane*_frame}]
# With fwd_clk held low the radio captures nothing on the lane pins in shift mode,
# so data and frame get no output budget and no hold check. They are bounded from
# the lane port flops like the register port's outputs instead (make
# check-shift-exceptions proves on the netlist that every fwd_clk is constant 0
# and that only lane port flops launch the lane pins).
set_max_delay 800 -ignore_clock_latency -to $lane_pins
set_false_path -hold -to $lane_pins

# register port
set register_in [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_rdata[*] reg_ack}]
# the handshake has no clock in either mode, so each pin is bounded to its
# capture flop instead
set_max_delay 800 -ignore_clock_latency -from $register_in
set_false_path -hold -from $register_in
# read data and acknowledge are bounded from their flops
set_max_delay 800 -ignore_clock_latency -to $register_out

# resets
set resets [get_ports {core_rst_n smp_rst_n}]
# both resets are asynchronous, so they are bounded from the pin instead of timed
# against a clock
set_max_delay 800 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# synchronizers
set sync_first_stages [get_pins {u_regs/*_sync/stage1*/D u_halt_sync/stage1*/D}]
# In shift mode scan_clk runs both trees, so a register of one domain and the
# first stage of the other domain's synchronizer lie on branches that it
# reaches about 200 ps apart. A first stage is no scan flop, and its output
# reaches only the D pin of the next stage, which takes its scan input while
# scan_en is 1, so its value is never used in shift mode and its hold is not
# checked there (make check-shift-exceptions proves this fanout on the netlist).
set_false_path -hold -to $sync_first_stages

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
