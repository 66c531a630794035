Channel, fifth pass to GDS
==========================

The fifth pass built the channel with the tree step of commits 0689d42 and
ff0512d and the views of commit b9d69c3, from a clean clone, as the first part of
``make signoff FLOW_CORES=10`` (runs/make_signoff_3.rst). What changed against
the fourth pass (runs/chan_route_4.rst):

- every memory clock pin has a leaf of its own, leaves span at most 40 um, the
  clock gates outside the hand-built tree are ICGx8DC, and the balancing rounds
  size up any tree cell over 45 ps of slow-corner slew and never size it down
  again (runs/tree_chan_8.rst);
- the crossing FIFO's read clock, which the builder hangs above the ``smp_clk``
  leaves, gets buffers beside it up to its registers' mean arrival
  (``flow/common/cts_memory.tcl``);
- the views are timed on the routed wires. Before, the view step's SDC handle
  overwrote the stage name, so every view was timed on placement estimates, and
  its latency file read 328.9 ps of ``core_clk`` where the SPEF gives 242.3 ps.

.. code-block:: text

   [INFO FLW-0970] core_clk: 74 gates and 440 other sinks behind 7 stand-ins, 3 levels of distribution to 8 buffers
   [INFO FLW-0974] round 11: 3 moved, 0 for slew, branches at 290.4 to 348.1 ps against 318.4
   [INFO FLW-0978] u_fifo/u_ram/u_macro/rclk: 228.1 ps to 265.9 ps with 2 buffers, registers at 264.9 ps
   [INFO FLW-0973] core_clk: 5537 pins, mean 308.5 ps, 273.7 to 338.7 ps, skew with the derates 91.1 ps
   [INFO FLW-0986] core_clk: clock pin slew at most 43.6 ps at u_fifo/u_ram/u_macro/wclk, 0 pins over 45 ps
   [INFO FLW-0973] smp_clk: 161 pins, mean 157.6 ps, 145.7 to 167.2 ps, skew with the derates 35.4 ps
   [INFO RSZ-0032] Inserted 4586 hold buffers.          (tree stage)
   [INFO RSZ-0032] Inserted 245 hold buffers.           (global route)
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass
     - fifth pass
   * - tree stage, ``core_clk`` mean and skew with the derates
     - 298.7 ps, 103.4 ps
     - 308.5 ps, 91.1 ps
   * - tree stage, ``smp_clk`` skew with the derates
     - 63.9 ps
     - 35.4 ps
   * - clock pins over 60 ps at the typical corner (sign-off)
     - 73, worst 129.5 ps
     - none, worst 39.9 ps
   * - detailed route
     - 0 violations, 31 minutes on 6 threads
     - 0 violations, 21 minutes on 10 threads, 21.3 GB
   * - view latency behind the pins, slow corner
     - 328.9 ps (estimates)
     - ``core_clk`` 253.5 ps, ``smp_clk`` 125.7 ps (SPEF)
   * - placed cells, utilization
     - 54.8%
     - 56,067 cells, 54.2%

The ``core_clk`` tree still misses the plan's budget of 50 ps skew inside the
channel: the sizing rounds end with the branches at 290 to 348 ps, because the
late branches are heavy gates whose distribution buffer reaches them late, and
their cells are at the end of their size lists (runs/tree_chan_8.rst).
Sign-off measures the channel's skew at 126.5 ps and its mean latency at
266.8 ps at the slow corner (runs/chan_signoff_5.rst).
