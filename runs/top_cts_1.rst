Top clock tree, channel branches and lanes
==========================================

The top's clock tree stage builds the tree of its own registers with the same
settings as the channel, and then feeds the eight channel clock pins through
branches of their own (``flow/common/post_cts.tcl``). Each branch is a chain of
BUFx12 from the clock mux, one every 60 um along the corridor. The ``core_clk``
branches are levelled at the channel pins, the ``smp_clk`` branches at the four
``fwd_clk`` ports, and the top's registers are delayed by a chain at their
tree's root until they meet the channel's registers, whose mean latency behind
the pin comes from the channel's views. These runs started from the top placed
in ``top_place_3`` with views of the channel taken after its tree
(``CHAN_VIEW_STAGE=4_cts``).

Views before the tree
---------------------

The first runs used the channel's placement views, which are timed with ideal
clocks. Their ``core_clk`` pin then carries the whole clock net, 680 fF, and a
branch into it read 1,222 ps. Views from the channel's tree give the pin of its
root buffer, and the branches read 317 ps (west pair, two stages) and 401 ps
(east pair, four stages). A first version of the delay chain also took the
branches' first stages as its loads and grew to 64 stages; the chain now skips
every ``*_branch_*`` cell.

.. code-block:: text

   [INFO FLW-0943] u_chan0/core_clk at 316.7 ps, 3 stages added
   [INFO FLW-0943] u_chan1/core_clk at 401.4 ps, 0 stages added
   [INFO FLW-0940] core_clk: partition pins at 407.9 ps, their registers at 797.0, top registers at 645.1, 6 stages added
   [INFO FLW-0940] smp_clk: partition pins at 375.0 ps, their registers at 558.2, top registers at 270.4, 12 stages added

The clock mux that selects ``scan_clk`` stood 150 um from its pin after
placement, so the pin drove 28 fF (126 ps). The stage now moves a gate that is a
clock pin's only load next to that pin before the tree is built.

Lanes across the corridor
-------------------------

Placement repair had buffered each lane data net on its own and left every
``fwd_clk`` net, a clock net, as one wire of up to 640 ps slew. At the slow
corner the lanes then missed hold by up to 148 ps, with data 150 ps ahead of its
clock at the top's pins. The stage now rebuilds all 34 nets of a lane (data,
frame and ``fwd_clk``) with the repeater cells and places of the lane's first
data bit. With placement parasitics, one corner loaded:

.. list-table::
   :header-rows: 1

   * - lane
     - slow setup / hold, fwd_clk unbuffered (ps)
     - slow setup / hold, identical repeaters (ps)
     - fast setup / hold, identical repeaters (ps)
   * - 0 (west, north)
     - +56 / -148
     - -24 / -32
     - -15 / -7
   * - 1 (east, north)
     - +29 / -41
     - -10 / -9
     - +3 / +17
   * - 2 (west, south)
     - +53 / -150
     - -20 / -37
     - -10 / -10
   * - 3 (east, south)
     - +27 / -38
     - +3 / -10
     - +8 / +14

The window at the top's pins is 72 ps wide (-62 to +10 ps), and the west
lanes still lose more than that to the spread of their bits, whose repeaters
stand stacked at one place and are spread by legalization. Balancing each bit's
wire, a bundle on one layer, has not been done.

Other paths
-----------

One corner at a time, with placement parasitics, before repair: the slow corner
misses setup by 47 ps in the gearbox (``unfetched``), and hold by up to 86 ps on
scan-in pins of the register block and the precoder, whose flops sit on
branches of the tree up to 90 ps apart. The stage's repair inserted 4,048 hold
buffers and reported RSZ-0064 (not every hold check repaired).
