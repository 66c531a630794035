Channel tree step: leaf buffers below the crossing FIFO's clock gates
=====================================================================

Run ``tree_chan_42`` repeated the channel's tree stage (``make chan-redo
STAGE=cts FLOW_CORES=4``) on the placement of the whole run of 3eee7b6, whose
channel sign-off failed the clock slew limit. The reference is that run's own
tree stage, with the same scripts but for this change. Slews and arrivals
below were read in sessions of their own on each ``4_cts.odb`` at the typical
corner, with the platform's wire estimate after placement and after a global
route (M2 to M6, clocks on M4 to M6), and on the reference's routed layout
with sign-off's typical SPEF.

Cause
-----

Sign-off of the channel in the run of 3eee7b6 reported:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed
       fail slew/func/TT: 69.837 ps (at most 60), u_fifo/head_word[19]$_DFFE_PP_/CLK; 26 of 5741 pins over

The builder makes ``smp_clk`` and drives the 34 registers behind each of the
crossing FIFO's two clock gates (``u_fifo/_770_`` and ``u_fifo/_771_``)
straight from the gate, which the tree step sets to ICGx8DC, the largest
gate. The registers of ``u_fifo/_771_`` were placed over 4.4 x 13.8 um at
the tree stage and 6 x 20 um in the routed layout, and 24 of them were over
60 ps there (the routed layout read with the typical SPEF gives sign-off's
69.8 ps and 26 pins). The tree step's own slew line is on estimates at the
slow corner, where these pins read below the worst of the builder's leaves,
so it did not show them. In an earlier run of nearly the same sources the
same registers were placed within 6.4 x 6.2 um and passed.

Fix
---

Every gate of a clock that the builder makes, and whose loads are all
registers, now drives them through leaf buffers (BUFx12, the branches' leaf
cell), grouped by place as the branches' leaves are (at most 24 pins and
40 um across). All of a gate's registers sit one buffer below it. The
builder sees only the gate, as before, and detailed placement legalizes the
leaves with the builder's buffers::

   [INFO FLW-0969] 6 leaf buffers below 2 gates of the builder's clocks

Each gate got three leaves (8, 17 and 9 registers below ``u_fifo/_770_``, 9,
14 and 11 below ``u_fifo/_771_``).

Results
-------

The tree stage's report (slow corner, estimates):

.. code-block:: text

   reference
   [INFO FLW-0973] smp_clk: 174 pins, mean 160.7 ps, 145.9 to 182.8 ps, skew with the derates 50.8 ps
   [INFO FLW-0986] smp_clk: clock pin slew at most 61.6 ps at u_lane_tx/drop_count\[4\]$_SDFFE_PP0P_/CLK, 38 pins over 45 ps
   tree_chan_42
   [INFO FLW-0973] smp_clk: 174 pins, mean 166.9 ps, 160.1 to 182.8 ps, skew with the derates 38.0 ps
   [INFO FLW-0986] smp_clk: clock pin slew at most 61.6 ps at u_lane_tx/drop_count\[4\]$_SDFFE_PP0P_/CLK, 4 pins over 45 ps

The gates' registers were the earliest ``smp_clk`` pins, one stage above the
others. They now sit at the same depth as every other ``smp_clk`` register,
and the skew narrowed. The ``core_clk`` line, setup (+47.2 ps) and hold
(+7.8 ps) after repair and the 5,044 hold buffers are the same in both runs.

Typical corner, the 34 registers of each gate:

.. list-table::
   :header-rows: 1

   * - gate, parasitics
     - reference: worst slew, arrival
     - tree_chan_42: worst slew, arrival
   * - ``u_fifo/_771_``, placement estimate
     - 53.3 ps, 208.1 to 219.5 ps
     - 12.7 ps, 228.5 to 232.0 ps
   * - ``u_fifo/_771_``, global route
     - 72.2 ps (27 pins over 60 ps), 180.2 to 195.9 ps
     - 13.5 ps, 198.5 to 200.8 ps
   * - ``u_fifo/_771_``, routed, sign-off's SPEF
     - 69.8 ps (24 pins over 60 ps), 130.7 to 149.2 ps
     - not run
   * - ``u_fifo/_770_``, placement estimate
     - 33.2 ps, 208.9 to 214.0 ps
     - 14.3 ps, 222.6 to 226.9 ps
   * - ``u_fifo/_770_``, global route
     - 40.8 ps, 179.3 to 186.5 ps
     - 15.6 ps, 194.2 to 198.3 ps

The leaf adds about 13 ps to the registers' mean arrival, and each gate's
registers now lie within about 4 ps of each other.

Open and not run
----------------

The change was not routed or signed off. Two other ``smp_clk`` pins stay over
the limit, on the builder's own tree: ``u_lane_tx/drop_count[2]`` and
``u_lane_tx/drop_count[4]`` read 66.8 ps in the reference's routed layout and
69.4 and 69.5 ps on this run's global route. The builder's sink clustering hung
both (y = 73 to 74 um) on ``clkbuf_3_3__f_smp_clk_regs`` at y = 23 um, about
50 um away, and ``drop_count[5]`` on a leaf 43 um away, while their neighbours
hang on leaves 4 to 9 um from them.
Sign-off's clock slew item will still fail on those pins until the builder's
far sinks are handled. The top's tree stage, which sources the same step, was
not run with the change.
