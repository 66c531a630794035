make signoff with the mended tree step
======================================

``make signoff``, ``make handoff`` and ``make flow-images`` on a fresh clone of
commit 411645a with an empty ``build/`` (``FLOW_CORES=10``,
``SIGNOFF_RUN_JOBS=5``, ``TOP_SIGNOFF_RUN_JOBS=11``), 07:40 to 13:16. It is the
first whole run with the channel's tree step of runs/tree_chan_42.rst (leaf
buffers below the builder's clock gates, far registers moved to a nearer leaf)
on the mended RTL of 3eee7b6. ``make signoff`` ended with status 2, because two
project checks failed. ``make handoff`` and ``make flow-images`` ended with
status 0.

Sign-off
--------

Both levels pass ``signoff run``:

.. code-block:: text

   SIGNOFF PASS ultx_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ultx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The channel's clock slew, which failed in runs/make_signoff_11.rst, is now
30.9 ps at most at the typical corner (``u_fifo/write_seen[1]``), with no pin
over 60 ps. The tree stage moved the same five registers as in
``tree_chan_43`` and gave the same ``smp_clk`` figures (mean 166.2 ps, skew with
the derates 26.1 ps). The lane transmitter's ``lane_data[2]``, one of the five,
is met at the channel (output setup and hold pass at every corner) and at the
top (lanes below).

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - release 1.1 (runs/make_signoff_9.rst)
   * - channel setup, functional, slow
     - +44.4 ps
     - +15.6 ps
   * - channel hold, fast
     - +4.1 ps
     - +4.9 ps
   * - top setup, functional, slow / fast
     - +6.6 / +11.2 ps
     - +8.7 / +10.5 ps
   * - top hold, functional, slow / fast
     - +14.0 / +0.5 ps
     - +14.1 / +7.4 ps
   * - static drop, channel / top
     - 1.22% / 1.10%
     - 1.22% / 1.40%
   * - lanes, slow
     - every bit in the window, fwd_clk spread 29.1 ps
     - every bit in the window, 27.8 ps
   * - mutants, channel
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - mutants, top
     - 27 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - top outline
     - 490.698 x 365.580 um, 1.342:1, 54.2%
     - 1.39:1, 54.4%

Project checks
--------------

Flat timing, lanes, shift exceptions, the model check, SLVT, floorplan
targets, scan shift and xcheck passed. Two checks failed:

.. code-block:: text

   FAIL core_clk skew slow: 132.1 ps, scan_lockup_in_18/CLK late against u_chan1/u_ifft/g_pair[3].u_first/g_line.u_line/cells[2][18]$_DFFE_PP_/CLK early, limit 100 ps
   PASS core_clk skew fast: 93.8 ps, g_antenna[1].g_bank[1].u_grid_ram/read_data[31]$_DFFE_PP_/CLK late against u_chan1/u_ifft/g_pair[3].u_first/g_line.u_line/cells[1][50]$_DFFE_PP_/CLK early, limit 100 ps
   SPARES FAIL

The spare check failed on its own recipe: the redirection of each level's
lines bound to ``|| true``, so the report held only its verdict line. With the
recipe mended (2adfa64) it passes on this run's databases at both levels
(704 and 695 spares kept, none on the lane region).

The ``core_clk`` skew is a real miss of the specification's 100 ps at the slow
corner. The flat dump gives:

.. code-block:: text

   level       leaves  earliest    latest
   top           4140     426.5     556.0
   u_chan0       5579     411.9     530.6
   u_chan1       5579     408.4     527.0
   BUDGET top pin to u_chan0 core_clk pin, late: 220.8 ps, budget 200 ps, over
   BUDGET u_chan0 skew with OCV: 87.1 ps, budget 50 ps, over

Both levels add to it. The top's own leaves lie at 500 to 530 ps with a tail
of 118 leaves from 540 to 556 ps (the latest are ``branch_0``'s lockup
latches, behind two delay buffers, and one grid bank's read registers), where the tree stage had balanced
the branches to 472.8 to 504.8 ps against 496.0 ps on estimates. The channel's
skew with OCV is 87.1 ps against 73.9 ps in release 1.1, and its pins are
reached 17 ps earlier than there. No ECO of the clock was tried in this run.

Not run
-------

``signoff run --release`` and the metal-only ECO trials on this build. The
images written by ``make flow-images`` were not committed, since the layout
is not signed off.
