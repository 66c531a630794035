Top, fifth pass
===============

The fifth pass built the top on the fifth pass's channel views (runs/chan_route_5.rst)
in the clean clone of runs/make_signoff_3.rst: synthesis to placement at commit
cabc19d, the tree stage onwards at commit 8070d32, on ten threads. What changed
against the fourth pass (runs/top_route_4.rst):

- the channel's views are timed on the routed wires, so the top's registers are
  balanced to 488.6 ps where the fourth pass's views put the channel's registers
  86 ps later;
- global placement runs without the timing-driven rounds, since with them it
  diverged after the lane ports' region settled and stopped with GPL-0305;
- the top's ``smp_clk`` registers get a tree of their own (``u_halt_sync`` sat on
  one buffer spread over 200 um), the forwarded clocks are left out of the flow's
  repair, timing repair removes no buffer, and the grid memories' clock pins
  carry 25 ps more hold uncertainty in the flow's own session
  (runs/tree_top_17.rst);
- the gated ``core_clk`` tree step of runs/tree_top_16.rst;
- the gearbox's two cycles into ``symbol_bits`` (runs/top_gearbox_5.rst);
- the trunk rule gives M5 its own width with double spacing.

.. code-block:: text

   [INFO FLW-0980] core_clk: trunk of 2 stages over 304 um, 2 splits to 4 partition pins
   [INFO FLW-0982] core_clk: partition pins at 235.1 ps, their registers at 488.6, top registers at 511.6 behind 0 delay stages
   [INFO FLW-0975] core_clk partition pins: 234.6 to 235.0 ps, 0.4 apart, their registers at 488.3 ps by the view
   [INFO FLW-0973] core_clk: 4065 pins, mean 508.8 ps, 443.4 to 530.3 ps, skew with the derates 129.2 ps
   [INFO FLW-0986] core_clk: clock pin slew at most 43.2 ps at g_antenna\[1\].u_grid_reader/access_bank$_DFF_P_/CLK, 0 pins over 45 ps
   [INFO FLW-0973] smp_clk: 144 pins, mean 207.6 ps, 206.1 to 216.1 ps, skew with the derates 29.7 ps
   [INFO RSZ-0032] Inserted 5108 hold buffers.          (tree stage)
   [INFO RSZ-0032] Inserted 500 hold buffers.           (global route)
   [INFO DRT-0199]   Number of violations = 9333.         (detailed route, iterations 0 to 4)
   [INFO DRT-0199]   Number of violations = 1123.
   [INFO DRT-0199]   Number of violations = 518.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - step, slow corner
     - fourth pass
     - fifth pass
   * - global placement
     - 8 minutes, reverted at 0.190 overflow
     - 2 minutes, reverted at 0.108 overflow
   * - tree stage, worst setup and hold after repair
     - -120.0 ps (lanes), -101.5 ps
     - -0.7 ps, +12.1 ps
   * - trunk to the channel pins
     - 239 to 242 ps (routed)
     - 234.6 to 235.0 ps (placement estimate)
   * - top registers against the channels' registers
     - 519 to 640 ps against 569 ps by the view
     - 443 to 530 ps, mean 511.6 ps, against 488.6 ps
   * - global route
     - -124.6 ps setup (phantom lane paths), 11 minutes of repair
     - setup met, hold +11.8 ps after 500 buffers, 35 minutes
   * - detailed route
     - 30 rectangle-only violations on the trunks' M5 after 1 hour 47 minutes
     - 0 violations after 23 minutes on ten threads

With M5 at its own width under the trunk rule, the detailed route converged in
five iterations. The routed top is pictured in ``doc/images/ultx_top.png``.
