make signoff from a clean checkout: release 1.0
===============================================

``make signoff FLOW_CORES=10 SIGNOFF_RUN_JOBS=5 TOP_SIGNOFF_RUN_JOBS=11``,
then ``make handoff``, in one shell, on a fresh clone of commit a5c22f9 with an
empty ``build/`` and an empty environment (``env -i`` with only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and an empty ``HOME``). The clone
stood beside the locked limits, so ``lock`` compared them at both levels. The
clone was not moved and nothing was run in it by hand until both commands had
ended.

Two earlier starts of this run were stopped in the channel's flow and their
``build/`` emptied: one at ed976a9, whose ECO hold margin put no cell on the
path it was for (eco_top_9 in runs/top_eco_2.rst), and one at fba50ec, before
the clock check was corrected (runs/clock_check_1.rst).

.. list-table::
   :header-rows: 1

   * - time
     - step
   * - 20:48
     - start
   * - 21:29
     - channel routed, final stage, GDS and the three timing views written; the
       channel's sign-off run starts beside the top's flow
   * - 21:42
     - the top's tree step ends
   * - 21:53
     - the channel's sign-off run ends: SIGNOFF PASS
   * - 22:31
     - the top routed to 0 violations
   * - 22:53
     - the top's ECO stage ends: 63 cells resized and one delay cell added
       ahead of ``u_frontend/u_gearbox/push``, routed to 0 violations (9,517,
       1,086, 509, 3, 0), setup +3.63 ps and hold +3.85 ps after the route,
       the same as eco_top_10 to the digit
   * - 22:55
     - final database and GDS; the top's sign-off run starts beside
       ``make checks``, ``make scan-shift`` and ``make xcheck``
   * - 23:33
     - ``make signoff`` ends (2 h 45 min) and fails, because ``make checks``
       fails on the clock check alone; ``make handoff`` starts
   * - 23:35
     - ``make handoff``: HANDOFF PASS, 32 views in ``build/handoff``, in 2 minutes

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ultx_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ultx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` was not applicable at either level, because the run wrote its
figures (``runs/signoff.csv``, committed with this record). The channel's
figures equal runs/make_signoff_4.rst's in every digit. The top's, slow corner
(SS) unless marked:

.. list-table::
   :header-rows: 1

   * - item
     - runs/make_signoff_4.rst
     - this run
   * - functional setup
     - +6.1 ps; fast +10.5 ps
     - +3.6 ps; fast +9.5 ps
   * - functional hold
     - +13.9 ps; fast +7.6 ps
     - +14.6 ps; fast +5.4 ps
   * - shift hold
     - +30.6 ps; fast +0.5 ps at ``u_gearbox/push``
     - +32.3 ps; fast +5.4 ps
   * - slew, worst pin
     - 315.4 ps at ``u_regs/_5525_/A``
     - 314.3 ps at the same pin, against 320 ps
   * - clock pin slew, typical
     - 32.4 ps
     - 32.6 ps
   * - static IR drop
     - 1.40%
     - 1.40%
   * - DRC
     - pass, 360 of 1,800 windows
     - pass, 360 of 1,800 windows; 148,753 markers in the 18 rules that
       stock blocks break too, not judged
   * - mutants
     - 27 of 30, 19 of 20
     - 27 of 30 (one more proved equivalent), 19 of 20; the same survivors
   * - cells, area
     - 36,043 synthesized; die 179,389 um2
     - the same

Project checks
--------------

``make checks`` in the same run, on the final layouts of both levels:

.. code-block:: text

   FLAT TIMING PASS
   CLOCKS FAIL
   LANES PASS
   SHIFT EXCEPTIONS PASS
   MODEL CHECK PASS
   SLVT PASS
   FLOORPLAN TARGETS PASS

``make scan-shift``: SCAN SHIFT PASS. ``make xcheck``: XCHECK PASS, 20,135
cycles.

.. list-table::
   :header-rows: 1

   * - check
     - figures
   * - flat timing
     - setup +3.6 ps (slow), +9.5 ps (fast); hold +8.5 and +1.2 ps; shift hold
       +32.3 and +5.9 ps (runs/checks_6.rst: shift hold -0.8 ps fast)
   * - ``core_clk``
     - insertion 541.9 ps (slow), 358.1 ps (fast); skew 142.3 ps (slow) and
       102.6 ps (fast) against 100 ps: FAIL, ``u_chan0/scan_lockup_in_1``
       against ``u_frontend/u_precoder/phase_3``; inside each channel 107.7 to
       107.8 ps with OCV against the plan's 50 ps; the trunk reaches the channel
       pins at 232.0 to 234.7 ps, 2.7 ps apart
   * - ``smp_clk``
     - insertion 366.2 ps; skew in each channel 66.4 to 66.6 ps (slow) and 39.6
       to 39.8 ps (fast) against 80 ps
   * - lanes
     - every bit within -47.4 and -0.9 ps (slow) and -22.2 and +0.5 ps (fast)
       of its ``fwd_clk`` falling edge, window -62 to +10 ps; ``fwd_clk``
       spread 28.0 ps (slow), 14.1 ps (fast) against 150 ps
       (doc/lane_skew.rst)
   * - channel timing views against flat timing
     - largest difference +97.1 ps against a tolerance of 110.6 ps (shift mode,
       slow, ``u_chan0/scan_in[3]`` setup); 616 functional and 392 shift
       figures a corner, none beyond its tolerance
   * - SLVT share
     - 0% of 270,034 cells
   * - utilization, aspect ratio
     - channel 54.2% and 1.291:1, top 54.4% and 1.389:1 (band 1.17 to 1.43)

Release
-------

Both levels give SIGNOFF PASS, and every project check passes but the clock
check's ``core_clk`` skew. The design is therefore not signed off, and neither
level was run with ``--release``. Release 1.0 is commit a5c22f9 with the
databases of this run. The ``core_clk`` skew stays on the pending list with its
attempts (runs/tree_chan_8.rst, runs/tree_top_16.rst to runs/tree_top_18.rst,
runs/tree_chan_24.rst).
