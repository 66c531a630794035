Channel core_clk tree: the balance's delay pass
==============================================

The channel's gated branches end at means of 481.6 to 532.8 ps in the flat
hierarchy (runs/clock_check_1.rst), and the tree step's own log shows the
spread on placement parasitics too. Each trial below reran the channel's tree
step (``make chan-redo STAGE=cts FLOW_CORES=4``) on a copy of the clean-clone
run's placed channel (runs/make_signoff_4.rst, equal to the fifth pass's), so
that only the tree step differs.

.. list-table::
   :header-rows: 1

   * - trial
     - what
     - tree step's figures (slow corner, placement parasitics)
   * - tree_chan_24
     - the tree step of commit 9b3fa7d, with each branch's mean arrival written
       after each step and each delay decision with the arrival it read
     - equal to the clean-clone run's: 89 delay buffers; ``core_clk`` 5,537
       pins, mean 308.5 ps, 273.7 to 338.7 ps, skew with the derates 91.1 ps
   * - tree_chan_25
     - every branch read before any delay cell goes in or out
     - 52 delay buffers; branches at 290.3 to 335.7 ps after the delay pass;
       ``core_clk`` mean 302.1 ps, 276.6 to 330.0 ps, skew with the derates
       79.7 ps; setup +33.7 ps and hold +9.07 ps after repair, with 5,241 hold
       buffers (4,586 before)
   * - tree_chan_26
     - as tree_chan_25, with the common arrival at the latest branch (quantile
       1.0), two passes of ``BUFx2`` after three of ``BUFx4``, and no stop after
       a pass that keeps nothing
     - 131 delay buffers; branches at 308.0 to 352.5 ps after the delay pass
       against 337.0; ``core_clk`` mean 316.5 ps, 290.3 to 344.1 ps, skew with
       the derates 81.5 ps. Not kept.
   * - tree_chan_28
     - as tree_chan_25 (commit 4177bb0), with ``ULTX_BALANCE_DELAY_CELL`` read
       as one cell a pass (``BUFx4`` three times, then ``BUFx2`` twice,
       ``ULTX_BALANCE_DELAY_LIMIT`` 5) and no stop after a pass that keeps
       nothing; the change was not committed
     - 64 delay buffers; branches at 289.2 to 333.7 ps after the delay pass;
       ``core_clk`` mean 303.7 ps, 276.1 to 328.3 ps, skew with the derates
       78.6 ps; 5,079 hold buffers. The earliest branches stay 29 ps early, so
       ``BUFx2`` is no finer a step than ``BUFx4`` there. Not kept.
   * - tree_chan_29
     - as tree_chan_25 (commit 9aaf0ce), with each round of the leaf rounds
       first stepping down one size the head and the middle buffers of every
       branch still early by more than 3 ps and not held for slew; the change
       was not committed
     - branch means at 286.1 to 329.4 ps after the last round, but ``core_clk``
       mean 305.3 ps, 276.7 to 339.8 ps, skew with the derates 89.5 ps: the
       slower middles spread the registers below them. Not kept.
   * - tree_chan_27
     - the tree step as committed (tree_chan_25's change), once more, then the
       channel's global route, detailed route and final stage
       (``chan-redo STAGE=grt``, ``route``, ``finish``, five threads), and
       ``make check-clocks`` on it with the clean-clone run's routed top
     - tree step equal to tree_chan_25; global route without overflow (13.91%
       used against 13.78%); detailed route 12,952, 1,659, 1,015, 23, 0
       violations; see below

Cause, from tree_chan_24's dumps
--------------------------------

After the speed-up rounds the branches lay at 277.1 to 337.0 ps. The delay pass
left them at 293.6 to 346.8 ps against a common arrival of 318.4 ps, although it
keeps a delay only where it brings the branch nearer without passing it by more
than 3 ps. The pass read each branch's arrival while it was adding cells ahead
of the other heads, and read the outcome while it was taking the rejected ones
out. A net edited since the last ``estimate_parasitics`` has no wire, so those
reads were off. One branch of the twiddle unit of ``g_pair[2]`` (4 registers):

.. code-block:: text

   pass 0 u_ifft/g_pair\[2\].g_twiddle.u_twiddle/_55_ error -60.5 late -24.9 keep
   after 0 u_ifft/g_pair\[2\].g_twiddle.u_twiddle/_55_ 4.7
   pass 1 u_ifft/g_pair\[2\].g_twiddle.u_twiddle/_55_ error -36.4 late -2.9 keep
   after 1 u_ifft/g_pair\[2\].g_twiddle.u_twiddle/_55_ 28.1

It ended at 348.2 ps, 30 ps after the common arrival, behind two delay
buffers, and it is the channel's latest branch on the routed layout too.

The step now reads every branch once after each estimate, before it adds
cells, and reads every added branch once before it takes any out. The spread
left in tree_chan_25 is the pass's step of 32 to 40 ps, which leaves a branch
up to that much early, and the branches above the common arrival that the
speed-up rounds could not bring down. tree_chan_26's smaller step and higher
common arrival did not help: the later passes moved branches that earlier ones
had placed. tree_chan_28's ``BUFx2`` passes gained 1.1 ps. A single buffer
ahead of a head adds about 30 ps or more at the slow corner whatever its size,
so a finer step needs another means. Slower heads and middles on the early
branches (tree_chan_29) narrowed the branch means but widened the spread of
the registers. Moving the latest branches, which no size speeds up, to a tap
nearer the root and balancing them with the others is not yet tried.

The project's clock check of tree_chan_27's routed channel, with the routed
top of runs/make_signoff_4.rst around it (the top's tree was balanced to the
earlier channel's views, so only the channel's own figures are its own):

.. list-table::
   :header-rows: 1

   * - figure
     - clean-clone channel (runs/clock_check_1.rst)
     - tree_chan_27
   * - ``core_clk`` skew with OCV inside each channel (plan 50 ps)
     - 107.7 to 107.8 ps
     - 96.9 to 97.0 ps
   * - channel pin to its registers, late mean (plan 280 ps)
     - 265.3 to 265.5 ps
     - 260.0 to 260.1 ps
   * - ``core_clk`` skew, whole hierarchy, slow and fast
     - 141.9 and 102.7 ps
     - 132.5 and 102.7 ps
   * - ``smp_clk`` skew in each channel, slow
     - 66.4 to 66.6 ps
     - 67.7 to 67.8 ps

Utilization is 54.3% (54.2% before, target 52% within 3 points). The
channel's sign-off was not run on tree_chan_27, and no top was built on it.
The clean-clone run of runs/make_signoff_5.rst was built before this change, at
a5c22f9.
