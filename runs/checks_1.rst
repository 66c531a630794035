Project checks on the first routed pass
=======================================

``make checks`` ran on the routed channel of ``chan_route_1`` and the routed top
of ``top_route_1``, with their final netlists and extracted SPEFs (each of the
four channel copies by its own path), in about 20 minutes on two threads. SLVT
share and the floorplan targets pass; flat timing, the clock trees and the lanes
fail.

.. code-block:: text

   FLAT TIMING FAIL
   CLOCKS FAIL
   LANES FAIL
   SLVT PASS
   FLOORPLAN TARGETS PASS

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func, slow
     - -140.4 (83 endpoints)
     - -48.4 (157 endpoints)
   * - func, fast
     - -112.2 (66 endpoints)
     - -33.8 (242 endpoints)
   * - shift, slow
     - +178.9
     - -236.0 (116 endpoints)
   * - shift, fast
     - +475.4
     - -146.0 (119 endpoints)

The functional setup misses are the lane outputs and one grid reader path
(-38 ps, ``gin_data[26]``); the hold misses are the lane outputs, scan inputs
between branches of the top's tree, and shift-mode paths between the trees.

Clock trees
-----------

.. code-block:: text

   core_clk at the slow corner, 26120 leaves
     level       leaves  earliest    latest
     top           4024     605.2     826.4
     u_chan0       5524     555.6     748.1
     u_chan1       5524     534.2     724.2
   FAIL core_clk insertion slow: 826.4 ps, limit 600 ps
   FAIL core_clk skew slow: 270.5 ps, limit 100 ps
   PASS smp_clk insertion slow: 587.3 ps, limit 600 ps
   PASS smp_clk skew u_chan0 slow: 59.5 ps, limit 80 ps
   FAIL core_clk skew fast: 148.1 ps, limit 100 ps

The top's own registers come out 60 to 100 ps later than the channels', because
the delay chain that levels them was sized with BUFx4 stages of 25 ps at
placement and the routed stages are slower, and the channel's gated branches
spread by about 190 ps between its earliest and latest leaf.

Lanes
-----

The full table is written to ``build/checks/lane_skew.rst``. At the slow corner:

.. code-block:: text

   FAIL lane 0 slow: -71.8 ps (lane0_data[14]) to 150.4 ps (lane0_data[5])
   FAIL lane 1 slow: -98.4 ps (lane1_data[20]) to 18.6 ps (lane1_data[28])
   FAIL lane 2 slow: -84.2 ps (lane2_data[29]) to 110.3 ps (lane2_data[1])
   FAIL lane 3 slow: -95.0 ps (lane3_data[12]) to 9.4 ps (lane3_data[22])
   FAIL fwd_clk spread slow: 212.2 ps, limit 150 ps
   PASS lane 1 fast, PASS lane 3 fast, PASS fwd_clk spread fast: 121.7 ps

One bit's early and late change lie about 120 ps apart at the slow corner,
because the data and the forwarded clock leave the channel's tree and cross the
corridor on paths of their own of about 600 ps, and 5% of variation on each
side takes most of the window. The west lanes' bits also spread by 200 ps,
because the router gave each repeated net a route of its own length. The
forwarded clocks' spread comes from the smp_clk branches, which were levelled at
placement.

Outline
-------

.. code-block:: text

   PASS ultx_chan utilization: 54.8%, target 52% within 3 points
   PASS ultx_chan aspect ratio: 193.752 x 150.120 um is 1.291:1, band 1.17 to 1.43
   PASS ultx_top utilization: 53.7%, target 52% within 3 points
   PASS ultx_top aspect ratio: 499.176 x 359.370 um is 1.389:1, band 1.17 to 1.43
   PASS ultx_top channel east-west u_chan0 to u_chan1: gap 1.99 um, plain 1.99 um, limit 12 um

Utilization rose from 52.0% and 52.8% at placement with the tree, hold and
repair buffers. Clock-path slew is not checked, because no SDC limits it.
