Top placement at the real clock
===============================

The top of top_synth_2 was placed through detailed placement
(``make top-dplace``, 6 threads, about six minutes from the floorplan) on the die
of the floorplan document, with the channel views of chan_abstract_1. It was
timed with ``constraints/ultx_top_func.sdc`` on placement parasitics with ideal
clocks, at the slow corner for setup and the fast corner for hold. The scan
swap took 3,910 flops and 55 clock gates, and stitching made the top's own
chains 16 to 18 of 1,300, 1,301 and 1,301 flops on core_clk and chain 19 of 8
flops on smp_clk::

   [INFO MPL-0035] Macro u_chan0 placed. Bounding box (108.528um, 208.120um), (302.280um, 358.240um). Orientation R0
   [INFO MPL-0035] Macro u_chan2 placed. Bounding box (108.528um, 1.130um), (302.280um, 151.250um). Orientation MX
   [INFO FLW-0943] grid macros end at 108.40 um, channels start at 108.49 um
   [INFO FLW-0924] scan swap: 3910 flops, 55 clock gates, 10 flops left out

The M7 straps meet every channel's M6 supply pins through 504 vias a net
(476 on VSS in the east column), all at the 0.078 um cut pitch. The west pins span 170.5 um to 188.8 um, inside
the corridor between the grid rows at 167.7 um and 191.6 um.

Grid macro orientation
----------------------

In the first placement every grid macro was mirrored (MY). core_clk had
-289.2 ps on 53 endpoints (-5.48 ns), all on the write side of the north-row
macros. The worst path ran from the write buffer's read pointer through the
comparison of the head index with the frontier (an OR2, twelve MAJx2 and an
AOI211), the reader's grant and the bank enable to ``we_in`` of
``g_antenna[0].g_bank[0]``. Its last two nets carried 19.6 fF and 5.7 fF,
because the macro's clock, enable and address pins sit at the north end of
its pin edge (``we_in`` 161 um up), which in the north row is 160 um from the
corridor. The same path into the south row missed by only 25 ps.

The north row is now turned R180, so those pins lie at the corridor in both
rows. The read data pins move to the far end instead, and they go straight
into the bank wrapper's registers, with 648 ps of slack.

.. list-table::
   :header-rows: 1

   * - figure
     - all grid macros MY
     - north row R180
   * - core_clk WNS, slow
     - -289.2 ps
     - -111.6 ps
   * - core_clk TNS, slow
     - -5.48 ns (53 endpoints)
     - -2.49 ns (50 endpoints)
   * - ``we_in`` of ``g_antenna[0].g_bank[0]``
     - -289.2 ps
     - -69.5 ps
   * - hold WNS, fast, before repair
     - +2.7 ps
     - +1.0 ps (TNS 0)
   * - standard cells with taps
     - 5,132 um2
     - 5,131 um2
   * - utilization (cells and grid macros over the core outside the channels)
     - 52.7%
     - 52.7%

Paths for the RTL
-----------------

Every failing core_clk endpoint is in the grid writer, the grid banks or the
gearbox, and each path is logic depth rather than wire:

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
     - logic
   * - -111.6 ps
     - ``g_antenna[1].u_grid_reader/reader_symbol[0]``
     - ``u_grid_writer/frontier[*]``
     - the symbol comparison of ``free[n]``, the four-way minimum of 13-bit
       positions (two levels of compare and select, 24 cells, 1,004 ps)
   * - -69.5 ps
     - ``u_grid_writer/g_antenna[0].u_buffer`` read pointer
     - ``we_in`` and ``ce_in`` of the grid macros, and the buffer's pointers and
       count through ``pop``
     - head index select, ``head_index < frontier`` (13-bit carry chain),
       ``write_valid``, the reader's ``write_grant``, the bank enable
   * - -35.4 ps
     - ``s_axis_tvalid`` (420 ps input delay)
     - ``u_frontend/u_gearbox/offset_advanced[5]``
     - the beat's acceptance (AND2, AND2, AO21 to a fanout of two buffers) and
       the offset sum (OA211, three MAJx2, XNOR2)

The lane outputs miss against fwd_clk0 to fwd_clk3 by 129 ps to 306 ps. Those
of the west channels (lanes 0 and 2) arrive 160 ps later than those of the
east channels, because their lane pins lie 200 um further from the east edge.
The forwarded clocks run beside them, but ideal clocks give them no delay here,
so the lanes are judged only after the clock tree, with views of the channel
written after its own clock tree.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at synthesis
     - cells at placement
   * - ``u_frontend.u_precoder``
     - 19,623
     - 20,311
   * - ``u_frontend``, rest
     - 5,080
     - 4,489
   * - ``u_regs``
     - 5,578
     - 5,171
   * - grid readers (four)
     - 2,232
     - 2,064
   * - ``u_grid_writer``
     - 1,744
     - 1,844
   * - grid banks (eight, with their macros)
     - 568
     - 730
   * - sequencer, read control, strobe, synchronizers, clock muxes
     - 259
     - 255
   * - channels and top-level cells (ports, scan outputs, repair)
     - 12
     - 876
   * - taps
     - 0
     - 11,820
   * - total
     - 35,096
     - 47,560

The floorplan's derivation assumed the 1.5% loss of cell area seen in a trial
placement of the previous netlist. This netlist grew by 6.8% instead (scan
flops and placement buffers more than the buffers that the floorplan removed),
so the utilization came out at 52.7% in place of 52%. Not run: the clock tree,
routing, hold repair, setup at the fast corner, and the floorplan check, which
reads only the channel's database.
