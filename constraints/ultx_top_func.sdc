# core_clk
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# smp_clk and the forwarded clocks
create_clock -name smp_clk -period 2034 [get_ports smp_clk]
foreach lane {0 1 2 3} {
  set gate [get_cells -filter "ref_name =~ NOR*" u_lane_port$lane/u_clock_forward/*]
  # each fwd_clk is its lane port's smp_clk leaf inverted by the port's gate
  create_generated_clock -name fwd_clk$lane -source [get_pins [get_full_name $gate]/A] \
    -divide_by 1 -invert [get_ports fwd_clk$lane]
}
set_clock_uncertainty -setup 60 [get_clocks {smp_clk fwd_clk*}]
set_clock_uncertainty -hold 8 [get_clocks {smp_clk fwd_clk*}]

# functional mode
# test_mode low selects core_clk and smp_clk at the clock muxes and lets fwd_clk run
set_case_analysis 0 [get_ports test_mode]
# scan_en low makes every flop take D
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival core_clk]
set smp [at_mean_arrival smp_clk]

# stream
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max 420 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 420 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# symbol strobe
set_input_delay {*}$smp -max 900 [get_ports sym_strobe]
set_input_delay {*}$smp -min 0 [get_ports sym_strobe]

# lanes
foreach lane {0 1 2 3} {
  set pins [get_ports "lane${lane}_data[*] lane${lane}_frame"]
  set_output_delay -clock fwd_clk$lane -clock_fall -max -70 $pins
  set_output_delay -clock fwd_clk$lane -clock_fall -min 70 $pins
  # data and frame leave on the smp_clk edge that makes their fwd_clk fall, so
  # setup and hold are both checked on that one edge at the pins
  set_multicycle_path -setup 0 -to $pins
  set_multicycle_path -hold -1 -to $pins
}

# register port
set register_in [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_rdata[*] reg_ack}]
# the handshake has no clock, so each pin is bounded to its capture flop instead
set_max_delay 800 -ignore_clock_latency -from $register_in
set_false_path -hold -from $register_in
# read data and acknowledge are bounded from their flops, and read data leaves a
# whole cycle ahead of the acknowledge
set_max_delay 800 -ignore_clock_latency -to $register_out

# scan chains
# the chains carry nothing while scan_en is low, so their inputs are held here
# and shift mode times them against scan_clk
set_case_analysis 0 [get_ports {scan_in[*]}]
# the fourth chain of each channel and the top's last chain shift on smp_clk
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5]
  scan_out[6] scan_out[8] scan_out[9] scan_out[10] scan_out[12] scan_out[13] scan_out[14]
  scan_out[16] scan_out[17] scan_out[18]}]
set smp_chains [get_ports {scan_out[3] scan_out[7] scan_out[11] scan_out[15] scan_out[19]}]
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

# strobe control to the register block
set strobe_sync [get_pins {*u_strobe_sync*stage1*/D}]
# locked and the two event toggles cross from smp_clk through a synchronizer,
# whose first stage is bounded so that the toggles stay within one core cycle
set_max_delay 800 -ignore_clock_latency -to $strobe_sync
set_false_path -hold -to $strobe_sync

# register block to strobe control
set halt_sync [get_pins {u_halt_sync/stage1*/D}]
# the sticky smp_clk reset flag crosses from core_clk through a synchronizer,
# and changes only once between core resets
set_max_delay 800 -ignore_clock_latency -to $halt_sync
set_false_path -hold -to $halt_sync

# gearbox slot sizes
set symbol_bits [get_pins {u_frontend/u_gearbox/symbol_bits*/D}]
# The slot settings change only at a swap, together with the command that
# starts the frontend's setup, and the gearbox first reads its slot sizes when
# that setup ends at least six cycles later. symbol_bits is the product of the
# settings alone, so it gets two cycles, and the chain behind it still settles
# a cycle before it is read. The bench asserts the six cycles on every swap.
set_multicycle_path 2 -setup -to $symbol_bits
set_multicycle_path 1 -hold -to $symbol_bits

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
