Project checks, clean-clone run
===============================

``make checks``, ``make scan-shift`` and ``make xcheck`` on the routed levels of
runs/make_signoff_4.rst, with the top after its ECO stage, in that run's clone
at commit c0b598a, flat with both netlists and their SPEF, one session a mode
and corner.

.. code-block:: text

   FLAT TIMING FAIL
   CLOCKS FAIL
   LANES PASS
   SHIFT EXCEPTIONS PASS
   MODEL CHECK PASS
   SLVT PASS
   FLOORPLAN TARGETS PASS
   SCAN SHIFT PASS
   XCHECK PASS  20135 cycles checked in 7.3 s

.. list-table::
   :header-rows: 1

   * - figure, slow corner unless marked
     - limit or budget
     - fifth pass (runs/checks_5.rst)
     - this run
   * - flat setup, functional
     - 0
     - -11.1 ps; fast +10.6 ps
     - +6.1 ps; fast +10.5 ps
   * - flat hold, functional
     - 0
     - +8.5 ps; fast +1.2 ps
     - +8.5 ps; fast +0.1 ps
   * - flat shift hold
     - 0
     - +32.0 ps; fast +3.4 ps
     - +25.8 ps; fast -0.8 ps at ``u_frontend/u_gearbox/push/D``
   * - ``core_clk`` insertion
     - 600 ps (plan 500 ps)
     - 541.2 ps; fast 358.7 ps
     - 541.7 ps; fast 358.9 ps
   * - ``core_clk`` skew, flat
     - 100 ps (plan 90 ps)
     - 158.5 ps; fast 112.3 ps
     - 157.5 ps; fast 111.6 ps
   * - top pin to each channel's ``core_clk`` pin
     - 200 ps, the four within 15 ps
     - 232.3 to 235.0 ps
     - 232.7 to 235.3 ps
   * - channel pin to its registers, mean; skew with OCV
     - 280 ps; 50 ps
     - 265.3 to 265.5 ps; 140.1 to 140.4 ps
     - 265.3 to 265.5 ps; 140.0 to 140.4 ps
   * - ``smp_clk`` insertion
     - 600 ps
     - 366.0 ps
     - 366.1 ps; fast 225.3 ps
   * - ``smp_clk`` skew in each channel
     - 80 ps
     - 89.5 to 89.7 ps; fast 52.4 to 52.7 ps
     - 89.5 to 89.7 ps; fast 52.4 to 52.7 ps
   * - lane bits against their ``fwd_clk`` fall
     - -62 to +10 ps
     - -48.1 to -1.9 ps; fast -23.2 to -0.6 ps
     - -48.1 to -1.9 ps; fast -23.2 to -0.5 ps
   * - ``fwd_clk`` spread
     - 150 ps
     - 28.0 ps; fast 14.6 ps
     - 28.0 ps; fast 14.5 ps
   * - channel view against flat timing
     - tolerance per tree
     - fails in shift mode (no scan arcs)
     - passes, largest +99.3 ps against 110.6 ps (shift, ``scan_in[3]``)

Causes, as read. The ECO stage met the top's setup, and the project's flat
timing now misses only shift-mode hold at the fast corner, by 0.8 ps at one
gearbox register, on the path from ``s_axis_tvalid``. The top's own sign-off
reads the same path at +0.5 ps through the channel views. Flat timing reads
hold 1.3 ps worse there, and the ECO stage repairs no hold at the top, so
nothing kept a margin on it. The clock figures are those of the fifth pass,
since the trees were not changed: the ``core_clk`` skew pairs the top's input
lockup latch ``scan_lockup_in_16`` (541.7 ps) with an early precoder register
(``phase_3``), and the ``smp_clk`` skew pairs each channel's input lockup latch
with the crossing FIFO's head register.
