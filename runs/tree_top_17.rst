Top tree step: smp_clk registers, lane repair and slew repair
=============================================================

Runs ``tree_top_30`` to ``tree_top_32`` repeated the top's tree step on the
fourth pass's placement (``top_route_4``, views of ``chan_route_4``) with the
flow of commit be6d24a and the changes below, three threads, and
``tree_top_grt_5`` routed the last of them globally. Detailed routing was not
run. The figures before the change are the fourth pass's own tree step and
global route, read again in the same way: one session with both corners, placement parasitics and clock wires at
M7's resistance at the tree step, the stored global routes at global route.

smp_clk registers of the top
----------------------------

The builder was given the net of the ``smp_clk`` pin, but the clock mux and
the buffer beside it had left that net with one sink, so it built nothing:

.. code-block:: text

   [INFO CTS-0001] Running TritonCTS with user-specified clock roots: smp_clk.
   [WARNING CTS-0041] Net "smp_clk" has 1 sinks. Skipping...
   [WARNING CTS-0082] No valid clock nets in the design.

The top's fifteen other ``smp_clk`` sinks (``u_halt_sync``, ``u_smp_reset_sync``,
``u_strobe`` and three lockup latches of chain 19) stayed on the BUFx12f beside
the mux, spread from x = 279 um to 495 um. ``u_halt_sync/stage1`` stands 200 um
west of that buffer, which is why it saw 355 ps of clock slew in sign-off.

The tree step now moves these registers onto a buffer of their own at their
centre and gives the builder that buffer's net, so the root net keeps only the
trunk to the channels and the lane group. The chain's last lockup latch stays on
the root: its data comes from a lane port register, and on the builder's tree
(``tree_top_31``) it missed hold by 55 ps at the step's end.

.. code-block:: text

   [INFO FLW-0939] smp_clk: 14 registers of the top on smp_clk_tree for the builder
   [INFO CTS-0010]  Clock net "smp_clk_tree_net" has 14 sinks.
   [INFO FLW-0985] lane registers at 227.2 ps against the other smp_clk registers at 233.7, behind 3 delay stages

