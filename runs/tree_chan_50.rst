Clock tree steps for the hierarchy's core_clk skew
==================================================

The whole run of 411645a (runs/make_signoff_12.rst) missed the specification's
100 ps of ``core_clk`` skew at 132.1 ps (slow corner). Its flat dump
(``build/checks/clocks/slow.txt``) was read pair by pair with the check's
pairing, and the top's tree-stage database was timed again beside the routed
one (top alone, the channels by their slow view):

.. code-block:: text

   level       leaves  late mean  late p99  latest
   top           4140      516.8     543.4   556.0
   u_chan0       5579      496.7     514.3   530.6
   u_chan1       5579      493.1     510.6   527.0

   top late vs u_chan1 early    132.1  scan_lockup_in_18 / u_chan1 ifft cells[2][18]
   top late vs top early         98.7  scan_lockup_in_18 / spare_grid_28_sdfhx1_1
   u_chan0 late vs u_chan1 early 99.6  u_chan0/scan_lockup_in_2 / u_chan1 ifft cells[2][18]

Three causes were found.

- The top's registers stood 18.6 ps after the channels' at the tree stage
  (``FLW-0982``: aim 502.2 ps, top 513.8 ps behind one delay stage and a
  ``BUFx12f`` root). The trunk step adds delay stages while the registers are
  more than half a stage early with the root as it is, and the root trim spans
  only about 15 ps, so it could not take the stage back.
- Routing moved the top's registers by -16.3 to +33.8 ps against the tree
  stage's estimate (mean +3.0 ps, deviation 7.7 ps). The worst was
  ``branch_69``, a grid bank's read registers: the 115 um output wire of
  their clock gate is routed on M5 and was estimated on M7, and the slew it
  leaves at the branch's middle buffer added another 12 ps.
- The latest leaves at both levels were lockup latches. An open-high latch
  closes on the falling edge, which arrived 42 ps after the rising edge at the
  top (behind two ``BUFx4`` delay cells) and 20 ps after it in the channel,
  while the balance aims the rising edge. At the top the latch step had moved
  them one level up, not enough. In the channel two latches were within 3 ps
  when the latch step ran, and 13.6 and 15.1 ps late once the tree step's
  repair and legalization were done.

Changes
-------

- a9018e8, ``cts_trunk.tcl``: the trim also sizes the last delay stage
  (``ULTX_LEVEL_CELLS``) with every root cell and tries one stage fewer.
- a9018e8, ``eco_clock.tcl``: the ECO stage sizes the top's own tree on the
  extracted wires (runs/top_eco_3.rst).
- 5991bf0, ``cts_latches.tcl``: at the end of the tree step, every lockup
  latch that ``core_clk`` reaches and that is more than 3 ps after the mean of
  the balanced registers is tried on each of the four nets above it, straight
  or behind a ``BUFx2``, ``BUFx3`` or ``BUFx4`` of its own, and, if no gate is
  above it, on the three ungated leaves within 40 um that are nearest in
  time. It stays where the estimate puts its falling edge nearest.

Results at the tree stage
-------------------------

Each step was run on the placed databases of 411645a, through ORFS's
``do-cts`` with the repository's configuration (4 threads).

.. list-table::
   :header-rows: 1

   * - figure, top, slow corner, estimate
     - 411645a
     - trunk trim of a9018e8
   * - aim for the top's registers (``FLW-0982``)
     - 502.2 ps
     - 502.2 ps
   * - top's registers by the trunk step
     - 513.8 ps, one stage, ``BUFx12f`` root
     - 496.7 ps, no stage, ``BUFx8`` root
   * - top's clock pins (``FLW-0973``)
     - 496.3 to 530.3 ps, mean 511.0
     - 479.1 to 513.8 ps, mean 493.9
   * - skew with the derates (``FLW-0973``)
     - 81.2 ps
     - 80.4 ps

Drafts of the latch step ran inside the balance, where one moved the
channel's ``scan_lockup_in_0`` one level up, to 26 ps early. The step of
a9018e8 runs at the end of the tree step but took its latches from the
balance's leaf records, and on the channel it found only ``scan_lockup_in_1``
late (6.2 ps early after its move), since those records missed the two latches
of ``branch_1_leaf_0``. The step of 5991bf0 was run in a session on the
channel's tree-stage database of that trial, with the same estimate:

.. code-block:: text

   [INFO FLW-0963] scan_lockup_in_0/CLK: -0.8 ps from the registers' mean on branch_1_middle_0_net through a BUFx2_ASAP7_75t_L
   [INFO FLW-0963] scan_lockup_in_2/CLK: 1.6 ps from the registers' mean on branch_1_middle_0_net through a BUFx3_ASAP7_75t_L
   [INFO FLW-0964] 2 of 2 late open-high latches moved, 2 behind a leaf of their own

Only 8 ungated leaves lie within 100 um of those two latches, and none came
nearer than 11.6 ps by prediction. At the top a draft of the step put
``scan_lockup_in_16`` to ``18`` on ``core_clk_standin_0``'s net, 9.9 to
10.9 ps before the aim.

Not run
-------

Neither level was routed from these tree stages in this record, and the
latch step of 5991bf0 has not run inside the flow. The flat result is that of
the next whole run.
