Top, first synthesis
====================

The first synthesis of the top at M = 8 (``make top-synth``, the channel as a
black box) gave 79,104 cells and 37,018 um2, of which 27,096 um2 are the eight
grid macros. Yosys inferred 55 clock gates and mapped 3,898 flops to
``DFFHQNx1`` and 6 to ``DFFASRHQNx1``.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``u_frontend.u_precoder``
     - 62,903
   * - ``u_frontend``, rest (gearbox, DMRS, layer map, scrambler, mapper)
     - 5,793
   * - ``u_regs``
     - 5,543
   * - ``g_antenna[*].u_grid_reader`` (four)
     - 2,232
   * - ``u_grid_writer``
     - 1,740
   * - grid bank wrappers (eight)
     - 560
   * - ``u_sequencer``, ``u_read_control``, ``u_strobe``, synchronizers
     - 256

The top is five times its planned 16,000 cells and over the ceiling of 32,000.
The precoder alone is 80% of it. The top's outline was derived from this
figure (see the floorplan document).
