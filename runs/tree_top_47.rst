Top tree step: the top's registers after the channels', by the root's size
=========================================================================

Runs ``tree_top_47`` and ``tree_top_48`` repeated the top's tree stage
(``make top-redo STAGE=cts FLOW_CORES=4``) on the placed top and the channel
views of the run of dca7e92 (runs/make_signoff_7.rst), each with the scripts
of one commit: 4b215f0 and e83a004. Global route, detailed route, sign-off and
the flat checks were not run on either; the whole run of e83a004 gives the
routed figures (its record follows this one).

Cause
-----

The flat clock check of that run failed at the slow corner, 103.6 ps against
100 ps:

.. code-block:: text

   103.6  late u_chan2/scan_lockup_in_0/CLK 532.5  early g_antenna[2].u_grid_reader/gin_data[25]$_SDFFCE_PN0P_/CLK 413.2

Read from the same dump (``make check-clocks``, routed layouts), the top's
4,071 ``core_clk`` leaves have a late mean of 495.0 ps and the channels'
registers 501.1 to 507.8 ps (504.0 ps over all four). The top's tree step had
read the top's registers at 501.7 ps against its aim of 503.0 ps (the
channels' pins plus the latency in the slow view's file), so routing moved the
top's registers about 7.7 ps earlier than the channels'. The worst pairs are
the channels' latest registers against the top's earliest. Shifting every top
leaf by the same amount in that dump, with the check's own pairing
(``worst_skew`` of scripts/check_clocks.py), gives:

.. list-table::
   :header-rows: 1

   * - shift of the top's leaves, late (early x 0.95 / 1.05)
     - flat core_clk skew, slow
     - worst pair
   * - 0
     - 103.6 ps
     - u_chan2 input latch against a g_antenna[2] grid reader
   * - +4.7 ps
     - 99.8 ps
     - the same
   * - +7.9 ps
     - 96.5 ps
     - the same
   * - +8.4 ps
     - 96.7 ps
     - a grid writer register (late) against u_chan3 (early)
   * - +11.6 ps
     - 99.8 ps
     - the same

A uniform shift of about 8 ps levels the two sides. This is a reading of one
dump, not a run.

First attempt: the balance's common arrival raised (4b215f0)
------------------------------------------------------------

``ULTX_LEVEL_ALLOWANCE`` = 8 ps added to the common arrival of
flow/common/cts_balance.tcl and to the aim of the top's root stages.

.. code-block:: text

   [INFO FLW-0979] 170 delay buffers ahead of early heads, branches at 496.9 to 525.2 ps against 511.0
   [INFO FLW-0987] 26 delay buffers ahead of early leaves, leaves at 495.8 to 525.5 ps against 511.0
   [INFO FLW-0973] core_clk: 4065 pins, mean 506.7 ps, 491.8 to 523.1 ps, skew with the derates 78.1 ps

The mean moved 7.7 ps, but the tree was rebuilt around the new aim and came
out 5 ps wider (491.8 to 523.1 ps, against 486.4 to 512.6 ps): a branch that
was naturally late (522.2 ps before the delay pass) now lay within the
tolerance of the aim and was no longer pulled in, and the precoder's ``y``
registers moved 23 ps.

How each top leaf moves from the tree stage to the routed layout was read on
the run of dca7e92: its routed late arrival less its arrival at the tree
stage, both in one session on ``4_cts.odb`` with the flow's parasitic
estimate (clock wires at M7's resistance). Over the 4,071 top leaves that drift
is −6.8 ps on average, with a standard deviation of 3.7 ps, from −18.0 to
+9.3 ps; tree-stage and routed arrivals correlate at 0.89. Adding each leaf's
drift to its arrival in this tree, the routed top would span 482.0 to 535.1 ps,
and the flat skew would read 105.1 ps (the precoder's ``y[75]`` at 535.1 ps
against u_chan3 at 414.3 ps). No uniform shift of that tree reads below
103.0 ps. The whole run started on 4b215f0 was stopped in the channel's flow.

Second attempt: the root trim (e83a004)
---------------------------------------

The balance keeps its common arrival at the channels' mean, so the tree below
the root is the one of the run of dca7e92. After the root stages,
flow/common/cts_trunk.tcl tries each size of ``ULTX_ROOT_CELLS`` as the
cell at the root of the top's own tree (``core_clk_tree``) and keeps the one
that brings the top's registers' mean nearest the aim, now the channels'
registers plus ``ULTX_LEVEL_ALLOWANCE`` = 7 ps. Every top register hangs
behind that cell.

The sizes were first tried one by one on the placed top of the run of
dca7e92, tree stage, 4,057 registers behind the root:

.. list-table::
   :header-rows: 1

   * - root cell (LVT)
     - registers' late mean
     - earliest
     - latest
   * - BUFx12f
     - 498.3 ps
     - 485.7 ps
     - 511.9 ps
   * - BUFx16f (the builder's)
     - 501.7 ps
     - 489.1 ps
     - 515.3 ps
   * - BUFx6f
     - 504.0 ps
     - 491.4 ps
     - 517.6 ps
   * - BUFx10
     - 506.9 ps
     - 494.3 ps
     - 520.6 ps
   * - BUFx24
     - 508.6 ps
     - 496.0 ps
     - 522.2 ps
   * - BUFx8
     - 513.0 ps
     - 500.4 ps
     - 526.6 ps

Each size moves the earliest, the mean and the latest by the same amount. The
allowance, 7 ps, is the routed drift of 7.7 ps less the 0.9 ps by which the
levelled reading above leaves the top's mean before the channels'.

``tree_top_48``:

.. code-block:: text

   [INFO FLW-0982] core_clk: partition pins at 235.1 ps, their registers at 510.0, top registers at 508.8 behind 0 delay stages and a root BUFx24_ASAP7_75t_L
   [INFO FLW-0973] core_clk: 4065 pins, mean 505.9 ps, 493.3 to 519.5 ps, skew with the derates 73.2 ps

Against the run of dca7e92 (mean 499.0 ps, 486.4 to 512.6 ps, 72.5 ps), the
tree moved 6.9 ps as one; every other line of the step's log (delay buffers,
rounds, latches, lanes, ``smp_clk``) is unchanged. With each leaf's drift
added as above, the routed top would span 485.3 to 525.1 ps and the flat skew
read 97.4 ps (u_chan2's input latch against the g_antenna[2] grid readers).
That reading assumes that each leaf moves in routing as it did in the run of
dca7e92; the whole run decides.

Interface margins through the channels' pins were read on the layouts of
9946e11 before dca7e92 moved the top 13 ps later (runs/tree_top_46.rst): hold
at least 121.2 ps slow and 37.4 ps fast, setup at least 543.8 ps, so 7 ps
moves no path near zero.

Outcome
-------

The whole run of e83a004 (runs/make_signoff_8.rst) built this tree and routed
it: the top's leaves at a late mean of 501.8 ps, 485.4 to 524.6 ps, and the
flat ``core_clk`` skew at 96.9 ps slow (CLOCKS PASS) and 75.4 ps fast, against
the reading's 501.8 ps, 485.3 to 525.1 ps and 97.4 ps.
