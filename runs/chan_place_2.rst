Channel placement at the real clock
===================================

The revised channel RTL (51,579 cells) was placed through detailed placement
(``make chan-dplace``) on the outline of the floorplan document. The scan swap
took 5,635 flops and 76 clock gates, and stitching made chains of 1,833, 1,833
and 1,834 flops on core_clk and 153 on smp_clk. Timed with
``constraints/ultx_chan_func.sdc`` at the slow corner only, with 5% OCV,
ideal clocks and placement parasitics, core_clk has 30 ps of slack:

.. code-block:: text

   Startpoint: u_ifft/g_pair[6].u_second/g_line.u_line/phase[0]$_SDFFE_PP0P_
   Endpoint: u_ifft/g_pair[6].u_second/g_line.u_line/buffer[3][24]$_DFFE_PP_
     phase[0]/QN (SDFHx1)          124.1  fanout 4, then buffered to 26
     line read select (NAND2, OA211x2, AO21x1)
     butterfly sum (INV, XNOR2, NOR2, OA21, OA31, MAJx2, MAJx2, XNOR2, NAND2, OA21)
     data arrival                  848.7
     required (25 ps uncertainty, 37 ps setup)  879.0
     slack                          30.3

The longest path is the 2048-sample delay line's read select, the second
butterfly's 17-bit sum and the line's write select in one cycle. It meets the
clock before the tree, but it leaves less than the clock tree's skew and the
wire growth after routing will take.

The only other misses are the lane outputs against fwd_clk (-149 ps), which
are timed here with ideal clocks and so without the forwarded clock's own path.
They are judged only after the clock tree. The flow's own report reads -1,005
ps on ``scan_out[2]``, because the SDC that ORFS writes at the floorplan was
taken before the chains were stitched and lacks their false path. Neither
figure is a design miss.

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - detailed placement
   * - core_clk WNS, slow
     - -134 ps (flow's SDC)
     - +30 ps (project SDC)
   * - hold WNS, fast, before repair
     - -17 ps
     - -14 ps
   * - utilization
     - 47.4%
     - 47.4%

The layout picture shows the cause of the low utilization. The logic gathers in
the west half under the small delay lines, and the band under the four 84 um
macros holds little more than their own read and write registers, so the
outline derived from the first synthesis is now 10% too large. The
re-derivation waits for the RTL freeze. Not run: the clock tree, routing, hold
repair and the fast corner's setup.
