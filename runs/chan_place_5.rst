Where the channel's cells sit
=============================

The floorplan document said that the channel's datapath runs west to east in
the band under the macro row. The layout picture shows the cells in the west
half and at the south-east corner instead, with the band under the four
256x128 macros nearly empty. This record reads the placement and the paths
to the macros of release 1.1's channel to find the cause.

The layouts are those of a rebuild of the channel at a1370c2 from an empty
``build/`` (``make chan-final`` at 8 threads, then the views). Its routed
channel has the release's figures: setup slack +15.6 ps at the slow corner and
54.3% utilization, 7,855.1 um2 of standard cells without taps. It was read in
``openroad`` sessions of one thread each, from copies of ``3_place.odb``,
``4_cts.odb``, ``6_final.odb`` and ``6_final.spef``:

* cells by hierarchy prefix (each IFFT stage and twiddle unit, the rotator,
  the input buffer, the replay, the output stage, the FIFO and the lane
  transmitter), with their area, centre and the share inside the band
  (x above 91 um, y below 61 um), and the local density in 10 um bins;
* for every macro signal pin, the distance to the farthest cell on its net,
  and the routed length of the net;
* setup paths at the slow corner through each macro's outputs and into its
  inputs other than the clock, with ``constraints/ultx_chan_func.sdc``, the
  SS Liberty of every Vt and the memory views, ``6_final.spef`` and
  propagated clocks. For the 40 worst endpoints of each group, the delay at
  input pins was counted as wire delay and the distance from each driver to
  the next pin as the path's wire length.

These sessions are not kept in the repository. Sign-off was not run, and
neither hold nor the fast corner was read.

Cause
-----

Global placement aims at a density of 0.62, while the cells need 39% of the
free rows. The placer's own lines show it::

   [INFO GPL-1002] Placed Cell Area             7766.2846
   [INFO GPL-1003] Available Free Area         19645.7918
   [INFO GPL-1004] Minimum Feasible Density        0.3900 (cell_area / free_area)
   [INFO GPL-1008]     - For 80% usage of free space: 0.4941

The cells therefore take about two thirds of the rows at 0.62 and leave the
rest empty, and with no region or guide the connections decide which rows
those are. The input pins, the rotator and the delay lines of pairs 1 to 5
are at the west end. Pairs 2 to 5 each have a twiddle unit of about 700 um2,
and these units, the butterflies of pairs 1 to 5, the rotator and the input
buffer take 6,412 of the 7,853 um2 (82%). They fill the west half at 54% to
61% in most bins. Every macro has its pins on its west edge, read data below
write data, address, enables and clock. Pair 6's delay lines and the replay
sit in the 4 um of rows west of each 256x128 macro, next to those pins. The
band under those macros is 8.7% full at placement (527 of 6,089 um2 of rows)
against 36.3% for the whole core.

.. list-table::
   :header-rows: 1

   * - unit (final)
     - area (um2)
     - centre x, y (um)
     - x, 10th to 90th percentile
     - in the band
   * - twiddle, pair 6
     - 879.1
     - 83.3, 56.2
     - 58.1 to 105.0
     - 28.9%
   * - twiddles, pairs 2 to 5
     - 2,857.1
     - 22.9 to 59.4
     - 7.0 to 75.6
     - 0
   * - rotator
     - 738.8
     - 76.8, 15.4
     - 57.6 to 96.4
     - 16.0%
   * - input buffer
     - 195.6
     - 53.3, 6.6
     - 33.3 to 102.9
     - 10.3%
   * - pairs 1 to 5, stages
     - 1,741.0
     - 8.4 to 90.1
     - 4.3 to 104.4
     - 3.9%
   * - pair 6, first stage
     - 255.3
     - 88.2, 100.4
     - 83.4 to 91.8
     - 0
   * - pair 6, second stage
     - 299.1
     - 124.5, 104.6
     - 112.3 to 136.9
     - 0.1%
   * - replay
     - 198.1
     - 160.9, 98.4
     - 157.7 to 160.9
     - 7.0%
   * - output stage
     - 52.1
     - 178.1, 130.4
     - 159.3 to 182.8
     - 0
   * - FIFO
     - 88.7
     - 185.0, 121.6
     - 181.3 to 188.6
     - 0
   * - lane transmitter
     - 38.1
     - 184.0, 71.0
     - 180.1 to 188.4
     - 37.9%

