Channel clock tree: clock pin slew and branch spread
====================================================

Runs ``tree_chan_18`` to ``tree_chan_23`` ran the channel's tree stage again
(``make chan-redo STAGE=cts``, two threads) on the placement of the fourth pass
(``chan_route_4``), to remove the clock pins over sign-off's slew limit and to
narrow the spread of the ``core_clk`` branches. ``tree_chan_grt_3`` routed the
last of them globally. The reference is the fourth pass's own tree stage,
timed again in a session of its own on its ``4_cts.odb``, and its routed
``6_final.odb`` with ``6_final.spef`` at the typical corner.

Clock pin slew
--------------

Sign-off counted 73 of 5,692 clock pins over 60 ps at the typical corner.
The routed channel timed with its SPEF at that corner in a session of its own
gives 78 pins over 60 ps with the same worst pin, and every one of them lies
behind five drivers:

.. code-block:: text

   pins 5698 over 78
   129.5 u_ifft/g_pair[4].u_second/g_line.u_line/write_address[4]/CLK   branch_3_leaf_3 BUFx24 fanout 23
    78.2 u_fifo/head_word[7]/CLK                                         u_fifo/_771_ ICGx3 fanout 35
   34 pins behind u_fifo/_770_, 34 behind u_fifo/_771_, 7 behind branch_3_leaf_3,
   2 behind branch_3_leaf_1, 1 behind branch_4_leaf_2

The three leaves belong to stand-ins of ungated registers, which also carry the
memory clock pins. A memory clock pin is 25 fF, as much as about 60 register
clock pins, and the leaf groups counted it as one sink: ``branch_3_leaf_3``
drove three of them, 75 fF of its 92 fF, and read 97 ps at the slow corner on
estimates although it had been sized up to BUFx24 by the balancing rounds. The
two gates belong to ``smp_clk``, which the builder makes. It drives the 34
registers of each crossing FIFO word straight from the gate, which the tree
step had set to ICGx3 together with the ``core_clk`` gates. The tree stage's
report measured arrival only, so none of this showed before sign-off.

The tree step now gives each memory its own leaf (BUFx16f) beside its clock
pins, bounds each leaf group to 40 um across as well as to 24 pins, and sets the
other clocks' gates to ICGx8DC (in a trial on the fourth pass's tree, the FIFO
gate read 44.9 ps at the slow corner on estimates, against 97.0 ps as ICGx3). The balancing rounds hold the slew: a
gate, stand-in, middle or leaf buffer whose loads see more than 45 ps at the
slow corner is moved one size up and never down again. The report gives a slew
line for each clock:

.. code-block:: text

   [INFO FLW-0986] core_clk: clock pin slew at most 43.6 ps at u_fifo/u_ram/u_macro/wclk, 0 pins over 45 ps
   [INFO FLW-0986] smp_clk: clock pin slew at most 46.9 ps at u_fifo/u_ram/u_macro/rclk, 1 pins over 45 ps

Branch spread
-------------

