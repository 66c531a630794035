Project checks, fifth pass
==========================

``make checks``, ``make scan-shift`` and ``make xcheck`` on the fifth pass's routed
levels (runs/chan_route_5.rst, runs/top_route_5.rst), in the clean clone of
runs/make_signoff_3.rst at commit 8070d32, flat with both netlists and their
SPEF, one session a mode and corner.

.. code-block:: text

   FLAT TIMING FAIL
   CLOCKS FAIL
   LANES PASS
   SHIFT EXCEPTIONS PASS
   MODEL CHECK FAIL
   SLVT PASS
   FLOORPLAN TARGETS PASS
   SCAN SHIFT PASS
   XCHECK PASS  20135 cycles checked in 7.9 s

.. list-table::
   :header-rows: 1

   * - figure, slow corner unless marked
     - limit or budget
     - fourth pass
     - fifth pass
   * - ``core_clk`` insertion
     - 600 ps (plan 500 ps)
     - 677.8 ps; fast 462.8 ps
     - 541.2 ps; fast 358.7 ps
   * - ``core_clk`` skew, flat
     - 100 ps (plan 90 ps)
     - 269.7 ps; fast 191.1 ps
     - 158.5 ps; fast 112.3 ps
   * - top pin to each channel's ``core_clk`` pin
     - 200 ps, the four within 15 ps
     - 238.9 to 242.3 ps
     - 232.3 to 235.0 ps, 2.7 ps apart
   * - channel pin to its registers, mean; skew with OCV
     - 280 ps; 50 ps
     - 255.0 ps; 146.9 ps
     - 265.3 to 265.5 ps; 140.1 to 140.4 ps
   * - ``smp_clk`` insertion
     - 600 ps
     - 421.4 ps
     - 366.0 ps
   * - ``smp_clk`` skew in each channel
     - 80 ps
     - 112.4 to 115.9 ps; fast 66.4 to 70.7 ps
     - 89.5 to 89.7 ps; fast 52.4 to 52.7 ps
   * - flat setup, functional
     - 0
     - -74.0 ps (gearbox)
     - -11.1 ps (14 precoder endpoints); fast +10.6 ps
   * - flat hold, functional
     - 0
     - -16.9 ps; fast -42.2 ps
     - +8.5 ps; fast +1.2 ps
   * - flat shift setup and hold
     - 0
     - hold -107.1 ps (lane pins)
     - met; hold +32.0 ps, fast +3.4 ps
   * - lane bits against ``fwd_clk`` falling
     - -62 to +10 ps
     - -48.4 to -1.1 ps; fast -23.3 to +0.5 ps
     - -48.1 to -1.9 ps; fast -23.2 to -0.6 ps
   * - ``fwd_clk`` spread
     - 150 ps
     - 28.5 ps; fast 14.0 ps
     - 28.0 ps; fast 14.6 ps
   * - channel view against flat, functional
     - the tree's spread plus the edge allowance
     - beyond at 4 (slow) and 122 (fast) figures, views on placement estimates
     - within at all 616 figures, largest +79.6 ps (slow, 42% of its tolerance)
   * - channel view against flat, shift mode
     - as above
     - no ``scan_in`` arcs
     - no ``scan_in`` arcs (32 figures found only flat); the rest within 21%
   * - SLVT share
     - 32%
     - 0%
     - 0%
   * - utilization; aspect
     - 52% within 3 points; 1.3:1
     - 54.8% and 54.6%; 1.29 and 1.39
     - 54.2% and 54.4%; 1.291 and 1.389
   * - scan shift
     - every chain
     - placed levels only
     - every chain of both routed levels

Causes, as read. The flat setup miss is the top's precoder, between two gated
branches 96 ps apart (runs/top_signoff_5.rst). The ``core_clk`` skew pairs a
late channel lockup latch (``u_chan0/scan_lockup_in_1``, 541.2 ps) with an early
precoder register (``phase_3``); the channel's own branches spread 140 ps with
OCV, their latest at the heavy gates' end of the size lists
(runs/tree_chan_8.rst). The ``smp_clk`` skew pairs the chain's input lockup
latch with the crossing FIFO's head register. The channel's view is written from
the functional constraints, which hold ``scan_en`` and ``scan_in`` at 0, so it has
no arcs from the scan inputs and the top's shift-mode timing through the view
does not see them; the flat checks time them and pass.
