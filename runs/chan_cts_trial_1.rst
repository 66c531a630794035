Channel clock tree and global route, stock settings
===================================================

This trial took the placed channel of ``chan_place_2`` through the flow's stock
clock tree and global route (ORFS ``cts`` and ``grt`` with NUM_CORES=4, no
POST_CTS hook, SRAM clock pins left on the tree) to see what the tree and the
router make of the floorplan before any clock work. It took 19 minutes.

Global routing found no overflow. The busiest layer is M2 at 29%, and the total
is 14%, so the channel's outline is limited by its macro row, not by routing.

.. code-block:: text

   M2              559937        160028           28.58%             0 /  0 /  0
   M3              743821        167234           22.48%             0 /  0 /  0
   Total          2977615        429872           14.44%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 337277 um

The stock tree is far from the plan. ``core_clk`` reaches its leaves between
410 and 638 ps, 252 ps of skew against the 35 ps planned inside a channel, and
hold repair then added 6,944 buffers at 2,032 endpoints.

.. code-block:: text

   cts final report_clock_skew
   Clock core_clk
    637.51 source latency u_ifft/g_pair[3].u_first/g_line.u_line/cells[7][22]$_DFFE_PP_/CLK ^
   -410.04 target latency u_ifft/g_pair[5].g_twiddle.u_twiddle/position[6]$_SDFFE_PP1P_/CLK ^
   [INFO RSZ-0032] Inserted 6944 hold buffers.

The setup figures of this run are not judged, because the stock flow does not
read the project's SDC again after the chains are stitched, so it still sees
the ``scan_out`` paths (-1,344 ps at global route) that the project's SDC
excludes. The clock tree work of the next pass follows from this run: the
closing notes' clock wire setting on M5 with a wide buffer, the SRAM clock pins
moved onto the register tree after the tree is built, the SDC read again after
the tree, and hold repair at the fast corner only.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core_clk insertion
     - 410 to 638 ps (limit 600)
   * - core_clk skew
     - 252 ps (plan 35)
   * - hold buffers
     - 6,944
   * - global route overflow
     - 0
   * - routing usage
     - 14%

Detailed routing of the same database stopped after 9 minutes with DRT-0255 in
the two ``fakeregfile_64x64`` macros (delay lines 64 and 128), whose pins the
router does not find on its grid:

.. code-block:: text

   [WARNING DRT-0418] Term u_ifft/g_pair\[4\].u_first/g_line.u_line/g_macro.u_ram/u_macro/rdata_out[0] has no pins on routing grid
   [ERROR DRT-0255] Maze Route cannot find path of net u_ifft/g_pair\[4\].u_second/g_line.u_line/read_data\[16\] in worker of routeBox ( 31920 119700 ) ( 35910 123690 ).

The floorplan stands every macro flush with the core's north edge, and the
64x64 register file is 28 um tall, which is not a whole number of M4 track
pitches, so its pins lie 16 nm off the tracks. Those two macros must stand on
the track grid, a few nanometres below the edge, and the floorplan check must
allow that offset.
