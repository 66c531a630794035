Channel, second pass to GDS
===========================

The second pass rebuilt the channel from synthesis with the corrections of its
first sign-off run (``chan_signoff_1``): M5 supply pairs every 2.7 um instead of
5.4 um, a buffer behind every ``scan_in`` pin, supplies connected before the lane
cells are kept from repair, and hold repair allowed 40% of the cells in
buffers. The RTL is that of the freeze (f343691), which leaves the channel's
own RTL unchanged. Two attempts on the way were dropped:

- Rows kept 3.1 um from every macro side, so that the 6 um gaps would hold none,
  took the room that the hold buffers of the macro pins (all on the west edge,
  facing a gap) need. Hold repair then inserted 10,374 buffers and detailed
  placement failed (DPL-0036).
- Clock leaves of at most 12 sinks within 30 um, meant for the clock pin slew,
  raised hold repair past its buffer limit (RSZ-0060 at 10,938).

With the first pass's tree settings and the denser straps, the tree stage
buffered ``scan_en`` (513 buffers) and inserted 6,434 hold buffers. Global route
found no overflow (14.8% of resources). Detailed route converged to no
violation in seven passes in 36 minutes, while another detailed route shared
the machine:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14372.
   [INFO DRT-0199]   Number of violations = 1803.
   [INFO DRT-0199]   Number of violations = 1174.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.

A first attempt of this route was stopped by the kernel when three detailed
routes of about 20 GB each ran at once (``chan_eco_1``); it was run again
alone with the earlier stages kept.

The views were written again from the routed database and its SPEF. The mean
latency behind the pins is 385.7 ps for ``core_clk`` and 183.9 ps for
``smp_clk`` at the slow corner. The LEF differs from the first pass's in the
extent of its obstructions (149.711 um instead of 149.819 um north), so the top
is placed again on it.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - hold buffers at the tree
     - 6,008
     - 6,434
   * - global route usage, overflow
     - 14.1%, 0
     - 14.8%, 0
   * - detailed route violations
     - 0
     - 0
   * - scan shift, four chains
     - pass
     - pass
