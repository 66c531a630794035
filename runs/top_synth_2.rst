Top synthesis with the precoder on levels
=========================================

The top was synthesized again (``make top-synth``, the channel as a black box)
after the precoder was rewritten to multiply 16-bit coefficients by 5-bit
levels and to apply the modulation scale once after its sums. It gave 35,096
cells, of which 12 are macros (eight grid macros and the four channels), and
4,482 um2 of standard cells beside 26,831 um2 of grid macros. Yosys inferred 55
clock gates and mapped 3,914 flops to ``DFFHQNx1`` and 6 to ``DFFASRHQNx1``.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, first synthesis
     - cells, this synthesis
   * - ``u_frontend.u_precoder``
     - 62,903
     - 19,623
   * - ``u_frontend``, rest (gearbox, DMRS, layer map, scrambler, own)
     - 5,793
     - 5,080
   * - ``u_regs``
     - 5,543
     - 5,578
   * - ``g_antenna[*].u_grid_reader`` (four)
     - 2,232
     - 2,232
   * - ``u_grid_writer``
     - 1,740
     - 1,744
   * - grid bank wrappers (eight, with their macros)
     - 560
     - 568
   * - ``u_sequencer``, ``u_read_control``, ``u_strobe``, synchronizers, clock muxes
     - 256
     - 259
   * - channels and top-level cells
     - not counted
     - 12
   * - total
     - 79,104
     - 35,096

Each axis of an antenna is one compressor tree (``ultx_csa_tree``, 999 cells) and
the four scale trees are 646 cells each. The top is still twice its planned
16,000 cells, and the precoder is 56% of it.
