Channel tree step: smp_clk slew below the FIFO's gates and on far leaves
========================================================================

Runs ``tree_chan_42`` and ``tree_chan_43`` repeated the channel's tree stage
(``make chan-redo STAGE=cts FLOW_CORES=4``) on the placement of the whole run
of 3eee7b6, whose channel sign-off failed the clock slew limit,
``tree_chan_42`` with the leaves below the gates alone and ``tree_chan_43``
with both changes below. The reference is that run's own tree
stage, with the same scripts but for these changes. Slews and arrivals below
were read in sessions of their own on each ``4_cts.odb`` at the typical
corner, with the platform's wire estimate after placement and after a global
route (M2 to M6, clocks on M4 to M6), and on the reference's routed layout
with sign-off's typical SPEF, which gives sign-off's figures again.

Cause
-----

Sign-off of the channel in the run of 3eee7b6 reported:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed
       fail slew/func/TT: 69.837 ps (at most 60), u_fifo/head_word[19]$_DFFE_PP_/CLK; 26 of 5741 pins over

Of the 26 pins, 24 are registers of the crossing FIFO's ``head_word``. The
builder makes ``smp_clk`` and drives the 34 registers behind each of the
FIFO's two clock gates (``u_fifo/_770_`` and ``u_fifo/_771_``) straight from
the gate, which the tree step sets to ICGx8DC, the largest gate. The
registers of ``u_fifo/_771_`` were placed over 7.4 x 18.9 um (y 95.3 to
114.2 um). In an earlier run of nearly the same sources they lay within 7.8 x
5.7 um and passed.

The other two are ``u_lane_tx/drop_count[2]`` and ``drop_count[4]`` at
66.8 ps. The builder's sink clustering hung them, at y = 99 um, on
``clkbuf_3_3__f_smp_clk_regs`` at (192.1, 31.7) um, 77 um away, and
``drop_count[5]`` and ``skip_q`` on another leaf 60 um away, while their
neighbours hang on leaves about 10 um from them.

The tree step's own slew line, on estimates at the slow corner, gave
``drop_count[4]`` at 61.6 ps as the worst ``smp_clk`` pin and 38 pins over its
45 ps. The balance rounds, which hold that limit, size only the hand-built
tree, so nothing acted on it.

Fix
---

Every gate of a clock that the builder makes, and whose loads are all
registers, now drives them through leaf buffers (BUFx12, the branches' leaf
cell), grouped by place as the branches' leaves are (at most 24 pins and
40 um across). All of a gate's registers sit one buffer below it. The builder
sees only the gate, as before, and detailed placement legalizes the leaves
with the builder's buffers. Each gate got three leaves (8, 17 and 9 registers
below ``u_fifo/_770_``, 9, 14 and 11 below ``u_fifo/_771_``)::

   [INFO FLW-0969] 6 leaf buffers below 2 gates of the builder's clocks

After the builder, a register further than 40 um from its leaf (the span of a
hand-built leaf group) moves to the nearest leaf of the builder's tree at the
same depth. In ``tree_chan_43`` that moved the four far registers and
``u_lane_tx/lane_data[2]`` (40.9 um from its leaf) to leaves 7 to 11 um from
them::

   [INFO FLW-0968] 5 registers moved to a nearer leaf of the builder's trees

Results
-------

The tree stage's report (slow corner, estimates):

.. code-block:: text

   reference
   [INFO FLW-0973] smp_clk: 174 pins, mean 160.7 ps, 145.9 to 182.8 ps, skew with the derates 50.8 ps
   [INFO FLW-0986] smp_clk: clock pin slew at most 61.6 ps at u_lane_tx/drop_count\[4\]$_SDFFE_PP0P_/CLK, 38 pins over 45 ps
   tree_chan_42, leaves below the gates
   [INFO FLW-0973] smp_clk: 174 pins, mean 166.9 ps, 160.1 to 182.8 ps, skew with the derates 38.0 ps
   [INFO FLW-0986] smp_clk: clock pin slew at most 61.6 ps at u_lane_tx/drop_count\[4\]$_SDFFE_PP0P_/CLK, 4 pins over 45 ps
   tree_chan_43, and far registers moved
   [INFO FLW-0973] smp_clk: 174 pins, mean 166.2 ps, 161.0 to 171.8 ps, skew with the derates 26.1 ps
   [INFO FLW-0986] smp_clk: clock pin slew at most 42.8 ps at u_fifo/u_ram/u_macro/rclk, 0 pins over 45 ps

The gates' registers were the earliest ``smp_clk`` pins, one stage above the
others. They now sit at the same depth as every other ``smp_clk`` register,
and the skew narrowed. The ``core_clk`` line, setup (+47.2 ps) and hold
(+7.8 ps) after repair and the 5,044 hold buffers are the same in the
reference and ``tree_chan_42``. In ``tree_chan_43`` the repair put in 5,040
hold buffers, with the same worst setup and hold slack.

Typical corner, clock pins of ``smp_clk`` registers:

.. list-table::
   :header-rows: 1

   * - pins, parasitics
     - reference
     - tree_chan_42
     - tree_chan_43
   * - ``u_fifo/_771_``'s 34, placement estimate
     - 53.3 ps, arrival 208.1 to 219.5 ps
     - 12.7 ps, 228.5 to 232.0 ps
     - the same
   * - ``u_fifo/_771_``'s 34, global route
     - 72.2 ps (27 over 60 ps), 180.2 to 195.9 ps
     - 13.5 ps, 198.5 to 200.8 ps
     - the same
   * - ``u_fifo/_770_``'s 34, global route
     - 40.8 ps, 179.3 to 186.5 ps
     - 15.6 ps, 194.2 to 198.3 ps
     - the same
   * - every ``smp_clk`` register, global route
     - 72.2 ps, 29 over 60 ps
     - 69.5 ps at ``drop_count[4]``, 2 over 60 ps
     - 32.0 ps, none over 60 ps
   * - every ``smp_clk`` register, routed with sign-off's SPEF
     - 69.8 ps, 26 over 60 ps
     - not run
     - not run

The leaf adds about 13 ps to the FIFO registers' mean arrival, and each gate's
registers now lie within about 4 ps of each other.

Not run
-------

Neither tree was routed or signed off, so the routed slew is a forecast from
the global route, which read the reference 2.4 ps above its routed SPEF. The
top's tree stage, which sources the same step, was not run with the changes.
Seven clock pins of ``u_ifft/g_pair[6].u_second`` read 60 to 70 ps in the
reference's routed layout in the same session. Sign-off did not count them, and they were not examined further.
