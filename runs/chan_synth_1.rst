Channel, first synthesis
========================

The first synthesis of the full channel (``make chan-synth``: flat Yosys with
units kept, ``-noabc``, no adder map, LVT and RVT, SS corner) gave 62,429
cells and 14,967 um2, of which 7,354 um2 are the ten macros. Yosys inferred 76
clock gates (``ICGx1_ASAP7_75t_L``) and mapped 5,652 flops to ``DFFHQNx1`` and
4 to ``DFFASRHQNx1``.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``u_ifft``
     - 52,025
   * - ``u_rotator``
     - 7,083
   * - ``u_input_buffer``
     - 1,113
   * - ``u_replay``
     - 883
   * - ``u_fifo``
     - 522
   * - ``u_output_stage``
     - 356
   * - ``u_lane_tx``
     - 259
   * - ``u_stall``
     - 94
   * - reset synchronizers and glue
     - 94

Each of the six complex multipliers (``ultx_cmul``, five IFFT twiddles and the
rotator) is 6,429 cells, so the multipliers are 38,574 cells, 62% of the
channel. The channel is 2.4 times its planned 26,000 cells and over the
specification's ceiling of 52,000.

A later synthesis of the revised RTL gave 51,579 cells and 14,077 um2
(6,723 um2 of standard cells), just under the ceiling. The outline in the
floorplan document was derived from the first figure and was kept, so the
placed channel sits a few points under 52%.
