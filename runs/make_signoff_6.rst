make signoff from a clean checkout: the tree step of 9946e11
============================================================

``make signoff FLOW_CORES=10 SIGNOFF_RUN_JOBS=5 TOP_SIGNOFF_RUN_JOBS=11``,
then ``make handoff``, in one shell, on a fresh clone of commit 9946e11 with an
empty ``build/`` and an empty environment (``env -i`` with only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and an empty ``HOME``), beside the
locked limits. The commit carries the tree step of runs/tree_chan_30.rst
(early delays kept up to the latest branch and ahead of early leaves, the
top's common arrival taken from the partitions' registers) and the bench's
``drain`` in the draw's list (runs/top_drain_5.rst). An earlier start at
8973e2f was stopped in the top's tree step once the trials of
runs/tree_chan_30.rst had shown the change.

.. list-table::
   :header-rows: 1

   * - time
     - step
   * - 02:11
     - start
   * - 03:03
     - channel routed, final stage and the three timing views written; the
       channel's sign-off run starts beside the top's flow
   * - 03:25
     - the top's tree step ends: 116 head and 7 leaf delay buffers, top
       registers at 490.8 ps against the partitions' 488.7 ps, no root delay,
       ``core_clk`` 469.3 to 509.9 ps, skew with the derates 85.3 ps (124.8 ps
       in the earlier start's tree step)
   * - 04:41
     - the top routed, its ECO stage (48 cells resized, one delay cell) routed
       to 0 violations, final database and GDS; the top's sign-off run starts
       beside ``make checks``, ``make scan-shift`` and ``make xcheck``
   * - 05:16
     - ``make signoff`` ends (3 h 5 min) and fails; ``make handoff`` passes
       (32 views) at 05:18

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ultx_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ultx_top (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

   FAIL  drc          3 of 4 items passed, 2356 s
           fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width'
             at (279.24, 179.15) in ultx_top, (279.40, 179.15) in ultx_top; stock blocks have none

The top's only failure is a wire on M6 across the layer's direction whose
width is an even multiple of the minimum. The only rule in the flow that
widens M6 is the clock trunks' (twice the minimum width), so the markers are
taken to lie on a trunk net, about 30 um east of the die's middle at its
half height; the net itself was not identified. Release 1.0's run, on the
same number of windows, found none. Commit db65f1b keeps M6 at its minimum
width with double spacing; no layout has been routed with it.

.. list-table::
   :header-rows: 1

   * - item
     - runs/make_signoff_5.rst (release 1.0)
     - this run
   * - channel setup (slow) and hold (fast)
     - +33.5 ps, +1.2 ps
     - +12.3 ps, +4.7 ps
   * - channel static IR drop
     - 1.22%
     - 1.22%
   * - top functional setup
     - +3.6 ps; fast +9.5 ps
     - +7.3 ps; fast +10.5 ps
   * - top functional hold
     - +14.6 ps; fast +5.4 ps
     - +13.7 ps; fast +9.8 ps
   * - top shift hold
     - +32.3 ps; fast +5.4 ps
     - +26.6 ps; fast +9.8 ps
   * - top slew, worst pin
     - 314.3 ps
     - 312.8 ps at ``g_antenna[3].u_grid_reader/wire2439/A``, against 320 ps
   * - top clock pin slew, typical
     - 32.6 ps
     - 27.4 ps
   * - top static IR drop
     - 1.40%
     - 1.40%
   * - top DRC
     - pass, 360 of 1,800 windows
     - fail, 2 markers of M6.W.3 in the same 360 windows
   * - top mutants
     - 27 of 30, 19 of 20; survivors 3, 4, 27 and 109
     - 28 of 30 (one more proved equivalent), 19 of 20; survivors 4, 27 and
       109, as doc/verification.rst gives them
   * - top coverage
     - 99.7% lines, 99.6% branches
     - the same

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
     - release 1.0
     - this run
   * - flat timing, functional
     - setup +3.6 / +9.5 ps, hold +8.5 / +1.2 ps (slow / fast)
     - setup +7.3 / +10.5 ps, hold +13.7 / +4.7 ps
   * - flat timing, shift hold
     - +32.3 / +5.9 ps
     - +29.4 / +8.6 ps
   * - ``core_clk`` skew, whole hierarchy
     - 142.3 ps slow, 102.6 ps fast: FAIL at both
     - 119.4 ps slow: FAIL, ``u_chan0/scan_lockup_in_1`` (540.8 ps late)
       against ``g_antenna[0].g_bank[0].u_grid_ram/read_data[24]`` (406.0 ps
       early); 87.8 ps fast: pass
   * - ``core_clk`` inside each channel, with OCV (plan 50 ps)
     - 107.7 to 107.8 ps
     - 88.7 ps
   * - ``core_clk`` insertion, trunk to the channel pins
     - 541.9 ps; 232.0 to 234.7 ps
     - 540.8 ps; 233.9 to 235.6 ps
   * - top registers, late, slow
     - 443.0 to 541.9 ps, median 512.0 ps
     - 470.7 to 521.1 ps, median 488.4 ps
   * - ``smp_clk`` skew in each channel
     - 66.4 to 66.6 ps slow
     - 65.8 ps slow, 39.0 to 39.2 ps fast
   * - lanes
     - -47.4 to -0.9 ps slow, ``fwd_clk`` spread 28.0 ps
     - -48.3 to -2.0 ps slow, ``fwd_clk`` spread 28.1 ps (doc/lane_skew.rst)
   * - channel timing views against flat timing
     - largest +97.1 ps against 110.6 ps (``scan_in[3]``, shift, slow)
     - functional pass; shift slow FAIL at ``scan_in[3]`` of all four copies,
       +116.9 to +119.4 ps against 109.5 ps; shift fast +61.7 ps against
       65.6 ps
   * - SLVT share, utilization, aspect
     - 0%; 54.2% and 54.4%; 1.291 and 1.389
     - 0%; 54.3% and 54.4%; 1.291 and 1.389

Clock trees
-----------

Every flop and memory of ``u_chan0`` now lies between 484.1 and 525.1 ps
late at the slow corner, against 462 to 532 ps in release 1.0. The channel's
latest leaf is its input lockup latch ``scan_lockup_in_1`` at 540.8 ps, an
open-high latch whose falling edge arrives 16 ps after the latest flop's
rising edge; the other two input latches read 526.2 and 526.3 ps. Read with the
routed channel of tree_chan_36 (commit cbba1cc, which moves such a latch up a
level) around this run's top, the channel's skew with OCV is 73.9 ps and the
whole hierarchy's 106.2 ps, the latest leaf then being the next input latch,
``scan_lockup_in_0``, at 527.5 ps (make check-clocks on the two, not a
sign-off run).

At the top the four precoder registers that were 40 ps before the rest now
sit behind a leaf delay buffer at 470.7 ps, level with the grid readers'
registers at the top's early end, and the top's own registers span 470.7 to
521.1 ps. Their median, 488.4 ps, lies 13 ps before the channels'
registers' late mean (235.6 ps to the pin and 265.9 ps behind it). The tree step
aims the top at the partition's latency from its view, which is
``mean_clock_arrival``, midway between the early and the late arrival, while
it reads the top's own registers late. Balanced to the channels' late mean,
the top's earliest registers would no longer be the hierarchy's earliest. On
this run's channel alone, with its own constraints and wires, the registers'
mean late arrival is 273.6 ps and ``mean_clock_arrival`` gives 253.6 ps, while
in place the late mean behind the pin is 265.9 ps. Neither figure of the
channel alone matches the channel in place, so the right one is not yet
settled, and the change was not made.

The model check's shift-mode miss is at the channel's ``scan_in[3]``, whose
path ends at the ``smp_clk`` chain's input latch. The difference between the
view and flat timing grew from 97.1 ps to 117.9 to 119.4 ps while the
tolerance, the ``smp_clk`` tree's spread in the channel plus the edge
allowance, stayed near 110 ps. At ``u_chan0`` the flat figure moved from
3,013.5 to 3,021.7 ps and the view's from 3,110.6 to 3,139.6 ps, while the
latch's ``smp_clk`` arrival stayed at 366 ps. The view's setup arc at
``scan_in[3]`` itself moved by 2 ps only (58.5 to 56.4 ps against the rising
edge of ``smp_clk``), so the change lies in how the view and flat timing see
the rest of the path, which was not traced. The setup slack there is about
2.8 ns in both.

Release
-------

The channel gives SIGNOFF PASS. The top fails sign-off's DRC on two markers,
and the project's clock and model checks fail. Release 1.0 (commit a5c22f9,
runs/make_signoff_5.rst) remains the released design; this run is not a
release.
