Top ECO stage: the core_clk tree sized on the routed wires
==========================================================

``flow/common/eco_clock.tcl`` (a9018e8) runs at the start of the top's ECO
session, on the routed top with its extracted wires. It reads the aim as the
channels' ``core_clk`` pins plus their view's latency plus
``ULTX_ECO_CLOCK_ALLOWANCE`` (9 ps), sizes the root and its delay stage to
bring the mean of the top's 4,140 clock pins to it, and then steps each cell
of the top's own tree, from the root down, one size where that brings the
earliest and latest pin behind it nearer the aim and keeps every load of the
cell within 45 ps of slew. Only sizes change, so the wires keep their routes
until the stage's reroute.

The trial ran the stage (``do-ultx-eco``, 4 threads) with the repository's
configuration on the routed top of 411645a (``5_3_fillcell.odb`` of
runs/make_signoff_12.rst), whose own tree step is the earlier one.

.. code-block:: text

   [INFO FLW-0956] core_clk before: 4140 registers at 490.2 to 556.7 ps, mean 517.9, against 490.8
   [INFO FLW-0956] core_clk with a root BUFx12f_ASAP7_75t_L: 4140 registers at 475.2 to 540.7 ps, mean 502.9, against 490.8
   [INFO FLW-0956] core_clk pass 0, 257 cells stepped: 4140 registers at 479.1 to 515.7 ps, mean 490.8, against 490.8
   [INFO FLW-0956] core_clk pass 1, 70 cells stepped: 4140 registers at 481.0 to 515.4 ps, mean 491.8, against 490.8
   [INFO FLW-0956] core_clk pass 2, 3 cells stepped: 4140 registers at 481.0 to 515.4 ps, mean 491.8, against 490.8

The stage resized 293 clock cells, ``core_clk_level_0`` among them
(``BUFx4`` to ``BUFx6f``). The session's hold repair found no violation, and
setup repair resized 31 cells and ended at +15.6 ps against its 15 ps margin.

The reroute reached 0 violations, but the session then stopped at
``check_placement`` (``DPL-0033``, 29 overlaps): the resized clock cells had
kept the ``FIRM`` status of the tree step, so legalization did not move them.
d315eb7 releases resized ``FIRM`` cells for legalization and holds them again
after.

Allowance
---------

In the run of 411645a the channels' registers came out 13.3 ps after their
pins plus the view's latency on average (275.5 to 275.9 ps behind pins at
217.6 to 220.8 ps, against 262.4 ps in the view). With the channels' two
latest latches brought to their next register, the dump's pairs give the
lowest skew, 85.6 ps, with the top's registers centred 3 to 9 ps before the
channels' mean, for a top range of 40 ps or less, and 93.9 ps or more at
3 ps after it. 13.3 - 4 = 9 ps.

Not yet run
-----------

The reroute with d315eb7, the final stage and the flat clock check on this
trial's layout, and the stage inside a whole run.
