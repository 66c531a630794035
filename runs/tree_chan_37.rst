Clock tree step on the spares placement: gates far from the last distribution level
===================================================================================

Runs ``tree_chan_37`` to ``tree_chan_41`` repeated the channel's tree stage
(``make chan-redo STAGE=cts``, 2 or 4 threads) on the placed channel with
spare cells of runs/spares_1.rst, each from a copy of the checkout. The
reference is the release 1.1 rebuild of the same netlist without spares.
Figures are the tree step's own, at the slow corner on placement parasitics.
Branch arrivals in the round lines and below count from the clock's source,
the ``core_clk`` pins from the channel's pin (about 9.5 ps less).

Cause
-----

With the spare groups fixed before global placement, the 74 ``core_clk``
gates were placed a median 4.6 um from where release 1.1 put them (16 of them
10 um or more, at most 21.4 um, the seven gates of ``u_input_buffer`` 13 to
19 um west). The spare flops also made an eighth stand-in, and every stand-in
centre moved. The spare clock gate beside the pin did not move the root
buffer (its input arrival 9.4 and 9.7 ps), and no grid group lies on a tree
wire that matters.

Those small moves changed the last level of the distribution. Each level
halved the heads by count along the longer side, wherever they lay. In the
spares run the cut of the east half fell through the cluster of gates at
y = 101 to 134 um (``u_ifft/g_pair[6].u_first``, ``u_replay``), and its
southern part joined the rotator's heads under ``core_clk_tree_1_0_1``,
placed at the mean of them all. Read on the spares run's ``4_cts.odb`` in a
one-thread session:

.. list-table::
   :header-rows: 1

   * - last-level buffer ``core_clk_tree_1_0_1``
     - release 1.1 rebuild
     - spares run
   * - place
     - (82.5, 41.2) um
     - (105.5, 52.8) um
   * - heads and their distance
     - 10, 6 to 65 um
     - 10, 30 to 104 um
   * - arrival at the heads
     - 185.9 to 192.0 ps
     - 216.2 to 259.3 ps
   * - the other seven last-level buffers
     - 177.5 to 213.7 ps
     - 190.5 to 213.1 ps
   * - ``u_replay/_1203_``
     - 13.6 um from its buffer, branch at 323.9 ps
     - 104.4 um, branch at 360.4 ps

The four latest branches of the spares run hang from that buffer. Speed-up
steps cannot bring a branch earlier than its head, so the latest branch
stayed near 350 ps from the first rounds on, the common arrival rose from
318.9 to 335.8 ps, and 124 head delays and 48 leaf delays lifted the rest
towards it. With the spare flops held off the tree (main's scripts, run
``tree_chan_37``) the stand-ins differ again and the same fault appears on
another buffer. In a session of the gate step alone on a copy of the spares
placement, ``core_clk_tree_1_1_0`` then drove heads a mean 65 um away, the
replay gates 87 um, and its heads saw 213.8 to 225.1 ps.

The speed-up rounds added a second fault. They step a late branch's head,
then its middles, one size up each round without reading the result. A
larger cell at a light load is often slower, and it loads the net above.
After ``tree_chan_38`` had placed the last level by location, its latest
branch was 320.8 ps after round 1 and 343.2 ps after round 4. The release 1.1
rebuild shows the same (325.7 to 337.0 ps).

Fix
---

The last level now groups the heads by location (``point_groups``, as the
leaves and stand-ins are grouped), one buffer at the middle of each group,
and the levels above are cut by count over those buffers. The depth is the
same, eight buffers at the last level. In sessions of the gate step alone,
before any balance round, the heads' arrivals on the spares placement went
from 193.3 to 225.1 ps (mean 203.2) to 178.8 to 207.0 ps (mean 195.1),
against 185.1 to 206.4 ps (mean 197.3) for release 1.1's placement with the
old cut. Three other rules were tried in such sessions and not kept: the cut
of least spread with each part at least a third (188.1 to 215.0 ps), heads
moved to the nearest last-level buffer in rounds (one buffer emptied, one
took 23 heads, 206.3 to 244.4 ps) and groups bounded to 16 heads and 60 um
(12 groups, 193.3 to 218.3 ps).