At global route ``u_halt_sync/stage1/CLK`` reads 34 ps at the slow corner
(the fourth pass's global route 606 ps), below the 60 ps that sign-off allows
at the typical corner. The lane group now waits three BUFx4 for the builder's
leaves, so the lane leaves move from 146.6 to 223.1 ps. Every lane path below the leaf is
unchanged (``fwd_clk`` falls 130.6 to 131.2 ps after its leaf, data changes
28.8 to 31.4 ps before the fall).

Lane outputs in the flow's repair
---------------------------------

With both corners loaded, the forwarded clocks' latency mixes them, and the
fourth pass's repair read the lane outputs at -120 ps of setup and -102 ps of
hold at the tree step and -124.6 and -111.7 ps at global route, which no single
corner has. The tree step now sets a false path to the forwarded clocks
(``ULTX_FORWARDED_CLOCKS``) once the SDC is read for repair. It reaches the
flow's later SDC files and never the committed constraints, and sign-off times
the lanes one corner at a time. Holding the lane registers as well
(``tree_top_30``) stopped the step, since repair could then not buffer
``scan_en`` at their scan enables:

.. code-block:: text

   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

Repair then worked on 135 setup endpoints
instead of 265 at the tree step, and at global route on 77 setup and 556 hold
endpoints in 126 s, where the fourth pass's repair spent about 11 minutes on
the lanes and left them as they were.

.. code-block:: text

   [INFO RSZ-0094] Found 77 endpoints with setup violations.
   [INFO RSZ-0046] Found 556 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 408 hold buffers.
   Took 126 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -skip_buffer_removal -verbose

Slew of the precoder outputs
----------------------------

The precoder's ``y`` registers stand about 200 um west of the logic that feeds
them. Placement repair put a repeater half way (``place5372`` at x = 150 um on
the net to ``place5370``), and timing repair then removed it:

.. code-block:: text

   [INFO RSZ-0059] Removed 23 buffers.

The nets then ran 205 um from one BUFx6f or BUFx16f and reached their loads at
up to 443 ps against 320 at the end of the tree step. At global route five of
them read 325 to 361 ps, and sign-off found ``y[24]`` and ``y[88]`` at 351 and
348 ps.
Slew repair on the tree step's result mended all of them with 7 buffers, so the
limit was never the problem. Timing repair now removes no buffer
(``SKIP_BUFFER_REMOVAL = 1``).

Before and after
----------------

Slow corner unless named; ps.

.. list-table::
   :header-rows: 1

   * - item
     - fourth pass, tree step
     - ``tree_top_32``, tree step
     - fourth pass, global route
     - ``tree_top_grt_5``
   * - worst setup (flow's session)
     - -120.0 (lanes)
     - -80.1 (gearbox)
     - -124.6 (lanes)
     - -86.7 (gearbox)
   * - gearbox ``symbol_bits[16]`` setup
     - -79.9
     - -80.1
     - -84.5
     - -86.7
   * - worst hold (flow's session)
     - -101.5 (lanes)
     - +11.6
     - -111.7 (lanes)
     - +11.1
   * - total negative setup slack
     - -14,909
     - -214
     - -15,480
     - -281
   * - hold buffers inserted by the tree step
     - 5,831
     - 5,710
     -
     -
   * - ``u_halt_sync/stage1/CLK`` slew
     - 388
     - 32
     - 606
     - 34
   * - pins over the 320 ps slew limit
     - 26
     - 0
     - 19
     - 0
   * - smp_clk skew with the derates, top registers and lane ports
     - 71.4
     - 34.5
     -
     -
   * - channel ``core_clk`` pins
     - 231.2 to 231.6
     - 231.2 to 231.6
     - 216.3 to 218.2
     - 217.8 to 219.0
   * - channel ``smp_clk`` pins
     - 235.0 to 235.4
     - 229.0 to 229.5
     - 227.4 to 227.7
     - 223.9 to 224.5
   * - grid memory inputs, hold at the fast corner
     - +16.2 at least
     - +17.5 at least
     - +20.1 at least
     - +20.1 at least

Grid memory inputs
------------------

Sign-off found 21 grid memory inputs up to 8.9 ps short of hold at the fast
corner, while the flow had repaired them to its 20 ps margin at global route.
For ``g_antenna[0].g_bank[1].u_grid_ram/u_macro/wd_in[5]`` the flow read
+26.6 ps at global route and sign-off -8.9 ps on the extracted layout: the
data path was 22 ps shorter there (115.5 against 93.5 ps from the launching
clock pin, mostly the wire behind ``place7869``) and the memory's clock 13 ps
later (414.4 against 427.2 ps). The margin, not the corner or the derate, lets
them pass: global route reads these paths about 35 ps more roomy than
extraction. A hold uncertainty of 33 ps on the grid memory clock pins, set in
the flow's session only, raises their requirement by 25 ps. In sessions of
their own on ``tree_top_32``'s databases, the flow's hold repair then added 162
buffers at the tree step and 196 at global route, brought every grid memory
input to +20 ps against that requirement and left the worst setup slack where
it was (-80.1 and -86.7 ps). ``tree_top_33`` ran the tree step with that
uncertainty on commit f76ea47, which also carries the top's new branch
balancing (runs/tree_top_16.rst): the grid memory inputs ended at +18.3 ps or
more against it, with -71.3 ps of setup at the gearbox, +11.6 ps of hold, 5,503
hold buffers and no pin over the slew limit. Its global route
(``tree_top_grt_6``) had not ended when this record was written, so the
setting is not in the flow.

core_clk trunk
--------------

The trunk is unchanged. At global route of the fourth pass (slow, late) it
reaches the four channel pins at 216.3 to 218.2 ps: the mux 27.9 ps, the first
BUFx12f 29.7 ps, the second with its 150 um wire 51.4 ps, the split with its
two branches (39 fF) 57.7 ps, the buffer of each pair 43.7 ps and the wire to
the pin 3.1 ps. Larger cells on that database, each estimated again on its
global routes, did not help:

.. list-table::
   :header-rows: 1

   * - cells
     - channel core_clk pins (ps)
   * - as built, BUFx12f throughout
     - 216.3 to 218.2
   * - BUFx16f at the split
     - 215.9 to 217.9
   * - BUFx24 at the split
     - 218.7 to 220.7
   * - BUFx16f at the split and both pair buffers
     - 218.5 to 220.4
   * - BUFx16f at the second trunk stage
     - 217.1 to 219.1
   * - BUFx24 at the second trunk stage
     - 221.1 to 223.0

The wire sets the trunk's delay, and the global route estimate reads every
layer at its single width, so the double width on M6 and M7 shows only in an
extraction after detailed routing (the fourth pass's routed trunk, whose M5 was
still at double width, read 238.9 to 242.3 ps in the flat checks).

Open
----

The grid memory inputs keep the flow's 20 ps margin at global route and so
will likely miss hold again after detailed routing; the hold uncertainty above
is the proposed fix. The gearbox's setup miss stays (-86.7 ps at global route,
-84.5 ps in the fourth pass), and the top's ``core_clk`` trunk stays 17 to
19 ps over its 200 ps budget at global route. The shift-mode port skew of the
lane ports' leaf was not worked on. The channel's shift constraints put one
``scan_clk`` on both its clock pins, with no offset, and rely on the exceptions
at the synchronizers' first stages and the lane outputs, so a delay on the
top's branch to the ``smp_clk`` mux would widen the 193 ps between the two pins
without a change of constraints, but no flat shift-mode timing has been run
with one. Every figure here comes from the flow's own sessions with both
corners loaded. Neither sign-off nor the flat checks were run, and the clock
pin slew at the typical corner was not measured.
