Project checks on the second routed pass
========================================

``make checks`` ran on the channel of ``chan_route_2`` with its ECO
(``chan_eco_2``) and the top of ``top_route_2``, both on the frozen RTL, with
their final netlists and extracted SPEFs, in about 22 minutes on two threads.
The lane table is committed as the hand-off's per-lane skew table
(``doc/lane_skew.rst``, written by ``make check-lanes``).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - first pass (``checks_1``)
     - second pass
   * - flat setup, slow / fast
     - 0
     - -140.4 / -112.2 ps
     - -119.5 / -99.2 ps (lanes)
   * - flat hold, slow / fast
     - 0
     - -48.4 / -33.8 ps
     - -19.0 / -17.8 ps
   * - flat shift hold, slow / fast
     - 0
     - -236.0 / -146.0 ps
     - -252.4 / -155.9 ps (the channel's synchronizers, lanes)
   * - core_clk insertion, slow / fast
     - 600 ps
     - 826 / 479 ps
     - 828 / 477 ps
   * - core_clk skew, slow / fast
     - 100 ps
     - 271 / 148 ps
     - 240 / 128 ps
   * - smp_clk insertion, slow
     - 600 ps
     - 587 ps
     - 559 ps
   * - smp_clk skew per channel, slow
     - 80 ps
     - 58 to 61 ps
     - 66 to 69 ps
   * - lanes 1 and 3 (east), slow
     - -70 to +70 ps
     - -98 to +19 ps
     - -50 to +21 ps, pass
   * - lanes 0 and 2 (west), slow
     - -70 to +70 ps
     - -84 to +150 ps
     - -49 to +130 ps
   * - fwd_clk spread, slow / fast
     - 150 ps
     - 212 / 122 ps
     - 146 / 82 ps, pass
   * - SLVT share
     - 32%
     - 0%
     - 0%
   * - utilization, channel / top
     - 52 ± 3%
     - 54.8 / 53.7%
     - 54.9 / 53.7%

The east lanes now meet their window at both corners and the forwarded clocks
their spread. The west lanes still change up to 130 ps late at the slow corner:
their bits cross 175 um of corridor on two repeaters each, and the router gives
every net its own length, which the table shows as a spread of about 180 ps
among the bits of one lane. The flat hold misses are now the lanes and a few
scan inputs; in shift mode the channel's synchronizer inputs, which do not yet
carry the top's fixed delay, and the lane pins remain.
