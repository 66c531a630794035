Top tree step: the channel's latency as a late figure
=====================================================

Run ``tree_top_46`` repeated the top's tree stage (``make top-redo STAGE=cts
FLOW_CORES=4``) on the placed top of the run of 9946e11
(runs/make_signoff_6.rst), with views written by ``flow/common/abstract.tcl``
of commit dca7e92 from the routed channel of commit 5541ec6 (the channel with
the latch step of cbba1cc; its routed ``make check-clocks`` is in
runs/make_signoff_6.rst). Figures are the tree step's own, at the slow corner
on placement parasitics, with clock wires at M7's resistance. The baseline is
the tree stage of the run of 9946e11.

Cause
-----

The flat clock report of the routed layouts (``make check-clocks``) put the
top's registers at a late mean of about 488 ps and the channels' at about
502 ps: the top aimed 14 ps early. The top's tree step compares late arrivals,
with the 1.05 derate, at the slow corner. It takes the channel's registers as
the partition pins' arrival plus the latency in the view's file, and the view
wrote ``mean_clock_arrival``, which is midway between early and late: the
channel alone gave 253.6 ps there, against 265.9 ps late mean behind the pin in
place (runs/make_signoff_6.rst). With early and late derates of 0.95 and 1.05,
midway is the figure without derates, and 253.6 x 1.05 = 266.3 ps. For the channel
of 5541ec6 the view now gives 267.9 ps (255.1 ps midway), against 267.4 ps
behind the pin in place around the top of 9946e11 (make check-clocks on the
two, runs/make_signoff_6.rst).

Read from that report with the check's own pairing (``worst_skew`` of
scripts/check_clocks.py) on the dump of the routed layouts, a uniform shift
of the top's leaves gave 106.2 ps at 0, 100.5 ps at 6 ps and 96.5 ps at 12 ps
with the top's three input lockup latches out of the tail, as the latch step
of cbba1cc moves them; with the latches where they were, the minimum was
100.0 ps at 8 ps. This is a reading of one dump, not a run.

Interface margins were read first, flat on the same layouts, for the paths
through the channels' pins: hold at least 121.2 ps slow and 37.4 ps fast, setup
at least 543.8 ps, so a shift of about 13 ps moves no path near zero.

Change
------

Commit dca7e92: the latency file gives the midway figure times the SDC's plain
late derate (an SDC without exactly one such line stops the view's session).

.. list-table::
   :header-rows: 1

   * - figure (top tree stage, slow, placement parasitics)
     - run of 9946e11
     - tree_top_46
   * - channel latency in the slow view's file, core_clk
     - 253.6 ps (midway)
     - 267.9 ps
   * - common arrival of the delay pass
     - 488.7 ps
     - 503.0 ps
   * - delay buffers ahead of early heads
     - 116
     - 146
   * - top's core_clk pins: mean, range
     - 487.8 ps, 469.3 to 509.9 ps
     - 499.0 ps, 486.4 to 512.6 ps
   * - skew with the derates
     - 85.3 ps
     - 72.5 ps
   * - channels' registers by the view
     - 488.4 ps
     - 502.7 ps
   * - late open-high latches on the net above their leaf
     - (no such step)
     - 3 of 3

The channel's own tree is unchanged (its tree step reads no latency). The
routed figures are in the record of the next whole run.

Global route of this database was started at four threads beside the whole run
of dca7e92 and stopped during its hold repair (630 endpoints below the margin,
477 hold buffers, against 577 and 437 in the run of 9946e11), since that run
builds the same tree (its tree step printed the same figures) and routes it.
