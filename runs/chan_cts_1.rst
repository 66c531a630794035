Channel clock tree and global route
===================================

These runs took the placed channel (``chan_place_4``) through the project's clock
tree stage (``make chan-cts``, eight threads) and global route. The tree is
built with BUFx12 only, sized with M5's wire resistance, with the ten memories'
clock pins held off the tree and joined afterwards to the nearest register leaf
of their own clock. The lane flops and the ``fwd_clk`` gate are moved onto one
new leaf beside the lane pins, with a fixed delay of three buffers ahead of the
gate, and repair runs only after the SDC has been read again with the tree
built (``flow/common/pre_cts.tcl``, ``post_cts.tcl``). The stage takes three
minutes.

Tree
----

With placement parasitics at the slow corner (late), ``core_clk`` reaches its
flops between 400 and 515 ps and ``smp_clk`` between 226 and 266 ps. The spread
of ``core_clk`` comes from the 76 clock gates: the builder puts them on a tree of
their own and balances the ungated registers against it with three delay
buffers (about 130 ps), but the gated branches differ by their fan-out (32 to
228 flops behind one gate). The mean latency behind the pin, midway between
early and late, is 389 ps for ``core_clk`` and 183 ps for ``smp_clk`` at the
slow corner (``ultx_chan_slow_latency.tcl``, from the views of this tree). Both
are above the plan's 250 ps, so the flat insertion at the top exceeds 600 ps.
An explicit buffer at the clock pin was tried and dropped, because the builder
then skips the net (CTS-0105). The obsolete ``-balance_levels`` changed nothing.

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 74 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 408 sinks.
   [INFO FLW-0931] 623 leaf buffers on 78 trees
   [INFO FLW-0933] u_replay/u_ram/u_macro/clk on clkbuf_leaf_31_core_clk_regs, 8.637 um away
   [INFO RSZ-0032] Inserted 6008 hold buffers.

The first global route stopped for 25 minutes in ``repair_design`` on
``scan_en``, an unbuffered net of 5,730 pins, because case analysis had hidden it
from every earlier repair. The clock tree stage now frees ``scan_en`` and repairs
it with placement parasitics (509 buffers in 15 s) before timing repair.

Lane window
-----------

The lane check compares each data bit with ``fwd_clk`` falling at the channel's
pins, so the late and early copies of one bit must both fall inside a 52 ps
window (60 ps output delay less 8 ps of hold uncertainty). The first tree left
it 10 ps short at the slow corner whatever the delay, because a weak flop and
port buffer spread one bit's late and early edges over 53 ps. Swapping the lane
cells on the tree's database gave, at placement, one corner loaded:

.. list-table::
   :header-rows: 1

   * - lane flop, port buffers
     - delay ahead of the gate
     - slow setup / hold (ps)
     - fast setup / hold (ps)
   * - SDFHx1 L, BUFx2 R (synthesis)
     - 3 x BUFx2 R
     - -12.8 / -4.6
     - -5.5 / +23.1
   * - SDFHx2 L, BUFx4 L
     - 3 x BUFx2 R
     - -8.0 / -1.4
     - -4.4 / +25.1
   * - SDFHx4 L, BUFx6f L
     - 3 x BUFx2 L
     - -7.3 / +10.0
     -
   * - SDFHx4 L, BUFx6f L
     - BUFx2 R, 2 x BUFx2 L
     - -0.2 / +1.4
     - +1.4 / +23.3

The last row is the flow's setting. Moving the inverter behind the flop to its
D input shifted the window by 8 ps without widening it, so it was not kept.

Global route
------------

Global route found no overflow, with 14.1% of the resources used and 326,873 um
of wire. With its parasitics, one corner at a time (both modes' other paths
included), the channel is clean except one lane bit at the slow corner:

.. code-block:: text

   slow  worst slack max 0.31   (lane_frame)      min -5.04  (lane_data[20])
   fast  worst slack max 1.06   (lane_frame)      min  5.29  (u_input_buffer/pin_long_cp)

The flow's own report, with both corners loaded, shows the lane outputs at
-173 ps, because the forwarded clock's latency then mixes the corners. Those
figures are not used.

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree (chan_cts_trial_1)
     - this tree
   * - core_clk flops, slow late
     - 410 to 638 ps
     - 400 to 515 ps
   * - hold buffers
     - 6,944
     - 6,008 (and 202 at global route)
   * - slow setup / hold at global route
     - not judged
     - +0.31 / -5.04 ps
   * - global route overflow
     - 0
     - 0
