make signoff from a clean checkout: the top's tree moved as one by its root
=========================================================================

``make signoff FLOW_CORES=10 SIGNOFF_RUN_JOBS=5 TOP_SIGNOFF_RUN_JOBS=11``,
then ``make handoff`` and ``make flow-images``, in one shell, on a fresh clone
of commit e83a004 with an empty ``build/``, beside the locked limits. Against
the run of dca7e92 (runs/make_signoff_7.rst) the commit carries one change to
the flow: the root trim of the top's tree step (runs/tree_top_47.rst), which
chooses the size of the cell at the root of the top's own ``core_clk`` tree
so that the top's registers sit 7 ps (late, slow corner) after the channels'.
The channel's inputs are unchanged: its routed DEF is the same, byte for byte,
as in the run of dca7e92, and its sign-off figures are too (but the bench's
run time).

.. list-table::
   :header-rows: 1

   * - time (file dates of the build)
     - step
   * - 14:01
     - start
   * - 14:53
     - channel routed, final stage and the three timing views written; the
       channel's sign-off run starts beside the top's flow
   * - 15:06
     - the top's tree stage ends, with the figures of tree_top_48: root
       BUFx24, ``core_clk`` mean 505.9 ps, 493.3 to 519.5 ps, skew with the
       derates 73.2 ps
   * - 15:20
     - channel: SIGNOFF PASS
   * - 15:56
     - the top's global route; hold repair found 632 endpoints below the
       20 ps margin and put in 476 buffers (630 and 477 in the run of dca7e92);
       the stage took 2,993 s
   * - 16:39
     - the top routed to 0 violations, its ECO stage (39 cells added or
       resized, one delay cell) routed again, final database and GDS; the
       top's sign-off run starts beside ``make checks``, ``make scan-shift``
       and ``make xcheck``
   * - 17:10
     - ``make signoff`` ends (3 h 9 min), failing on the model check only;
       ``make handoff`` passes (32 views) at 17:11, ``make flow-images`` at
       17:11

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ultx_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ultx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  drc          3 of 3 items passed, 1698 s
           note: the deck ran on 360 of the die's 1800 windows; --seed draws others
           note: 148910 markers lie in 18 rules that stock blocks break too, and are not judged

Both levels pass in one run each. Figures from each level's ``report.json``:

.. list-table::
   :header-rows: 1

   * - item
     - runs/make_signoff_7.rst
     - this run
   * - channel setup (slow) and hold (fast)
     - +15.6 ps, +4.9 ps
     - +15.6 ps, +4.9 ps
   * - channel static IR drop
     - 1.22%
     - 1.22%
   * - top functional setup
     - +6.4 ps; fast +10.5 ps
     - +8.7 ps; fast +10.5 ps
   * - top functional hold
     - +13.8 ps; fast +6.6 ps
     - +14.1 ps; fast +7.4 ps
   * - top shift hold
     - +26.8 ps; fast +6.6 ps
     - +26.1 ps; fast +7.4 ps
   * - top clock pin slew, typical
     - 27.9 ps
     - 26.6 ps
   * - top static IR drop
     - 1.40%
     - 1.40%
   * - top DRC
     - no marker outside the stock blocks' rules, in 360 of 1,800 windows
       (second run)
     - the same, first run
   * - top mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Project checks
--------------

.. code-block:: text

   FLAT TIMING PASS
   CLOCKS PASS
   LANES PASS
   SHIFT EXCEPTIONS PASS
   MODEL CHECK FAIL
   SLVT PASS
   FLOORPLAN TARGETS PASS

``make scan-shift``: SCAN SHIFT PASS. ``make xcheck``: XCHECK PASS, 20,135
cycles.

