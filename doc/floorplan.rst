Bioko-ULTX floorplan
====================

Both levels are drawn from their data flow. Each outline is derived from the
first synthesis of the full design, with the growth seen at placement, so that
the final utilization (standard cells with taps, and macros, over the core less
the hardened channels) comes to 52%. The scripts that draw it are in ``flow/``
and find every macro and pin by query.

Channel
-------

The channel is drawn in R0 with every pin on the south edge. The macros stand in
one row along the north edge in IFFT order from west to east, the crossing
FIFO's register file last, beside the lane transmitter at the south-east corner.
The datapath runs west to east in the band under the row.

.. list-table::
   :header-rows: 1

   * - west to east
     - use
     - macro
     - size (um)
   * - 1
     - IFFT delay 32
     - ``fakeregfile_32x46``
     - 6.08 x 16.8
   * - 2, 3
     - IFFT delays 64 and 128
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
   * - 4
     - IFFT delay 256
     - ``fakeram7_128x64``
     - 16.72 x 21.6
   * - 5
     - IFFT delay 512
     - ``fakeram_256x64``
     - 16.72 x 42.0
   * - 6 to 8
     - IFFT delays 1024 and 2048 (two)
     - ``fakeram_256x128``
     - 16.72 x 84.0
   * - 9
     - prefix store
     - ``fakeram_256x128``
     - 16.72 x 84.0
   * - 10
     - crossing FIFO
     - ``fakeregfile_32x46``
     - 6.08 x 16.8

Every macro has its pins on its west edge (M4), so each has a 6.5 um routing
gap to its west. Rows stop 1 um short of every macro edge. The row is 129.2 um
of macros and 65 um of gaps, and ends 6.6 um short of the core's east edge.

The macros hold 7,354 um2. The first synthesis gave 7,613 um2 of standard
cells in 62,429 cells. Scan flops add 411 um2 (5,635 flops at 0.073 um2 each),
taps and end caps 90 um2, and repair at placement about 8%, which gives about
16,500 um2 in all. At 52% the core is 31,000 um2, and at 1.3:1 that is
200.9 x 154.4 um. The core's height is a whole number of 0.27 um rows whose
north edge lies on the M4 track grid (a multiple of 0.048 um), so that the
macros stand flush with it and their pins lie on tracks. Only the 64x64
register files, whose height is not a multiple of the track pitch, have their
pins 16 nm off the tracks.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 203.04 x 156.60 um
   * - core
     - (1.08, 1.08) to (201.96, 155.52) um
   * - band under the 84 um macros
     - 71.5 um
   * - routing layers
     - M1 to M6, supply pins on M6

The pins sit on M5 at a pitch of 0.576 um, 3 um in from each end of the south
edge. The core-side group runs from the west corner: ``scan_out``,
``scan_in``, ``scan_en``, ``test_mode``, ``core_rst_n``, ``core_clk``,
``gin_credit``, ``gin_valid``, ``gin_first``, ``gin_long_cp`` and ``gin_data``.
The lane group ends at the east corner: ``sym_skip``, ``sym_strobe``,
``smp_rst_n``, ``smp_clk``, ``lane_busy``, ``lane_ready``, ``lane_frame``,
``lane_data[15:0]``, ``fwd_clk`` and ``lane_data[31:16]``. The forwarded clock
stands in the middle of its data to keep the spread of the lane small.

The supply grid has M1 and M2 rails, M5 straps of 0.12 um at a pitch of 5.4 um
over the rows and the macros (whose supply pins are on M4) and M6 straps of
0.288 um at 5.4 um, which are the channel's supply pins.

Top
---

The four channels form a 2 x 2 array at the east. The north pair is placed R0
and the south pair MX, so every channel's pins face the corridor between them.
The grid macros stand at the west in two rows of four, mirrored (MY) so that
their pins face east, with a 6.5 um routing gap east of each. Antennas 0 and 1
are in the north row beside channels ``u_chan0`` and ``u_chan1``, antennas 2 and
3 in the south row beside ``u_chan2`` and ``u_chan3``. The corridor runs the
whole width of the die, and the top logic is placed in it and in the gaps of the
grid rows.

The two rows of grid macros are 333.2 um tall, and the channels 156.6 um, so the
height of the die is set by the grid macros and the corridor. Its width is the
grid strip (four macros of 20.33 um and four gaps, 107.3 um) and the channel
array (two channels and a 2 um gap, 408.1 um). The first synthesis gave
9,923 um2 of standard cells in 79,104 cells. With scan flops (284 um2) and 12%
for repair, about 11,500 um2 of cells and the 27,096 um2 of grid macros must
fill 52% of the core outside the channels, which is 74,200 um2. With the four
channels (127,200 um2) the core is 201,400 um2, and with the width above that
gives a core 390.96 um tall, so the corridor is 57.8 um tall beside the grid
macros and 77.8 um beside the channels. The aspect ratio is 1.32.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 517.59 x 393.12 um
   * - core
     - (1.08, 1.08) to (516.51, 392.04) um
   * - corridor beside the grid macros
     - 57.8 um
   * - corridor beside the channels
     - 77.8 um
   * - routing layers
     - M1 to M7, supply pins on M7

The stream, register, clock, reset and test pins are on the west edge and the
strobe, sample clock, sample reset and lanes on the east edge, each group on
M4 at a pitch of 0.192 um, centred on the corridor. On the east edge the lanes
of the north channels come first (lane 1, then lane 0), then ``smp_clk``,
``smp_rst_n`` and ``sym_strobe``, then lanes 2 and 3, so that no lane bundle
crosses another in the corridor. Each lane keeps its ``fwd_clk`` in the middle
of its data.

The top's grid has M1 and M2 rails and M5 and M6 straps as in the channel, in
its own rows, and M7 straps of 0.544 um at a pitch of 10.8 um over the whole
die. These meet the channels' M6 supply pins, with the M6 to M7 vias at a cut
pitch of 0.078 um to keep the V6 spacing rule.
