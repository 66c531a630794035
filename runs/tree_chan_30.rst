Clock tree step: early leaves, the ceiling of the delay pass and the top's common arrival
=========================================================================================

Runs ``tree_chan_30`` to ``tree_chan_34`` repeated the channel's tree stage
(``make chan-redo STAGE=cts FLOW_CORES=4``) on the placed channel of a clean
build of commit 8973e2f, and ``tree_top_43`` repeated the top's tree stage
(``make top-redo STAGE=cts FLOW_CORES=4``) on the placed top and channel views
of the same build. Figures are the tree step's own, at the slow corner on
placement parasitics, with clock wires at the resistance of M5 (channel) or
M7 (top). The baseline is that build's own tree stage, which equals
tree_chan_25 (runs/tree_chan_24.rst).

Cause
-----

The registers of the channel, read after the tree step with the wires of the
step (a script that lists every ``core_clk`` register with the cells above it
and groups them by leaf), showed two kinds of outlier. The earliest leaves sat
on branches that the delay pass had left early, because a delay buffer was
kept only where the branch ended no more than 3 ps after the common arrival,
although nine branches in ten lay up to 19 ps below the latest one. Others
were single leaves early on a branch whose mean was on time. The latest
leaves were large leaves at the end of long middle wires, which the leaf
rounds had stepped up to ``BUFx24`` and made slower.

At the top, every branch but two had two delay buffers ahead of its head
(187 in all), because the common arrival was the top's latest branch, 522.2 ps,
and the top's registers ended at 511.1 ps against the partitions' 482.8 ps.
The root delay that was meant to level the two then had nothing to add. The
four precoder registers 40 ps before the rest of the top sit on
``branch_47_leaf_0``, a leaf of four registers under a middle of its own.

.. list-table::
   :header-rows: 1

   * - run
     - change to the tree step
     - ``core_clk`` pins (tree step's report)
     - skew with the derates
   * - baseline (channel)
     - commit 8973e2f
     - 276.6 to 330.0 ps, mean 302.1 ps; 5,241 hold buffers
     - 79.7 ps
   * - tree_chan_30
     - a head delay kept where it does not pass the latest branch; early leaves
       delayed with the same rule after the head delays
     - 291.7 to 334.1 ps, mean 308.9 ps; 5,101 hold buffers
     - 70.2 ps
   * - tree_chan_31
     - tree_chan_30, and branches later than the common arrival moved to the
       net above their distribution buffer, a delay kept where it brings the
       branch nearer, and the speed-up rounds again after the delays
     - 291.7 to 328.8 ps, mean 311.6 ps; 5,041 hold buffers. Moving a branch
       up slowed the other branches of that net, the latest going from 337.0
       to 340.7 ps. Not kept.
     - 64.9 ps
   * - tree_chan_32
     - tree_chan_30 without the move, a delay kept where it brings the branch
       nearer without passing the latest branch, ``BUFx4f`` and ``BUFx5`` as
       leaf sizes, early leaves delayed half way through the leaf rounds, and a
       leaf step taken back where its registers end further from the arrival
     - 296.0 to 330.5 ps, mean 308.7 ps; 4,856 hold buffers. About 240 of
       250 leaf steps a round were taken back.
     - 62.7 ps
   * - tree_chan_33
     - tree_chan_32, with a step taken back only where the leaf's own stage
       (input to registers) moved the wrong way
     - 296.0 to 330.5 ps, mean 308.7 ps; 4,855 hold buffers
     - 62.7 ps
   * - tree_chan_34
     - tree_chan_33, with a leaf whose step was taken back stepping the other
       way in the next round (commit 9946e11)
     - 296.0 to 330.5 ps, mean 308.8 ps; 4,842 hold buffers
     - 62.7 ps
   * - baseline (top)
     - commit 8973e2f
     - 443.4 to 526.0 ps, mean 508.3 ps; 5,132 hold buffers; top registers
       at 511.1 ps against the partitions' 482.8 ps
     - 124.8 ps
   * - tree_top_43
     - the scripts of tree_chan_34, with the top's common arrival taken from
       the partitions' pins and the latency of the partition's view
     - 466.2 to 513.2 ps, mean 482.1 ps; 4,946 hold buffers; 82 head delay
       buffers; top registers at 485.1 ps against 482.8 ps, no root delay
     - 91.4 ps

The leaf rounds gain almost nothing once their steps are judged: at a light
load a larger ``ASAP7`` buffer is often slower than a smaller one, and the
leaves of one middle stepping together move the middle the other way. Their
value is that they no longer make a leaf slower while trying to speed it up.
The gain of tree_chan_30 to tree_chan_34 comes from the delay pass: its
finest step is still one buffer, but a branch or leaf may now end above the
common arrival up to the latest branch, which halves how far below it one can
stay.

After the repair of the tree stage, the channel's worst setup slack is
+12.0 ps (+33.7 ps in the baseline) and hold +9.5 ps; the top's is -0.57 ps
and hold +12.1 ps (-0.74 ps and +12.1 ps in the baseline).

Open-high latches
-----------------

The routed channel of commit 9946e11 (runs/make_signoff_6.rst) puts its
latest ``core_clk`` leaf at ``u_chan0/scan_lockup_in_1``, 540.8 ps, while its
latest flop reads 525.1 ps. The lockup latch at a chain's input opens high and
closes on the falling edge, which comes later through the tree than the rising
edge that the step balanced. From commit cbba1cc on, the tree step reads an
open-high latch by its falling edge, counted from that edge at the source, and
moves such a latch that is later than the common arrival to the net above its
leaf, keeping the move where the latch ends nearer.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - tree_chan_35, tree_top_44
     - the latch step, with the falling edge read without taking off the half
       period
     - every latch read 470 ps late, three of three moved at each level, and
       the channel's branch means and common arrival were thrown off by the
       latches on them. Not kept.
   * - tree_chan_36
     - the half period taken off
     - one of the channel's three input latches moved; ``core_clk`` pins
       296.2 to 330.5 ps, skew with the derates 62.6 ps (falling edge at the
       latches); 4,852 hold buffers
   * - tree_top_45
     - the same at the top, on the channel views of runs/make_signoff_6.rst
     - three of three input latches moved; ``core_clk`` pins 469.3 to 509.9 ps,
       85.3 ps, the same as that run's own tree step; 4,938 hold buffers

On placement parasitics the latches were not the extremes at either level, so
the tree step's figures barely move. Whether the move takes the 16 ps off the
routed channel has not been measured: no level was routed with it.

Not measured here: global and detailed route of these trees, the flat check
and sign-off. The clean-clone run of commit 9946e11 (runs/make_signoff_6.rst)
gives them.
