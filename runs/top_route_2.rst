Top, second pass to GDS
=======================

The second pass rebuilt the top from synthesis on the frozen RTL (f343691), with
the corrections of its first sign-off run (``top_signoff_1``): placed on the
routed channel's LEF (``chan_route_2``), ``test_mode`` buffered at the tree
stage (397 buffers on four nets, the scan clock muxes' select among them), a
buffer behind every ``scan_in`` pin including the channels' chains, supplies
connected before the lane repeaters are kept from repair, and a fixed delay of
ten BUFx2 RVT into each synchronizer input that the other domain's registers
drive (three in the top). The clock tree stage then levelled the branches and
the top's registers with the channel's latency from its routed views:

.. code-block:: text

   [INFO FLW-0943] u_chan0/core_clk at 299.6 ps, 3 stages added
   [INFO FLW-0943] u_chan1/core_clk at 379.6 ps, 0 stages added
   [INFO FLW-0939] fwd_clk0 at 782.3 ps, 0 stages added
   [INFO FLW-0939] fwd_clk3 at 753.0 ps, 1 stages added
   [INFO FLW-0940] core_clk: partition pins at 388.7 ps, their registers at 774.4, top registers at 566.6, 8 stages added
   [INFO FLW-0940] smp_clk: partition pins at 342.5 ps, their registers at 526.4, top registers at 266.7, 10 stages added
   [INFO FLW-0946] 3 synchronizer inputs padded with BUFx2_ASAP7_75t_R ...
   [INFO RSZ-0032] Inserted 3709 hold buffers.

Global route found no overflow (7.0% of resources), and detailed route converged
to no violation in 38 minutes at a peak of 16.3 GB, with the clean checkout's
build routing beside it. The final stage and the GDS merge, with the routed
channel's GDS, followed. The whole pass took 54 minutes on eight threads.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - hold buffers at the tree
     - 4,048
     - 3,709 (and 135 at global route)
   * - global route usage, overflow
     - 6.9%, 0
     - 7.0%, 0
   * - detailed route violations
     - 0
     - 0
   * - scan shift, 20 chains
     - pass
     - pass
