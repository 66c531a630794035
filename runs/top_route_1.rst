Top route, fill and GDS
=======================

The top of ``top_cts_1`` (placement of ``top_place_3``, channel views from the
channel's tree) was routed on eight threads and finished with the channel's
routed GDS merged in. Its clock tree stage added 4,048 hold buffers. Global
route found no overflow at 6.9% of the resources (M2 14.9%, M7 0.05%), and
detailed route converged to no violation in six passes, in 34 minutes at a peak
of 15.8 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10400.
   [INFO DRT-0199]   Number of violations = 1204.
   [INFO DRT-0199]   Number of violations = 744.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Timing at global route, one corner at a time with the channel's views, was
judged before detailed route:

.. list-table::
   :header-rows: 1

   * - paths
     - slow setup / hold (ps)
     - fast setup / hold (ps)
   * - core_clk, top logic
     - -7.5 (gearbox ``unfetched``) / met
     - met / met
   * - lane 0 (west, north)
     - -89 / met
     - -76 / met
   * - lane 1 (east, north)
     - -10 / -10
     - met / met
   * - lane 2 (west, south)
     - -62 / -5
     - -52 / met
   * - lane 3 (east, south)
     - -4 / -7
     - met / met

At global route the west lanes' data now arrive late, where at placement they
were early: the rebuilt repeaters stand where the first data bit's stood, and
the router took the forwarded clock and each data bit on routes of their own
length. The lane nets need one route pattern, a bundle on one layer, which the
flow does not make yet.

A finishing call through the flow's own ``finish`` target found the top's RTL
newer than its synthesis (the read control was being corrected in the
checkout) and started the top again from synthesis. It was stopped at global
placement, and the final stage and GDS were made from the routed database by
the flow's stage targets alone (``make top-redo STAGE=finish``, then the GDS
merge). The routed database, its SPEF and GDS are of the RTL of commit 5307520.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow
     - 0 (6.9%)
   * - detailed route violations
     - 0
   * - hold buffers at the tree
     - 4,048
   * - detailed route
     - 34 min on 8 threads, 15.8 GB
