Channel placement, pins moved by the flow
=========================================

The first placement of the full channel (62,429 cells at synthesis) reached
global placement with a core_clk slack of -181 ps and 53.2% utilization. The
floorplan check then failed on most pins::

   FAIL pins: gin_data[22] on M5 at (103.78 0.00) (103.80 0.08), west end wanted
   FAIL pins: smp_clk on M5 at (182.88 156.52) (182.90 156.60), east end wanted

The pin script had placed every pin on the south edge in the floorplan step,
with ``place_pin -placed_status``. ORFS drops the pin script's variable in the
placement stage, so its pin placement step ran ``place_pins`` again and moved
every pin that was only PLACED. The pins are now placed without
``-placed_status``, so they are FIXED and ``place_pins`` leaves them alone.

The same check found 24,994 supply pins on no net: the scan flops made by the
swap and the buffers from timing-driven placement were never connected. The
hooks after global and detailed placement now run ``global_connect``.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - pins at their place
     - 34 of 91 wrong
     - all on the south edge
   * - unconnected supply pins
     - 24,994
     - 0 (floorplan check passes)
