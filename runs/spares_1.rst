Spare cell groups at both levels
================================

Release 1.2 adds spare cells for metal-only changes (doc/floorplan.rst,
"Spare cells"). This record covers the first runs with them: the channel
through global placement, as CI runs it, then on through the clock tree and
global route, and the top through global placement on the release 1.1
channel's views (rebuilt from the tagged commit in a build of its own). Every
run used 2 to 4 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - groups (grid, others)
     - spare cells
     - share of logic cells
     - spare area
     - utilization at global placement
   * - channel
     - 18, and the spare clock gate
     - 704
     - 1.36% of 51,681
     - 83.5 um2
     - 52.0% -> 52.3%
   * - top
     - 27, and the register block's, the lane ports' and the spare clock gate
     - 611
     - 1.71% of 35,704
     - 78.6 um2
     - 53.0% -> 53.1%

The channel's figure without spares is the release 1.1 channel's placement of
the same netlist. The top's is its own placement less the spares' area, since
no top without them was placed in this outline. Utilization here is
``scripts/check_utilization.py``'s, cells and SRAMs over the core outside the
channels. Release 1.1's routed levels came to 54.3% and 54.4%, so the spares
are expected to leave them at about 54.6% and 54.5%, inside the 52% +- 3 band.

::

   [INFO FLW-0992] core_clk: 1 spare clock gates beside the tree's root at (96.8 1.1)
   [INFO FLW-0999] 19 spare groups (18 on the grid, 10 LVT of them), 704 spare cells, 1.36% of 51681 logic cells
   [INFO FLW-0987] 704 spare and revision cells and 19 spare nets kept from repair
   [INFO FLW-0933] scan chain 0: 1837 flops, 2 lockup latches, 2 repeaters

   [INFO FLW-0995] spare group beside u_regs at (1.0 175.2), R, from 1499 pins
   [INFO FLW-0998] spare group west of region lane_ports at (477.0 179.0), L
   [INFO FLW-0999] 30 spare groups (27 on the grid, 11 LVT of them), 611 spare cells, 1.71% of 35704 logic cells

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make chan-place`` (synthesis, floorplan, global placement)
     - the stitcher takes the same 5,665 flops into its four chains as release
       1.1, and leaves the 36 spare flops out
   * - ``make ci-spares ci-spares-selftest``
     - ``ultx_chan SPARES PASS``. The selftest's copy, with one spare moved by
       one site and one NAND2 swapped for a NOR2, fails the ``places`` and
       ``masters`` items
   * - ``make check-floorplan``
     - ``FLOORPLAN PASS`` on the placed channel, chain item ``0 flops outside the
       chains (), 36 spare flops left out``, supplies item passing
   * - ``signoff run signoff/ultx_chan.toml --early`` on the placed channel
     - SIGNOFF PARTIAL, lock, placement, constrained, exceptions and sdc pass
   * - ``signoff run signoff/ultx_top.toml --early`` on the top's netlist
     - SIGNOFF PARTIAL, as in CI
   * - ``make top-orfs TARGET=3_3_place_gp ULTX_REVISION_TIES=0``
     - spare check ``ultx_top SPARES PASS``, lane item included, and the
       floorplan check's chain item ``0 flops outside the chains (), 58 spare
       flops left out``
