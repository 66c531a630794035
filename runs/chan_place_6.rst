Channel placement at a density of 0.49
======================================

At the placement density of 0.62 the channel's cells take about two thirds of
the free rows and leave the band under the 256x128 macros empty
(runs/chan_place_5.rst). This run asks whether a density that uses most of
the rows brings cells into the band and shortens the wires to the late
stages' macros, without widening the ``core_clk`` tree. The density was set
to 0.49, which the placer reports as the target that uses 80% of the free
area (``GPL-1008``).

Both runs started from the synthesized netlist of the rebuild of a1370c2 that
chan_place_5 reads, copied into a build folder of their own with its stage
stamp, so the stage keeper kept synthesis. Each ran the floorplan, placement
and the clock tree stage at two threads, beside each other:

.. code-block:: text

   make chan-cts FLOW_BUILD=build/trial1 FLOW_CORES=2 PLACE_DENSITY=0.49
   make chan-cts FLOW_BUILD=build/base2 FLOW_CORES=2

The second run, at 0.62, gave the same placed area, tree and slack as the
8-thread rebuild, to the last digit, so the placement does not depend on the
thread count and the two runs differ only by the density. Each took 26
minutes (25 at 0.62). The placement and the paths to the macros were read as in
chan_place_5, with placement parasitics and propagated clocks at the slow
corner, and the tree from the tree step's own report::

   0.62: [INFO FLW-0973] core_clk: 5537 pins, mean 309.7 ps, 296.2 to 330.5 ps, skew with the derates 62.6 ps
   0.49: [INFO FLW-0973] core_clk: 5537 pins, mean 327.9 ps, 314.0 to 346.0 ps, skew with the derates 61.9 ps

The lower density moved cells into the band, as intended. The registers
spread with them, and so did the tree: its upper levels had farther to go,
and the balance took 114 delay buffers ahead of early heads against 102.
The mean ``core_clk`` latency is 18 ps later, with the same skew. The setup
slack at the tree stage fell by 13 ps. The wires to the 256x128 macros did
not get shorter. The 1024 line's inputs came closer to their pins, but the
replay's read data and the FIFO's went farther, and the worst paths into the
1024 line and the prefix store lost 81 and 84 ps.

.. list-table::
   :header-rows: 1

   * - figure, clock tree stage
     - density 0.62
     - density 0.49
   * - band under the 256x128 macros, rows filled at placement
     - 8.7%
     - 26.1%
   * - registers west of the ``core_clk`` pin
     - 4,537 of 5,688
     - 3,698 of 5,688
   * - ``core_clk`` mean latency, range (tree step, estimates)
     - 309.7 ps, 296.2 to 330.5 ps
     - 327.9 ps, 314.0 to 346.0 ps
   * - ``core_clk`` skew with the derates (tree step)
     - 62.6 ps
     - 61.9 ps
   * - setup WNS, hold WNS (flow's report after repair)
     - +14.85 ps, +9.46 ps
     - +1.65 ps, +8.51 ps
   * - worst slack into the 1024 line, the 2048 lower and upper, the prefix store
     - +475.9, +301.3, +314.1, +451.1 ps
     - +394.9, +306.4, +314.0, +367.2 ps
   * - pin to farthest cell, mean, 256x128 macros (out / in)
     - 8.0 / 5.6, 5.9 / 22.1, 11.6 / 22.0, 5.5 / 10.3 um
     - 6.8 / 2.5, 7.7 / 21.4, 11.5 / 24.9, 10.1 / 9.5 um
   * - pin to farthest cell, mean, FIFO register file (out)
     - 15.5 um
     - 26.1 um
   * - cells with taps, utilization
     - 62,038, 54.2%
     - 62,214, 54.3%

The density stays at 0.62. A region or guide for the late stages was not
tried: the band was free to the placer at 0.62 and it placed these cells
beside their pins, so a region that includes the pins' gaps leaves them where
they are, and one that leaves the gaps out moves them away from the pins.
Global route, detailed route and sign-off were not run on either build, and
the fast corner was not read.
