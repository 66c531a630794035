Top sign-off, first whole run
=============================

``signoff run signoff/ultx_top.toml -j 6 --record`` on the routed top of
``top_route_1``, with the routed channel's views and GDS, from a checkout of
commit a557621 (the RTL of 5307520), took 46 minutes, 36 of them in DRC. It
ended in SIGNOFF FAIL with 18 checks passed, and wrote the run's figures to
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL ultx_top (not signed off): 18 passed; failed: coverage, gatesim, macros,
   grid, ir, slack, clocks, electrical, levels; open: bench, mutants
   figures: synth_cells=35713 die_area_um2=1.7939e+05 core_area_um2=1.7754e+05
   cell_area_um2=5420.7 wire_length_um=2.6599e+05 power_mw=350.02 period_ns=0.941
   setup_slack_ns=-0.14333 hold_slack_ns=-0.17247

Passed: lock, design, placement, size, structure, crossings, equiv, rtl,
routing, lvs, constrained, exceptions, sdc, power (350 mW with the four
channels), corners, parasitics, drc (360 of 1,800 windows; 127,198 markers in
rules that stock blocks break, not judged) and goals.

.. list-table::
   :header-rows: 1

   * - check
     - failure
     - cause and next step
   * - slack
     - lanes: setup -143 ps, hold -8 ps; one grid reader path -38 ps; hold
       -27 ps at 55 scan inputs (fast); shift hold -172 ps at the strobe
       toggles' synchronizer
     - lane routes of unequal length (``top_route_1``); skew between branches of
       the top's tree; shift mode clocks both trees from ``scan_clk``
   * - clocks
     - port registers 70 ps from the mean on ``core_clk`` (26 of 144)
     - the top's tree spreads over gated and ungated branches
   * - electrical
     - 2.6 ns slew at the clock muxes' ``test_mode`` inverters; ``scan_in[7]``
       and ``[15]`` at 102 fF; 20 ``scan_in`` ports without a buffer
     - ``test_mode`` and the partitions' ``scan_in`` are now buffered at the
       tree stage and in the scan script (second pass)
   * - grid, ir
     - 544 supply pins of the lane repeaters on no net
     - supplies are now connected before cells are kept from repair
   * - macros
     - the channel's LEF differs from the one the top was placed with
     - the top was placed on the channel's placement views; the second pass
       places it on the routed channel's LEF
   * - gatesim
     - ``stalls`` (RTL fault, corrected in f343691); ``registers`` on the final
       netlist, where ``reg_rdata`` moves in shift mode
     - the bench no longer judges register outputs in shift mode
   * - coverage, bench, mutants
     - ``stalls``
     - corrected in f343691
   * - levels
     - the channel's report is older than the RTL
     - both levels are judged again on the frozen RTL