.. list-table::
   :header-rows: 1

   * - check
     - runs/make_signoff_7.rst
     - this run
   * - flat timing, functional
     - setup +6.4 / +10.5 ps, hold +13.8 / +4.9 ps (slow / fast)
     - setup +8.7 / +10.5 ps, hold +14.1 / +4.9 ps
   * - flat timing, shift hold
     - +32.5 / +8.7 ps
     - +32.3 / +8.7 ps
   * - ``core_clk`` skew, whole hierarchy
     - 103.6 ps slow: FAIL; 80.8 ps fast
     - 96.9 ps slow: PASS, ``u_chan2/scan_lockup_in_0`` (532.0 ps late)
       against ``u_frontend/u_precoder/sum_rows[165]`` (419.3 ps early);
       75.4 ps fast
   * - ``core_clk`` inside each channel, with OCV (plan 50 ps)
     - 73.9 ps
     - 73.9 ps
   * - ``core_clk`` insertion; trunk to the channel pins
     - 532.5 ps; 234.0 to 239.6 ps
     - 532.0 ps; 234.3 to 239.0 ps
   * - late mean of the leaves, slow: top, channels
     - 495.0 ps, 504.0 ps
     - 501.8 ps, 504.1 ps
   * - top leaves, slow: late, earliest early
     - 478.5 to 518.2 ps; 413.2 ps
     - 485.4 to 524.6 ps; 419.3 ps
   * - ``smp_clk`` skew in each channel
     - 65.7 ps slow, 39.0 to 39.2 ps fast
     - 65.6 to 65.7 ps slow, 39.0 to 39.2 ps fast
   * - lanes
     - -48.2 to -1.9 ps slow, ``fwd_clk`` spread 28.1 ps
     - -47.9 to -1.7 ps slow, -23.1 to -0.5 ps fast, ``fwd_clk`` spread
       27.8 ps slow and 14.4 ps fast (doc/lane_skew.rst)
   * - channel timing views against flat timing
     - shift slow FAIL at ``scan_in[3]``, +116.9 to +120.5 ps against 109.3
       to 109.4 ps; shift fast +63.6 ps against 65.4 ps; functional pass
     - shift slow FAIL at ``scan_in[3]``, +112.3 to +118.9 ps against 109.3
       to 109.4 ps; shift fast +64.5 ps against 65.4 ps; functional pass
   * - SLVT share, utilization, aspect
     - 0%; 54.3% and 54.4%; 1.291 and 1.389
     - 0%; 54.3% and 54.4%; 1.291 and 1.389

Clock trees
-----------

The flat ``core_clk`` skew passes at both corners: 96.9 ps slow (limit 100 ps)
and 75.4 ps fast. The top's leaves came out as the per-leaf reading of
runs/tree_top_47.rst had them (late mean 501.8 ps, 485.4 to 524.6 ps, against
a reading of 501.8 ps and 485.3 to 525.1 ps; flat skew 96.9 ps against a
reading of 97.4 ps): each leaf moved in routing as it had in the run of
dca7e92. The worst pairs are still the channels' late end (``u_chan2``'s
input latches at 531.8 and 532.0 ps) against the top's early end, now the
precoder's ``sum_rows`` registers at 419.3 ps; on the other side the top's
latest registers reach 524.6 ps against ``u_chan1`` and ``u_chan3`` at
414.8 ps early.

The trunk's branch to ``u_chan0`` and ``u_chan2`` still reaches their pins
4.7 ps after the other (239.0 and 237.7 ps against 234.3 ps). The routed DEF
of this run and of the run of dca7e92 gives the cause that the earlier record
had only inferred: ``core_clk_split_0_net`` leaves its buffer on M3 for
23.9 um, the run up and down to the two pins' M5 wires, while
``core_clk_split_1_net`` uses 1.3 um of M3 and 55.7 um of M5. The trunk's rule
and ``MIN_CLK_ROUTING_LAYER = M5`` did not keep that run on M5. No change was
made for it.

The plan's budgets remain over in the same rows as before: trunk to the
channel pins 234.3 to 239.0 ps (plan 200 ps), each channel's skew 73.9 ps with
OCV (plan 50 ps), whole-hierarchy insertion 532.0 ps (plan 500 ps) and skew
96.9 ps (plan 90 ps); the specification's 600 ps and 100 ps are met.

Model check
-----------

The shift-mode miss at ``scan_in[3]`` narrowed from +116.9 to +120.5 ps to
+112.3 to +118.9 ps, against a tolerance of 109.3 to 109.4 ps. The top's tree
moved 6.9 ps later, and runs/model_check_3.rst (section "Why the first part
stays") had read that such a move narrows the reference-register part by
about 4 ps; the difference moved by 1.6 to 4.6 ps. The rest stands as traced
there: the channels' registers that only the flat session sees, and the
view's arc ending at the borrowing input lockup latch. Traced again at
``u_chan1/scan_in[3]`` (``model_trace_3`` and ``model_ref_2``, the reports and
the helper's measure of runs/model_check_3.rst on this run's layouts): the
input delay counts from ``u_frontend/u_precoder/pair_sum[43]`` at 573.2 ps in
the model session and from ``u_frontend/u_gearbox/stage_beat[0]`` at 587.9 ps
flat, 14.7 ps apart (19.5 ps before); the sessions' ``scan_clk`` means are
536.2 and 550.0 ps (528.6 and 545.8 ps before). The other 104.2 ps of the
118.9 ps (101.0 ps before) lie between the pin and the flop behind the latch;
why they grew by 3.2 ps with the channel's layout unchanged was not traced. The fast corner
passes at 64.5 ps against 65.4 ps, 99% of its tolerance.

Release
-------

Both levels give SIGNOFF PASS, and every project check passes but the model
check, which remains in ``signoff/pending`` with its cause and attempts. The
row ``core_clk skew`` is removed from ``signoff/pending``. Since one project
check fails, this run is not a release and neither level was run with
``--release``; release 1.0 (commit a5c22f9, runs/make_signoff_5.rst) remains
the released design.
