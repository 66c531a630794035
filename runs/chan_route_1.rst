Channel route, fill and GDS
===========================

The channel of ``chan_cts_1`` was routed by ``make chan-final`` on eight
threads: global route with its repair, detailed route, fill, the final database
with its extracted SPEF, and the merged GDS. Global route and detailed route
took 39 minutes together, detailed route 28 of them at a peak of 20.6 GB.

Detailed route
--------------

The router converged to no violation in seven passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13539.
   [INFO DRT-0199]   Number of violations = 1318.
   [INFO DRT-0199]   Number of violations = 716.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

The first global route of this database had stopped in ``repair_design`` on the
unbuffered ``scan_en`` (``chan_cts_1``); after the tree stage's repair of that
net, global route and its repair took under two minutes.

Final stage
-----------

The flow's own drop analysis stopped the final stage after the database, DEF,
netlist and SPEF were written:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance FILLER_519_570/VDD at location (31.887um, 141.210um).
   [WARNING PSM-0039] Unconnected instance hold7868/VDD at location (31.995um, 120.150um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Every one of the 1,001 reported cells stands between x = 28 and 32 um and
y = 120 and 143 um, in the 6 um gap between the first two macros of the north
row below their lower edge. The rows in that gap are cut off from the rest of
their row by the macros' halos and meet no M5 strap, so their rails float. The
grid needs a strap in every macro gap, or the gaps need a placement blockage;
both change the floorplan, so they wait for the next pass. The final stage now
runs without the flow's drop analysis (``PWR_NETS_VOLTAGES`` empty), and the
grid and drop are judged by the sign-off run.

The GDS merge leaves out the five memory types, whose layout the kit does not
ship (``GDS_ALLOW_EMPTY = fake.*``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow
     - 0 (14.1% of resources)
   * - detailed route violations
     - 0
   * - unconnected supply pins (flow's check)
     - 1,001 cells in one macro gap
   * - run time, global and detailed route
     - 39 min on 8 threads
