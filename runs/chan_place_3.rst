Channel placement on the re-derived outline
===========================================

The outline of the floorplan document was derived again from the synthesis of
the current channel RTL and the growth seen in the previous run, so that the
placed channel comes to 52%. The core shrank from 200.88 x 154.44 um to
191.59 x 147.96 um and the macro gaps from 6.5 um to 6.0 um. The run went
through detailed placement with ``make chan-dplace`` (6 threads, about five
minutes from the floorplan). It was timed with ``constraints/ultx_chan_func.sdc``
on placement parasitics with ideal clocks, at the slow corner for setup and the
fast corner for hold.

Synthesis gave 51,652 cells and 14,123 um2 (Liberty area), of which 7,354 um2
are the macros. The scan swap took 5,653 flops and 76 clock gates and left out
19 flops (synchronizer first stages and flops with an asynchronous reset).
Stitching made chains of 1,833, 1,833 and 1,834 flops on core_clk and 153 on
smp_clk::

   [INFO FLW-0914] macro row: 10 macros, east end at 190.44 um
   [INFO FLW-0924] scan swap: 5653 flops, 76 clock gates, 19 flops left out
   [INFO GPL-1013] Total timing-driven delta area: 124.99 (+1.64%)
   PASS utilization: 51.9% of 28348 um2, the target is 52% within 6 points
   FLOORPLAN PASS

.. list-table::
   :header-rows: 1

   * - unit
     - cells at synthesis
     - cells at placement
   * - ``u_ifft`` pair 1
     - 1,705
     - 1,580
   * - ``u_ifft`` pair 2
     - 7,270
     - 6,944
   * - ``u_ifft`` pair 3
     - 7,953
     - 7,684
   * - ``u_ifft`` pair 4
     - 7,458
     - 7,311
   * - ``u_ifft`` pair 5
     - 8,266
     - 7,878
   * - ``u_ifft`` pair 6
     - 10,388
     - 10,085
   * - ``u_ifft`` framing
     - 68
     - 77
   * - ``u_rotator``
     - 5,278
     - 5,084
   * - ``u_input_buffer``
     - 1,113
     - 1,035
   * - ``u_replay``
     - 884
     - 826
   * - ``u_fifo``
     - 525
     - 553
   * - ``u_output_stage``
     - 356
     - 342
   * - ``u_lane_tx``
     - 259
     - 253
   * - ``u_stall``, synchronizers, clock forward
     - 120
     - 124
   * - buffers at the channel's top level (ports, scan outputs, repair)
     - 9
     - 155
   * - taps
     - 0
     - 5,922
   * - total, each macro in its unit
     - 51,652
     - 55,853

The units shrink at placement because the timing repair of the floorplan
removes 3,381 buffers of synthesis, and timing-driven placement adds 1,044
back. Pairs 2 to 6 and the rotator each hold one complex multiplier of 4,621
cells at synthesis.

Worst paths
-----------

core_clk has 55.7 ps of slack and no failing endpoint. The worst path is no
longer the 2048-sample line. It is the twiddle coefficient of pair 6: the
octant index register, the 512-entry table of ``ultx_twiddle_4096``, the
exchange of cosine and sine and the conditional negation, into ``cosine[13]``:

.. code-block:: text

   Startpoint: u_ifft/g_pair[6].g_twiddle.u_twiddle/u_coefficient/index[4]$_DFFE_PP_
   Endpoint: u_ifft/g_pair[6].g_twiddle.u_twiddle/u_coefficient/cosine[13]$_DFFE_PP_
     index[4]/QN (SDFHx1)               77.1
     index fanout (INVx4 to 28, BUFx6f, BUFx2 to 24)   315.7
     table (OR3, OA21, NOR2, AO221, OA211, OR4)        607.5
     exchange and negation (OR5, OAI22, AND3x4, AO21, XNOR2)   838.4
     required (25 ps uncertainty, 23 ps setup)         893.1
     slack                               55.7

The 2048-sample line's read select into the second butterfly's sum comes next,
at 68.2 ps. It runs from ``g_pair[6].u_second/g_line.u_line/phase[1]`` (QN,
then INVx2 to a fanout of 21 and a BUFx3 to 10) through the read select
(OA211, AO21), the butterfly's 17-bit sum (INV, AO21, AO32, BUFx2, OAI21, MAJx2,
NOR2, AO21, XOR2) and the write select (AO21) into ``buffer[2][6]`` at 804.5 ps.
Both paths begin on a register bit that fans out to a whole word, so a copy of
that register per half word would shorten them by one buffer stage.

The lane outputs miss against fwd_clk by up to 142 ps. They are timed with
ideal clocks, so the forwarded clock has none of its own delay here, and they
are judged only after the clock tree. Their arrivals lie within 11.4 ps of
each other (130.6 ps to 142.0 ps after the smp_clk edge).

Scan wire on a lane flop
------------------------

A first run on this outline gave 235 ps on ``lane_data[8]``. Its flop drove
20.8 fF with a 267 ps slew, because the chain went on from it to
``u_fifo/head_word[3]``, 104 um to the north. The stitch now puts the flops of ``u_lane_tx/lane_*`` at the end
of the smp_clk chain (``ULTX_SCAN_LAST``), so each lane flop shifts into its
neighbour and the last one into the ``scan_out[3]`` buffer beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - previous outline (chan_place_2)
     - new outline, first stitch
     - new outline, lane flops last
   * - core_clk WNS, slow
     - +30.3 ps
     - +54.7 ps
     - +55.7 ps
   * - core_clk TNS, slow
     - 0
     - 0
     - 0
   * - lane output arrival, slow
     - not read
     - 130.6 to 235.3 ps
     - 130.6 to 142.0 ps
   * - hold WNS, fast, before repair
     - -14.5 ps
     - -14.1 ps
     - -14.1 ps (500 endpoints, -4.63 ns)
   * - standard cells with taps
     - 7,354 um2
     - 7,372 um2
     - 7,372 um2
   * - utilization
     - 47.4%
     - 51.9%
     - 51.9%

Every hold miss is on a macro input (``waddr_in``, ``wd_in``, ``wdata_in``),
whose hold time is 58 ps in the memory views, and is left to hold repair after
the clock tree. The flow's own report reads -1,007 ps, on ``scan_out[2]``,
because the SDC that ORFS writes at the floorplan predates the chains.

The layout picture shows the standard cells packed at the placement density of
0.62 in the west and under the small macros, with the band under the four
256x128 macros nearly empty apart from their own columns. Not run: the clock
tree, routing, hold repair and setup at the fast corner.