In the fourth pass the rounds stopped at 275.4 to 335.2 ps because most cells
had reached the end of their size lists: 23 of the 74 gates stood at ICGx8DC
and most leaf buffers at BUFx24. The target (279.4 ps, the
pin's buffer plus 270 ps) lay below almost every branch, so the late ones could
go no faster and the early ones were slowed with ICGx1 gates, BUFx4 middles and
BUFx6f leaves. Two causes make a branch late. The distribution reaches the
heads at 187 to 223 ps, set by which of its eight last buffers feeds them and
how heavily it is loaded. The large gated branches (128 to 512 registers) then
take 45 to 54 ps from the gate's output to their leaves, against 25 to 35 ps in
the small ones.

The rounds are now in three steps (``cts_balance.tcl``). The first six rounds
only speed up branches later than the old target. The common arrival is then
taken from the branches as they stand, as the arrival below which nine tenths
of them lie, and each
earlier branch gets BUFx4 delay buffers ahead of its head. One such buffer adds
32 to 40 ps at the slow corner, so each is kept only where it brings its branch nearer the common arrival without passing it.
The last six rounds size the leaves towards that arrival.

.. code-block:: text

   [INFO FLW-0974] round 5: 22 moved, 0 for slew, branches at 277.1 to 337.0 ps
   [INFO FLW-0979] 89 delay buffers ahead of early heads, branches at 293.6 to 346.8 ps against 318.4
   [INFO FLW-0974] round 11: 3 moved, 0 for slew, branches at 290.4 to 348.1 ps against 318.4
   [INFO FLW-0973] core_clk: 5537 pins, mean 308.5 ps, 273.7 to 338.7 ps, skew with the derates 91.1 ps

Results
-------

Slow corner, placement parasitics with clock wires at M5's resistance, late
arrival behind the pin, at the end of the tree stage. Slew is on estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - fourth pass
     - tree_chan_20 (median)
     - tree_chan_23 (nine tenths)
   * - core_clk mean
     - 280 ps
     - 298.7 ps
     - 303.1 ps
     - 308.5 ps
   * - core_clk range
     -
     - 256.6 to 335.5 ps
     - 264.4 to 338.6 ps
     - 273.7 to 338.7 ps
   * - core_clk skew with the derates
     - 50 ps
     - 103.4 ps
     - 99.4 ps
     - 91.1 ps
   * - clock pins over 45 ps, slow corner
     -
     - 92 over 60 ps, worst 97.0 ps
     - 1, worst 46.9 ps
     - 1, worst 46.9 ps
   * - smp_clk skew with the derates
     - 80 ps
     - 63.9 ps
     - 57.9 ps
     - 57.9 ps
   * - setup / hold at the end of the step
     - 0
     - +7.7 / +7.0 ps
     - +21.8 / +9.5 ps
     - +44.6 / +9.1 ps
   * - hold buffers
     -
     - 6,485
     - 5,068
     - 4,581

``tree_chan_18`` (nine tenths) and ``tree_chan_19`` (the median)
kept every delay buffer: 283.0 to 359.8 ps with 103.7 ps of skew, and 264.9 to
338.6 ps with 98.9 ps. ``tree_chan_20`` (the median) and ``tree_chan_21`` (nine
tenths) removed a buffer only where it made its branch worse, which still let a
branch pass the common arrival by almost as much as it had been short
(``tree_chan_21``: 283.7 to 358.8 ps, 102.2 ps). From ``tree_chan_22`` on, a
buffer is kept only where its branch does not pass the arrival, and the leaf
groups are bounded in extent. ``tree_chan_23`` is ``tree_chan_22`` with the
branches found by walking through any buffer (runs/tree_top_16.rst), and gave
the same figures to the last digit.

Global route
------------

``tree_chan_grt_3`` (``make chan-redo STAGE=grt``, two threads, 15 minutes)
routed ``tree_chan_23`` with no overflow (13.8% of resources) and added 245 hold
buffers (361 in the fourth pass), with no setup violation. The stage reports
no clock figures, so its database was routed globally again in a session of
its own, each corner alone, and the tree step's report run on the global
routes' parasitics:

.. code-block:: text

   slow:    core_clk: 5537 pins, mean 321.8 ps, 282.4 to 355.1 ps, skew with the derates 99.6 ps
   slow:    core_clk: clock pin slew at most 48.5 ps at u_input_buffer/entry[0][11]/CLK, 61 pins over 45 ps
   slow:    smp_clk: 161 pins, mean 161.0 ps, 124.1 to 169.6 ps, skew with the derates 57.3 ps
   typical: core_clk: clock pin slew at most 38.7 ps at u_input_buffer/entry[0][11]/CLK, 0 pins over 60 ps
   typical: smp_clk: clock pin slew at most 44.7 ps at u_fifo/head_word[14]/CLK, 0 pins over 60 ps

The same report on the fourth pass's routed channel with its SPEF reads
``core_clk`` at 269.5 ps mean, 232.2 to 327.2 ps and 117.1 ps of skew, with
140.5 ps of slew at the slow corner (129.5 ps at the typical corner). Global
routes read this tree 13 ps later and 8.5 ps wider than placement did, while
placement read the fourth pass's tree 29 ps later than its SPEF (298.7 against
269.5 ps mean), so the figures of the two trees are not on one footing. No
clock pin is over sign-off's 60 ps at the typical corner on global routes; the
worst, 44.7 ps on ``smp_clk``, lies 15.3 ps inside it.

Open
----

The channel still misses both ``core_clk`` budgets, and the mean rose by 10 ps
in exchange for 12 ps less skew. The latest branches stay where they were, at
337 to 348 ps: the heavy gates on the late distribution buffers, which no size
makes faster. When the early branches got their delay buffers, the latest
branch moved from 337.0 to 346.8 ps although it received none; why was not
found. The crossing FIFO's read clock pin, on the builder's tree, is 1.9 ps
over the tree's own slew limit. At global route, 61 ``core_clk`` pins are over
45 ps at the slow corner (at most 48.5 ps), so the tree-stage limit does not
hold its margin through routing. The channel was not routed in detail, its
views were not written again, and the fast corner and sign-off's own slew
check were not run on the new tree.
