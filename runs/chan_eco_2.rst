Channel ECO: the forwarded clock's delay stage
==============================================

The first sign-off run of the second-pass channel (stopped once its timing was
read) found the lane window at the channel's pins shifted late against the
first pass:

.. code-block:: text

   fail output_setup/func/SS: -0.005537 ns, u_lane_tx/lane_data[2] to lane_data[2]; 31 of 36 endpoints miss
   fail output_setup/func/FF: -0.004005 ns, lane_data[2]; 27 of 36 endpoints miss
   slow hold: lane_data[15] +9.5 ps; fast hold: lane_data[15] +29.7 ps

So the forwarded clock had to move about 7 ps later at the slow corner. One
stage of its fixed delay, ``forward_delay_1``, was swapped from BUFx2 LVT to
BUFx2 RVT, about 6 ps slower at the slow corner, by the scripted ECO stage
``do-ultx-eco-swap`` (``flow/common/eco_swap.tcl``, pairs in ``ULTX_ECO_SWAPS``).
The two cells share footprint and pins, so no wire moved; the stage writes
``5_4_eco.odb`` over the routed database, and the final stage, the GDS merge and
the channel's views were run again from it (about two minutes in all).

.. code-block:: text

   [INFO FLW-0952] forward_delay_1: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R

The expected result, before the sign-off run that judges it: slow setup about
+0.5 ps and hold about +3.5 ps, fast setup about -1 ps and hold about +27 ps.
The LEF is unchanged by the swap, so the top keeps its placement.

The swap stands in the channel's configuration, and ``make chan-final`` runs
the stage between detailed route and the final stage, so a rebuild from the
sources reaches the same layout.
