Top clock tree: the top's own core_clk registers
================================================

Runs ``tree_top_20`` to ``tree_top_23`` ran the top's tree stage again (``make
top-redo STAGE=cts``, two threads) on the fourth pass's placement and the
fourth pass's channel views, with the channel's new balancing
(runs/tree_chan_8.rst). The runs also carried the flow changes then under way
in ``cts_prepare.tcl``, ``cts_finish.tcl`` and the top's settings (the builder
given the ``smp_clk`` root buffer's net, the forwarded clocks left out of
repair, no buffer removal in repair), so the end-of-stage slack is not this
change's alone. ``tree_top_22`` was stopped in the tree step.

Cause
-----

In the fourth pass the top's ``core_clk`` registers spread from 518.8 to
639.8 ps behind the pin at the tree stage, and the routed top missed setup by
74 ps at the gearbox for that skew (runs/top_signoff_4.rst). The rounds ended at
414.2 to 519.6 ps against a target of 412.3 ps and moved nothing after the
ninth round. The target lay below nearly every branch, and the
top's registers are delayed at the root afterwards anyway to meet the channels'
registers (four BUFx4 stages), so a low target bought nothing.

A second fault showed once the spread narrowed. The builder's repair of long
clock wires puts buffers into the hand-built branches too (seven long wires in
``tree_top_21``), and the balancing took the two cells below each head as its
middle and leaf buffers. Where a repair buffer stood between them it measured
leaf inputs instead of registers: ``tree_top_21`` read its branches at 478.1 to
514.0 ps, while one register's clock arrived at 661.8 ps behind three delay
buffers, its gate, two repair buffers (``wire9820``, ``wire9819``), a middle and a leaf.

Fix
---

The balancing now finds each branch's registers and leaf buffers by walking
down through any buffer. At the top every branch is brought to the latest one
(``ULTX_BALANCE_QUANTILE = 1.0``), since the delay taken at the root falls by
as much. The leaf groups are bounded to 40 um, the memories have leaves of
their own, and the slew is held as in the channel.

.. code-block:: text

   [INFO FLW-0974] round 5: 5 moved, 0 for slew, branches at 416.9 to 537.9 ps
   [INFO FLW-0979] 235 delay buffers ahead of early heads, branches at 511.8 to 550.2 ps against 537.9
   [INFO FLW-0974] round 11: 2 moved, 0 for slew, branches at 508.1 to 549.2 ps against 537.9
   [INFO FLW-0982] core_clk: partition pins at 235.2 ps, their registers at 564.1, top registers at 555.7 behind 1 delay stages

Results
-------

Slow corner, placement parasitics with clock wires at M7's resistance, late
arrival behind the pin, at the end of the tree stage.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass
     - tree_top_20
     - tree_top_21
     - tree_top_23
   * - change
     -
     - median branch, slew held, memory leaves
     - latest branch, leaves and middles bounded
     - latest branch, leaves bounded, branches walked through repair buffers
   * - top's core_clk registers
     - 518.8 to 639.8 ps
     - 544.7 to 631.7 ps
     - 523.8 to 659.1 ps
     - 520.7 to 617.5 ps
   * - skew with the derates
     - 170.4 ps
     - 138.9 ps
     - 185.2 ps
     - 146.3 ps
   * - delay stages at the root
     - 4
     - 4
     - 2
     - 1
   * - core_clk pins over 45 ps of slew
     - not measured
     - 31, worst 62.2 ps
     - 0, worst 44.9 ps
     - 0, worst 44.5 ps
   * - setup / hold at the end of the step
     - -120.0 / -101.5 ps
     - -70.7 / -55.0 ps
     - -74.5 / +11.6 ps
     - -71.3 / +11.6 ps

.. code-block:: text

   [INFO FLW-0973] core_clk: 4065 pins, mean 553.8 ps, 520.7 to 617.5 ps, skew with the derates 146.3 ps
   [INFO FLW-0986] core_clk: clock pin slew at most 44.5 ps at u_grid_writer/g_antenna[0].u_buffer/entry_data[1][13]/CLK, 0 pins over 45 ps
   [INFO FLW-0973] smp_clk: 144 pins, mean 211.4 ps, 210.2 to 224.7 ps, skew with the derates 34.5 ps

Open
----

The branches' means lie within 41 ps (508.1 to 549.2 ps), but the registers
still spread over 97 ps, because the balancing equalizes each branch's mean
and not its far registers. The latest register, in the grid writer
(``entry_index[0][0]``, 620.2 ps), sits behind three repair buffers of long
wires inside its branch. The gearbox still misses setup at the end of the step
by 71.3 ps: ``u_regs/n_rb[4]`` is clocked at 547.7 ps and
``symbol_bits[16]`` at 480.9 ps on the early side, but the path takes 943 ps
from the launching clock pin to the data pin, more than the period, so it
misses on these estimates whatever the skew. The runs used the fourth pass's channel
views, which were written on placement estimates and place the channels'
registers about 86 ps too late, so the top's target of 564.1 ps was not that
of the routed channel. The top was not routed, and the fast corner was not
judged.
