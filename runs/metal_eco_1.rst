Metal-only ECO stage: development on a release 1.1 channel
==========================================================

Release 1.2's routed databases did not exist yet, so the stage was developed
on a copy of a release 1.1 channel rebuilt from the tagged sources
(``6_final.odb``, ``.sdc`` and ``.gds``, 57,185 nets). That channel has no
spare cells. Neither trial of the plan (``eco/top_revision_1``,
``eco/chan_spare_flop_1``) has been run. Every run used four threads or
fewer.

Spare choice
------------

Five groups of twelve spares (tie-low, two buffers, two inverters, NAND2,
NOR2, AOI22, OAI22, XOR2 and two SDFH flops) were added by a scratch script to
free sites of a copy of that channel's globally routed database, with every
input on the group's tie net. The edit session of the stage then ran
``eco/chan_spare_flop_1/ultx_chan.eco`` on it, without the route:

.. code-block:: text

   60 spare cells in ultx_chan
   line 5: flop is spare_g0_flop_0 (SDFHx1_ASAP7_75t_L) at 56.727 48.735, 1.11 um from a gated leaf of core_clk
   line 6: nearest gated leaf of core_clk is branch_67_leaf_12 at 57.024 47.925, 1.11 um away
   line 6: spare_g0_flop_0/CLK from spare_g0_tie_net to branch_67_leaf_12_net
   line 7: gate is spare_g0_nand2 (NAND2xp5_ASAP7_75t_L) at 58.482 49.815, 2.83 um from flop
   line 8: spare_g0_flop_0/QN from no net to spare_flop_q
   line 9: spare_g0_nand2/A from spare_g0_tie_net to spare_flop_q
   3 nets touched, no cell added, moved or resized

The session took 15 s.

Guides of the released database
-------------------------------

The same spares were then added to the routed copy, to make a scratch release
with spares. The router reassigned every net: track assignment took 225,556
vertical and 156,053 horizontal wires, and the session ran as a full route at
17.8 GB. The routed database holds the guides of 57,132 of its nets, and the
router routes every net that has guides. With the guides of the 57,127 nets
that kept their wires cleared, track assignment took 76 vertical and 54
horizontal wires. That route did not converge, however: the spares stood on
filler sites under existing wires that the router could no longer move, and
the violations rose from 38 after the first pass to 147 in the 26th. The run
was stopped, and no scratch release with spares was made. The route session
of the stage now clears the guides of every net that keeps its wire, and puts
the released guides back on a net that it frees after DRT-1231.

ECO without spares
------------------

The whole stage ran on the copy with a scratch change that moves the one load
of a tie-low cell (``u_fifo/u_ram/u_macro/wdata_in[37]``) onto a tie-high
cell's net, two nets in all:

.. code-block:: text

   make chan-metal-eco ECO=build/scratch/eco_tie_direct \
     METAL_ECO_RELEASE_ultx_chan=build/scratch/b11/ultx_chan/results FLOW_CORES=3 \
     DETAILED_ROUTE_END_ITERATION=1

The first attempt, at four threads and ten router iterations, spent 10.6
minutes in pin access and 15.0 minutes in the router's first pass over the
whole die, at 19.3 GB, and left 10 violations (metal spacing, 4 on M1 and 6
on M2) between the two new routes and wires that it kept. It was stopped in
its second pass, which scans the whole die again. A second attempt at three
threads with ``DETAILED_ROUTE_END_ITERATION=1`` (run metal_eco_dev_2) also
left 10 violations after its first pass and ran a second pass over the whole
die. It ended with the same 10 violations after the second pass, 27 minutes
into the router, and the wire comparison then stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10.
   Error: metal_eco_route.tcl, 123 Wrong number of arguments :odb::dbWireDecoder_getRect self deltaX1 deltaY1 deltaX2 deltaY2  argument 2

The decoder's rectangles (the router's patches) have no Tcl reading of their
offsets, so the comparison now counts a patch by its place in the wire alone.
That fix has not run, and the stage's cell comparison, final report, GDS,
base-layer check and views have not run on an ECO's own output.

Base-layer check
----------------

The check read the channel's GDS (146 cells, 145,979 placements) against
itself in 8 s and passed. Two trials were streamed from the released copy
with one change each and compared with it:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - base-layer check
     - sign-off ``[frozen]``
   * - trial_move
     - ``u_discard/_08_`` (``INVx1_ASAP7_75t_L``) moved one site east, from
       181.386 to 181.440 um
     - FAIL, 7 s: ``released only: INVx1_ASAP7_75t_L at m0 *1 181.386,132.84``,
       ``changed only: INVx1_ASAP7_75t_L at m0 *1 181.44,132.84``
     - FAIL: ``base_layers`` and ``placement``, 5 of 7 items passed
   * - trial_swap
     - ``u_fifo/_407_`` swapped in place from ``INVx1_ASAP7_75t_R`` to its LVT
       twin ``INVx1_ASAP7_75t_L`` (both 0.162 um wide in the LEF)
     - FAIL, 9 s: ``released only: INVx1_ASAP7_75t_R at r0 *1 185.976,111.78``,
       ``changed only: INVx1_ASAP7_75t_L at r0 *1 185.976,111.78``
     - FAIL: ``base_layers``, 6 of 7 items passed

The sign-off runs were ``signoff run signoff/ultx_chan_eco.toml --only frozen``
with ``-D eco=TRIAL`` and the copy as ``release``. ``make
check-base-layers-selftest`` passes (a metal change passes, and a move, a
function swap of equal width, a threshold swap, an unmapped layer, a missing
base layer and an unreadable file fail).

Not run
-------

- Both trials of the plan, which need release 1.2's spares and ``REVISION``.
- The top level: no routed top of this release existed, so neither the
  stage's top part, the base-layer check on a full top GDS nor the top's ECO
  synthesis (``make top-metal-eco-synth``) has run.
- A whole sign-off of an ECO, and ``make checks`` on an ECO's views.
- The DRT-1231 retry, which no run met.
