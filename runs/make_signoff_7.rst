make signoff from a clean checkout: the latch step, the trunk's M6 rule and the late channel latency
====================================================================================================

``make signoff FLOW_CORES=10 SIGNOFF_RUN_JOBS=5 TOP_SIGNOFF_RUN_JOBS=11``,
then ``make handoff`` and ``make flow-images``, in one shell, on a fresh clone
of commit dca7e92 with an empty ``build/``, beside the locked limits. Against
the run of 9946e11 (runs/make_signoff_6.rst) the commit carries:

* cbba1cc: the tree step reads an open-high latch by its falling edge and
  moves a late one to the net above its leaf;
* db65f1b: the top's trunk rule keeps M6 at its minimum width, with double
  spacing;
* 5541ec6: the stage keeper keeps ``clock_period.txt`` with synthesis;
* dca7e92: the channel's latency file gives the midway figure times the late
  derate (runs/tree_top_46.rst).

.. list-table::
   :header-rows: 1

   * - time
     - step
   * - 07:27
     - start
   * - 08:25
     - channel routed, final stage and the three timing views written (slow
       latency 267.9 ps for ``core_clk``); the channel's sign-off run starts
       beside the top's flow. The channel's tree step moved 1 of its 3 late
       input latches up a level.
   * - 08:41
     - the top's tree step ends, as in tree_top_46: 146 head and 21 leaf delay
       buffers against 503.0 ps, ``core_clk`` 486.4 to 512.6 ps, mean
       499.0 ps, skew with the derates 72.5 ps; 3 of 3 late input latches on
       the net above their leaf
   * - 08:56
     - channel: SIGNOFF PASS
   * - 09:46
     - the top's global route; its hold repair took 3,086 s on one thread
       (630 endpoints below the 20 ps margin, 477 buffers)
   * - 10:54
     - the top routed to 0 violations, its ECO stage (43 cells added or
       resized, one delay cell) routed again, final database and GDS; the
       top's sign-off run starts beside ``make checks``, ``make scan-shift``
       and ``make xcheck``
   * - 11:42
     - ``make signoff`` ends (4 h 14 min) and fails; ``make handoff`` passes
       (32 views) at 11:44
   * - 11:46
     - ``signoff run signoff/ultx_top.toml -j 14 --record`` again on the same
       layout, at commit b372b55, which removes the pending row that the
       first run found empty
   * - 12:21
     - the top: SIGNOFF PASS, 29 checks passed

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ultx_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ultx_top (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

   FAIL  drc          3 of 4 items passed, 2557 s
           fail pending/*: nothing fails under the pending row ultx_top:drc: remove the row

The top's DRC found no marker beyond those that stock blocks have too: the
M6.W.3 pair of the run of 9946e11 is gone. Its only failed item is the stale
pending row. That pair lay on ``smp_clk_split_net`` (read from the routed DEF
of the run of 9946e11: an M6 segment from 279.276 to 279.372 um at
179.152 um, under the trunk rule ``ultx_trunk``), not on the ``core_clk``
trunk as the earlier record had taken it; the rule of db65f1b covers every
trunk net of both clocks.

The top's run again on the same layout, at b372b55, which removes only that
row (``signoff run signoff/ultx_top.toml -j 14 --record``, 35 min):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2100 s
           note: the deck ran on 360 of the die's 1800 windows; --seed draws others
           note: 148779 markers lie in 18 rules that stock blocks break too, and are not judged
   SIGNOFF PASS ultx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures below are the first run's; the second run read the same layout and
views.

.. list-table::
   :header-rows: 1

   * - item
     - runs/make_signoff_6.rst
     - this run
   * - channel setup (slow) and hold (fast)
     - +12.3 ps, +4.7 ps
     - +15.6 ps, +4.9 ps
   * - channel static IR drop
     - 1.22%
     - 1.22%
   * - top functional setup
     - +7.3 ps; fast +10.5 ps
     - +6.4 ps; fast +10.5 ps
   * - top functional hold
     - +13.7 ps; fast +9.8 ps
     - +13.8 ps; fast +6.6 ps
   * - top shift hold
     - +26.6 ps; fast +9.8 ps
     - +26.8 ps; fast +6.6 ps
   * - top clock pin slew, typical
     - 27.4 ps
     - 27.9 ps
   * - top static IR drop
     - 1.40%
     - 1.40%
   * - top DRC
     - fail, 2 markers of M6.W.3 in 360 of 1,800 windows
     - no marker outside the stock blocks' rules, in the same 360 windows
   * - top mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Project checks
--------------

.. code-block:: text

   FLAT TIMING PASS
   CLOCKS FAIL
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
     - runs/make_signoff_6.rst
     - this run
   * - flat timing, functional
     - setup +7.3 / +10.5 ps, hold +13.7 / +4.7 ps (slow / fast)
     - setup +6.4 / +10.5 ps, hold +13.8 / +4.9 ps
   * - flat timing, shift hold
     - +29.4 / +8.6 ps
     - +32.5 / +8.7 ps
   * - ``core_clk`` skew, whole hierarchy
     - 119.4 ps slow: FAIL; 87.8 ps fast
     - 103.6 ps slow: FAIL, ``u_chan2/scan_lockup_in_0`` (532.5 ps late)
       against ``g_antenna[2].u_grid_reader/gin_data[25]`` (413.2 ps early);
       80.8 ps fast
   * - ``core_clk`` inside each channel, with OCV (plan 50 ps)
     - 88.7 ps
     - 73.9 ps
   * - ``core_clk`` insertion; trunk to the channel pins
     - 540.8 ps; 233.9 to 235.6 ps
     - 532.5 ps; 234.0 to 239.6 ps
   * - late mean of the leaves, slow: top, channels
     - 488.8 ps, 500.6 ps
     - 495.0 ps, 504.0 ps
   * - ``smp_clk`` skew in each channel
     - 65.8 ps slow, 39.0 to 39.2 ps fast
     - 65.7 ps slow, 39.0 to 39.2 ps fast
   * - lanes
     - -48.3 to -2.0 ps slow, ``fwd_clk`` spread 28.1 ps
     - -48.2 to -1.9 ps slow, ``fwd_clk`` spread 28.1 ps (doc/lane_skew.rst)
   * - channel timing views against flat timing
     - shift slow FAIL at ``scan_in[3]``, +116.9 to +119.4 ps against 109.5 ps
     - shift slow FAIL at ``scan_in[3]``, +116.9 to +120.5 ps against 109.3
       to 109.4 ps; shift fast +63.6 ps against 65.4 ps; functional pass
   * - SLVT share, utilization, aspect
     - 0%; 54.3% and 54.4%; 1.291 and 1.389
     - 0%; 54.3% and 54.4%; 1.291 and 1.389

Clock trees
-----------

The flat skew fell from 119.4 to 103.6 ps at the slow corner and from 87.8 to
80.8 ps at the fast corner; the miss is now 3.6 ps. Read from this run's dump
with the check's own pairing, the worst pairs form a plateau: the channels'
late end (``u_chan2``'s input latches at 532.4 and 532.5 ps, then its
``u_ifft/g_pair[2].u_first/out_sample`` flops at 530.2 to 530.4 ps) against
the grid readers' registers of ``g_antenna[2]`` at 413.2 to 413.4 ps early.

Three things moved:

* The top's registers came later, as aimed: their late mean rose from
  488.8 to 495.0 ps, and the top's earliest leaf from 406.0 to 413.2 ps. At
  the tree stage the mean was 499.0 ps against the channels' 502.7 ps by the
  view; routed it is 495.0 ps against 504.0 ps.
* Each channel's own skew fell from 88.7 to 73.9 ps with OCV, as the routed
  channel of tree_chan_36 had shown. The channel's tree step moved only one
  of its three input latches up a level (the other two ended no nearer on
  placement parasitics), and those two remain the channel's latest leaves,
  2 ps after its latest flops.
* The trunk's two splits no longer reach the channels together: the branch
  of ``core_clk_split_0`` reaches ``u_chan0`` and ``u_chan2`` at 238.3 and
  239.6 ps, that of ``core_clk_split_1`` reaches ``u_chan1`` and ``u_chan3``
  at 234.0 ps (1.7 ps apart in the run of 9946e11, 0.4 ps at this run's tree
  stage). ``core_clk_split_0`` itself switches 2.5 ps later and its output
  wire to ``u_chan2`` takes 1.6 ps more, while ``core_clk_split_1`` is
  unchanged to 0.1 ps. The trunk's cells and placement are those of the run
  of 9946e11; its M6 wires are now at minimum width (db65f1b). That the
  narrower M6 on that branch is the cause is inferred from this, not
  measured wire by wire.

With ``u_chan0`` and ``u_chan2`` moved to ``u_chan1``'s pin arrival, early
and late, the same pairing gives 98.0 ps (``u_chan2/scan_lockup_in_0`` at
526.9 ps against the same grid reader register); that is a reading of the
dump, not a run.

Model check
-----------

The shift-mode miss at ``scan_in[3]`` stands at +116.9 to +120.5 ps. Traced
again as in runs/model_check_3.rst (``model_trace_2``, same reports on this
run's layouts): the view's setup arc is 58.2 ps (56.4 before), and the two
sessions' reference registers are ``g_antenna[0].u_grid_reader/reader_position[4]``
at 564.8 ps (model) and ``u_chan2/u_ifft/g_pair[5].u_first/position[6]`` at
584.3 ps (flat), 19.5 ps apart against 18.9 ps before. The expectation of
runs/model_check_3.rst, that aiming the top's registers later would close the
first part, did not hold: in shift mode the model session's reference moved
by 1.1 ps only. Why the top's ``scan_clk`` mean moved so much less than its
``core_clk`` mean (6.2 ps) was not traced.

Release
-------

Both levels give SIGNOFF PASS on this layout, the top's in the second run.
The project's clock check misses the specification's ``core_clk`` skew by
3.6 ps at the slow corner, and the model check fails in shift mode at
``scan_in[3]``, so this run is not a release and neither level was run with
``--release``. Release 1.0 (commit a5c22f9, runs/make_signoff_5.rst) remains
the released design.
