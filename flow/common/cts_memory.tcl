# memory clock pins level with their registers
# The builder hangs a memory's clock pin higher in its tree than the
# registers' leaves: the channel's crossing FIFO read its clock 45 ps ahead of
# its registers. Each such pin gets clock buffers beside it, one at a time,
# until it lies within half a buffer's delay of its registers' mean arrival.
set block [ord::get_db_block]
set cell BUFx6f_ASAP7_75t_L
set step 20
foreach clock $::env(ULTX_STOCK_CLOCKS) {
  set registers {}
  set memories {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      lappend memories $name
    } else {
      lappend registers $name
    }
  }
  if { $memories == {} } {
    continue
  }
  set target [mean [timed_arrivals $registers]]

  foreach name $memories {
    set before [late_arrival $name]
    set added 0
    while { [late_arrival $name] < $target - $step / 2.0 && $added < 4 } {
      lassign [iterm_center [sta::sta_to_db_pin [get_pins $name]]] x y
      set buffer_name [string map {/ _} [file dirname $name]]_clock_delay_$added
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      [[sta::sta_to_db_pin [get_pins $name]] getNet] setSigType CLOCK
      estimate_parasitics -placement
      incr added
    }
    utl::info FLW 978 [format "%s: %.1f ps to %.1f ps with %d buffers, registers at %.1f ps" \
      $name $before [late_arrival $name] $added $target]
  }
}
