Metal-only ECO stage: first run on a routed channel with spares
===============================================================

The stage ran ``eco/chan_spare_flop_1`` on a copy of a trial build's routed
channel of the present sources (``6_final.odb``, ``.sdc``, ``.gds``, 704
spare cells), at four threads:

.. code-block:: text

   make chan-metal-eco ECO=eco/chan_spare_flop_1 \
     METAL_ECO_RELEASE_ultx_chan=build/release/ultx_chan/results FLOW_CORES=4 \
     ULTX_METAL_ECO_ROUTE_TRIES=2 DETAILED_ROUTE_END_ITERATION=1

Edit session
------------

The edit session had never run on spares as the flow places them. Two faults
of the stage would have stopped it there, and both were mended before this
run. A spare flop's clock is on a ``core_clk`` leaf from the tree step on, so
the stage's free-spare test, which wanted every input on a tie net, found no
free SDFH. Spares and their tie nets are dont-touch, and the database refuses
every connection to them (``ODB-0369``, ``ODB-0372`` in a scratch edit of the
floorplan). The stage now skips a spare flop's clock in the test and lifts the
dont-touch mark for each edit. The session then ended in seconds:

.. code-block:: text

   704 spare cells in ultx_chan
   line 5: flop is spare_grid_16_sdfhx1_2 (SDFHx1_ASAP7_75t_R) at 46.089 106.245, 1.86 um from a gated leaf of core_clk
   line 6: spare_grid_16_sdfhx1_2/CLK from branch_2_leaf_0_net to branch_47_leaf_2_net
   line 7: gate is spare_grid_16_nand2x1_3 (NAND2x1_ASAP7_75t_R) at 44.874 106.245, 1.22 um from flop
   line 9: spare_grid_16_nand2x1_3/A from spare_grid_16_tie_net to spare_flop_q
   4 nets touched, no cell added, moved or resized
   spare_grid_16_sdfhx1_2 is in use and timed
   spare_grid_16_nand2x1_3 is in use and timed

The released SDC disables 704 spares by name, and the ECO's SDC
(``6_0_eco.sdc``) 702, without the two spares in use.

The change clocks the spare flop and feeds its output into the spare NAND2,
whose output stays open and whose B input stays tied. It therefore makes no
register-to-register path, and its sign-off can't show a path through a used
spare. runs/spare_timing_1.rst shows such a path on a scratch edit.

Route
-----

The route session with the violation loop (held nets that a violation names
lose their wires and get their released guides back, and the route runs
again) started at once. Pin access and track assignment took about 15
minutes, and the session was stopped in the router's first pass
(``DRT-0195 Start 0th optimization iteration``) when the time for this work
ran out, so no violation count was reached.

Not run
-------

The route to its end, the violation loop on real violations, the cell and
wire comparison, the final report, the GDS, the base-layer check on the ECO's
own GDS, the views and ``signoff run signoff/ultx_chan_eco.toml``. The
``[frozen]`` table of the channel's ECO configuration has no ``except`` for
the spare flop that moves from an ungated to a gated leaf, which its
``clock_tree`` item will report.
