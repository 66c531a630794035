Clock check: common path pessimism by pin
=========================================

``make check-clocks`` (scripts/check_clocks.tcl and scripts/check_clocks.py)
writes, for every register and memory clock pin of ``core_clk`` and
``smp_clk``, the late path from the clock's root, and takes the skew of a pair
of pins as the late arrival of one less the early arrival of the other, less
the late and early difference at their last common pin.

Cause
-----

The dump gives each pin of the tree once for each clock edge that passes it,
and the check built its tree from those nodes, pin and edge together. An
open-high latch is timed on its closing, falling edge, so the chains' input
lockup latches (``scan_lockup_in_*``) shared no node with the registers, which
are timed on the rising edge, and the pair got no credit for the tree they
share. In checks_6 this was the worst pair of every channel's ``smp_clk``
(89.6 ps, ``scan_lockup_in_3`` against ``u_fifo/head_word[18]``), and of
``core_clk`` (157.5 ps, the top's ``scan_lockup_in_16``). The latch's falling
edge at its own leaf arrives 24 ps after the rising edge
(``clkbuf_3_0__f_smp_clk_regs``: 327.6 and 306.1 ps at its input, 361.2 and
335.8 ps at its output, slow corner), since the buffers pass the two edges at
different speeds.

Timing removes the shared pessimism by pin. OpenSTA's default mode
(``same_pin``) takes the last common pin of the two clock paths whatever edge
each path has there, and for different edges credits the smaller of the two
edges' late and early differences. The check now builds its tree by pin and
credits each pin with the smaller difference of its edges. A pin that has a
different parent for each edge stops the check, since the tree would then not
be one tree.

Selftest: ``tests/cases/clocks/two_parents.txt``, a dump in which ``a/Y`` has a
different parent on each edge, fails with ``FAIL core_clk slow: a/Y has a
different parent for each edge`` (``make checks-selftest``).

Figures
-------

The check of commit a5c22f9 on the dumps of checks_6 (the layout of
runs/make_signoff_4.rst), against that run's check:

.. list-table::
   :header-rows: 1

   * - figure
     - checks_6
     - a5c22f9
   * - ``core_clk`` skew, slow
     - 157.5 ps (FAIL)
     - 141.9 ps (FAIL), ``u_chan0/scan_lockup_in_1`` against
       ``u_frontend/u_precoder/phase_3``
   * - ``core_clk`` skew, fast
     - 111.6 ps (FAIL)
     - 102.7 ps (FAIL)
   * - ``core_clk`` skew with OCV inside each channel (plan 50 ps)
     - 140.0 to 140.4 ps
     - 107.7 to 107.8 ps
   * - ``smp_clk`` skew in each channel, slow
     - 89.5 to 89.7 ps (FAIL)
     - 66.4 to 66.6 ps (PASS)
   * - ``smp_clk`` skew in each channel, fast
     - 52.4 to 52.7 ps
     - 39.6 to 39.8 ps

Insertion and the other budget lines are unchanged.

What is left of core_clk
------------------------

Two reads of the same dumps, by leaving pins out of a copy (not a check, only
to find the cause):

- Without the four precoder registers ``phase_1`` to ``phase_4``, which the top
  clocks at 443.7 ps late while its next registers come at 483.3 ps, the skew is
  127.7 ps slow and 82.8 ps fast.
- Without them and without any lockup latch, it is 124.7 ps slow.

The four ``phase`` registers hang on the precoder gate ``_19467_`` through its
lightly loaded middle buffer (``branch_47_middle_0``, then ``branch_47_leaf_0``
at 443.5 ps), while the same gate's other leaves reach their registers at 483
ps (``branch_47_middle_1``, ``branch_47_leaf_4``). The balance delays whole
branches and sizes leaves, but puts no delay below a branch's head.

The slow corner's skew is therefore the channel's own spread. In
``u_chan0`` the gated branches end at means of 481.6 to 532.8 ps, and the
gates' own outputs arrive from 424.9 to 486.3 ps. The tree step's log of the
channel shows that the balance never closed it, on placement parasitics
either:

.. code-block:: text

   [INFO FLW-0974] round 5: 22 moved, 0 for slew, branches at 277.1 to 337.0 ps
   [INFO FLW-0979] 89 delay buffers ahead of early heads, branches at 293.6 to 346.8 ps against 318.4
   [INFO FLW-0974] round 11: 3 moved, 0 for slew, branches at 290.4 to 348.1 ps against 318.4

One ``BUFx4`` ahead of a head adds 32 to 40 ps, so a branch 10 to 30 ps early
has no step that brings it nearer, and the late branches have every cell at
its largest size after the first rounds. The latest branches on the routed
channel are those behind two delay buffers (``branch_76_delay_1`` ahead of
``g_pair[2].g_twiddle`` at 321.0 ps, the channel alone). From the tree step to
the routed channel (channel alone, slow corner) the 74 branch means moved by
-20.3 to -35.7 ps, -26.8 ps on average behind delay buffers and -30.8 ps
without, and the routed branches end at 269.9 to 321.0 ps, so routing keeps
most of the spread that the tree step left. The cure is a finer step or a tree with equal levels below the
gates, in the channel's tree step.
