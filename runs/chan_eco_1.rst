Channel ECO on the routed database, first attempts
==================================================

The ECO stage (``flow/common/eco.tcl``, ORFS target ``do-ultx-eco``) reads the
routed channel (``5_route.odb``), reads the SDC again with the tree built and
``scan_en`` free, extracts the wires, repairs setup and hold with the unchanged
cells locked, routes the changed nets again and writes ``5_4_eco.odb`` in place
of the routed database. It was tried on a copy of the first pass's channel
(``chan_route_1``) on three threads.

The first attempt stopped at once in the repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_lane_tx/lane_data\[11\]$_SDFF_PP0_/QN' and net 'u_lane_tx/_036_' at grid
   (179835, 1425): found route to 1 pins, expected 2

A routed database keeps no global routes, which the repair estimates its nets
from, so the script now runs global route once before the incremental round.
The second attempt got through the repair, which found little to do with global
route parasitics and both corners loaded:

.. code-block:: text

   worst slack max -115.24
   worst slack min -89.31
   [INFO RSZ-0046] Found 34 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0950] 1 cells added or resized

The worst figures are the lane outputs, whose forwarded clock mixes the two
corners' latencies in one session; they are not real misses (``chan_cts_1``).
The five register file inputs that sign-off finds 2.6 ps short at the fast
corner are not among the repaired endpoints, because the estimate is not the
extracted wire. The router then ran for 21 minutes at 22 GB, until the machine
ran out of memory with two other detailed routes running and the kernel stopped
it and the second pass's channel route.

Next: run the stage alone (one detailed route at a time needs about 20 GB),
repair from the extracted parasitics of one corner at a time rather than from
global route, and judge it by the channel's sign-off run.