Of the 5,688 registers, 4,537 lie west of the ``core_clk`` pin at x = 96.8 um.
The median register is 128 um from it along the axes and the farthest 236 um.

Wires to the macros
-------------------

Averaged over the signal pins of each macro of the IFFT and of the prefix
store, the farthest cell on a pin's net lies 2.3 to 11.6 um away, and the
routed nets have about that length. The 2048
line's write data is the exception: each net goes to both macros, whose pins
are 22.7 um apart, and averages 22.1 and 22.0 um to the farthest cell (26.2
and 23.2 um routed). The prefix store's write data carries the IFFT's output
from the 2048 line's column to the store and the output stage, up to 59.3 um.

.. list-table::
   :header-rows: 1

   * - macro
     - endpoints from / to
     - worst slack from / to (ps)
     - worst path to it: wire delay, length
     - 40 worst to it: mean wire share
   * - 1024 line
     - 128 / 138
     - +617.1 / +447.9
     - 41.7 ps (10.2%), 58.4 um
     - 3.6%
   * - 2048 line, lower
     - 128 / 138
     - +532.5 / +294.6
     - 78.0 ps (14.4%), 104.5 um
     - 4.7%
   * - 2048 line, upper
     - 128 / 138
     - +566.0 / +319.8
     - 69.7 ps (13.0%), 88.0 um
     - 4.0%
   * - prefix store
     - 128 / 138
     - +627.0 / +469.1
     - 3.6 ps (0.9%), 19.6 um
     - 1.4%
   * - 512 line (256x64)
     - 64 / 74
     - +618.4 / +458.6
     - 13.7 ps (3.5%), 38.5 um
     - 1.3%
   * - 256 line (128x64)
     - 64 / 73
     - +618.6 / +412.2
     - 20.6 ps (4.6%), 48.0 um
     - 2.3%

A path from a macro is its clock-to-output (about 240 ps with the memory
derate) and a wire of a few micrometres into a capture register, with under
1% wire delay. The worst paths into the 2048 macros start at the line's phase
register and fan out through buffers to the address and enables, which sit at
the top of the macros' pin edges.

The channel's worst path is the 2048 line's phase register through its read
select and the second butterfly's sum into the write buffer. Every cell of it
lies in the 4 um column west of the upper macro, from y = 73 to 123 um::

   Startpoint: u_ifft/g_pair[6].u_second/g_line.u_line/phase[0]$_SDFFE_PP0P_
   Endpoint: u_ifft/g_pair[6].u_second/g_line.u_line/buffer[0][29]$_DFFE_PP_
     77.45  523.76 ^ u_ifft/g_pair[6].u_second/g_line.u_line/place4100/Y (BUFx6f_ASAP7_75t_R)
     39.24  563.00 ^ u_ifft/g_pair[6].u_second/g_line.u_line/_0842_/A (NAND2x1_ASAP7_75t_R)
            1143.09   data arrival time
              15.59   slack (MET)

Its data path is 843.4 ps, of which 54.3 ps is wire, 39.2 ps of that on the
phase register's buffered fanout.

Result
------

The band stays empty because the target density leaves a third of the rows
free and the band is the part that no pin or macro pin pulls cells into. The
late stages are placed beside their macro pins, their wires are short except
where a net joins two macros, and their paths have at least 294.6 ps of slack.
The floorplan document now says so. A lower density is tried in
runs/chan_place_6.rst.
