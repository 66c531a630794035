Top sign-off, second pass
=========================

``signoff run signoff/ultx_top.toml -j 6 --record`` on the top of
``top_route_2`` (frozen RTL, flow of commit 89e66cf) with the channel of
``chan_eco_2`` took 50 minutes, 36 of them in DRC. It ended in SIGNOFF FAIL with
20 checks passed; the failures of coverage, grid and clocks were only pending
rows of the first run under which nothing fails any more.

.. code-block:: text

   SIGNOFF FAIL ultx_top (not signed off): 20 passed; failed: coverage, grid, slack, clocks;
   open: gatesim, macros, ir, electrical, levels
   figures: synth_cells=35739 cell_area_um2=5393.3 wire_length_um=2.6656e+05
   power_mw=350.38 setup_slack_ns=-0.12154 hold_slack_ns=-0.11271

Passed: lock, design, size, structure, placement, crossings, equiv, rtl,
parasitics, corners, bench (all twelve runs), mutants, constrained, exceptions,
sdc, power, routing, lvs, drc (360 of 1,800 windows; 155,849 markers in rules
that stock blocks break, not judged) and goals.

.. list-table::
   :header-rows: 1

   * - check
     - first pass (top_signoff_1)
     - second pass
   * - functional setup, slow
     - -143 ps (lanes), -38 ps (grid reader)
     - -122 ps (west lanes); every core path met
   * - functional hold, slow / fast
     - -13 / -27 ps (55 scan inputs)
     - -1.5 ps (2 scan inputs) / -7 ps (9 grid memory inputs)
   * - shift-mode hold
     - -172 ps (strobe synchronizer)
     - -113 ps (``scan_in[16]`` into its chain)
   * - clocks (port register skew)
     - 70 ps at 26 of 144
     - pass
   * - electrical
     - 2.6 ns at the clock muxes' test_mode, 20 unbuffered scan_in
     - 9 pins over 320 ps (a grid reader input 492 ps, one scan_in buffer 406 ps)
   * - grid, LVS
     - 544 supply pins on no net; LVS pass
     - pass; pass
   * - IR drop
     - not computed
     - 4.68% on VSS, 3.28% on VDD (limit 1.5%)
   * - gatesim
     - stalls; reg_rdata in shift mode
     - reg_ack in shift mode (the bench now sets the port aside in shift mode)
   * - DRC
     - pass
     - pass

The drop is the top's own grid: its M7 straps stand 10.8 um apart and carry
the four channels' 280 mW from pins along the die's edges; the worst point is
at the east lanes' repeaters. The lanes' miss is the corridor route of the west
lanes (``checks_2``).