A speed-up step is now taken back where its branch did not come earlier. The
branch then goes on with its middles, or stops if a middle step was taken
back. From round 3 on, the latest branch stays at 318.2 ps::

   [INFO FLW-0974] round 0: 23 moved, 5 back, 11 for slew, branches at 260.1 to 338.9 ps
   [INFO FLW-0974] round 3: 10 moved, 10 back, 1 for slew, branches at 264.7 to 318.2 ps
   [INFO FLW-0979] 63 delay buffers ahead of early heads, branches at 289.9 to 321.3 ps against 310.4

With both changes (``tree_chan_39``) two spare flops, joined after the
balance 34 to 35 um from the registers of ``branch_4_leaf_0`` (``BUFx8``,
21 pins), left that leaf at 49.1 ps of clock slew, over the step's 45 ps.
Joining the spare flops before the leaf rounds (``tree_chan_40``) held the
slew but moved one leaf with two spare flops out of reach of its delay, to
279.1 ps, and was not kept. The spare step now steps such a leaf up a size
while its slew is over the limit.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - tree step
     - ``core_clk`` pins
     - skew with the derates
     - clock pin slew (45 ps limit)
     - setup, hold after repair; hold buffers
   * - release 1.1 rebuild (a1370c2)
     - without spares
     - 5,537, mean 309.7 ps, 296.2 to 330.5 ps
     - 62.6 ps
     - 38.8 ps
     - +14.9, +9.5 ps; 4,852
   * - spares run (runs/spares_1.rst)
     - spare flops as sinks
     - 5,573, mean 329.0 ps, 312.8 to 353.5 ps
     - 70.5 ps
     - 38.8 ps
     - +42.0, +8.4 ps; 5,451
   * - tree_chan_37
     - main's scripts (spare flops after the balance)
     - mean 327.4 ps, 308.9 to 349.7 ps
     - 70.2 ps
     - 39.8 ps
     - +33.2, +6.0 ps; 5,495
   * - tree_chan_38
     - last level by location
     - mean 307.5 ps, 293.6 to 336.0 ps
     - 70.4 ps
     - 49.1 ps, 8 pins over
     - +8.5, +9.4 ps; 5,152
   * - tree_chan_39
     - and judged speed-up steps
     - mean 297.8 ps, 281.9 to 318.6 ps
     - 63.5 ps
     - 49.1 ps, 8 pins over
     - +22.9, +9.7 ps; 4,589
   * - tree_chan_40
     - and spare flops before the leaf rounds (not kept)
     - mean 297.7 ps, 279.1 to 318.6 ps
     - 66.2 ps
     - 42.4 ps
     - +22.9, +9.7 ps; 4,578
   * - tree_chan_41
     - tree_chan_39, and the spare flops' leaves held to the slew limit
     - mean 297.8 ps, 281.9 to 318.6 ps
     - 63.5 ps
     - 42.4 ps
     - +22.9, +9.7 ps; 4,591

``tree_chan_41`` is the step as committed. Against the release 1.1 rebuild
its mean is 11.9 ps earlier and both ends are earlier (by 14.3 and 11.9 ps),
but the skew with the derates is 0.9 ps wider (63.5 against 62.6 ps). The
earliest leaves (281.9 to 283.5 ps) lie about 18 ps below the common arrival,
and one ``BUFx4`` ahead of them (32 to 40 ps) would pass the latest branch,
so the delay pass leaves them. That 0.9 ps is open.

Not run
-------

The channel was not routed or signed off with these trees, and the flat
``core_clk`` skew through the hierarchy (96.9 ps in release 1.1) was not
measured. The same gate step builds the top's ``core_clk`` tree, whose tree
stage was not run with the change. ``make ci-spares ci-spares-selftest``
passes on a clean build of this branch through global placement (704 spares,
``ultx_chan SPARES PASS``, and the selftest's moved and swapped cells fail).
