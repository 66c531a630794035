Top placement after the grid writer and stream fixes
====================================================

The RTL changes for the three path groups of top_place_1 (a two-stage reader
minimum, a registered may-write flag for each write-buffer entry, and a stage
register between a taken beat and the gearbox buffer) were placed through
detailed placement with ``make top-dplace`` (6 threads, 8 minutes, the channel
unchanged). Synthesis gave 35,725 cells. It was timed on the placed database with
``constraints/ultx_top_func.sdc``, the slow-corner Liberty of every cell, macro
and the channel's slow view, placement parasitics and ideal clocks.

core_clk now meets the clock. The worst path is the slot's bit count in the
gearbox, from the active ``n_rb`` setting through the product of allocation,
layers and bits per symbol::

   Startpoint: u_regs/n_rb[2]$_SDFFE_PN0P_
   Endpoint: u_frontend/u_gearbox/symbol_bits[16]$_DFF_P_
   869.9   data arrival time
   892.5   data required time
    22.6   slack (MET)

The lane outputs still miss against fwd_clk0 to fwd_clk3, because the clocks are
ideal at this stage. They are judged only after both levels' clock trees.

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_2
     - top_place_3
   * - core_clk WNS, slow
     - -111.6 ps
     - +22.6 ps
   * - cells at synthesis
     - 35,096
     - 35,725
   * - cells at placement (taps included)
     - 47,560
     - 47,939
   * - standard cells with taps
     - 5,131 um2
     - 5,204 um2
   * - utilization
     - 52.7%
     - 52.8%

Not run: the clock tree, routing and the fast corner's hold repair.
