Spare cell groups at both levels
================================

Release 1.2 adds spare cells for metal-only changes (doc/floorplan.rst,
"Spare cells"). This record covers the first runs with them: the channel
through global placement, as CI runs it, then on through the clock tree and
global route, and the top through global placement on the release 1.1
channel's views (rebuilt from the tagged commit in a build of its own). Every
run used 2 to 4 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - groups (grid, others)
     - spare cells
     - share of logic cells
     - spare area
     - utilization at global placement
   * - channel
     - 18, and the spare clock gate
     - 704
     - 1.36% of 51,681
     - 83.5 um2
     - 52.0% -> 52.3%
   * - top
     - 27, and the register block's, the lane ports' and the spare clock gate
     - 611
     - 1.71% of 35,704
     - 78.6 um2
     - 53.0% -> 53.1%

The channel's figure without spares is the release 1.1 channel's placement of
the same netlist. The top's is its own placement less the spares' area, since
no top without them was placed in this outline. Utilization here is
``scripts/check_utilization.py``'s, cells and SRAMs over the core outside the
channels. Release 1.1's routed levels came to 54.3% and 54.4%, so the spares
are expected to leave them at about 54.6% and 54.5%, inside the 52% +- 3 band.

::

   [INFO FLW-0992] core_clk: 1 spare clock gates beside the tree's root at (96.8 1.1)
   [INFO FLW-0999] 19 spare groups (18 on the grid, 10 LVT of them), 704 spare cells, 1.36% of 51681 logic cells
   [INFO FLW-0987] 704 spare and revision cells and 19 spare nets kept from repair
   [INFO FLW-0933] scan chain 0: 1837 flops, 2 lockup latches, 2 repeaters

   [INFO FLW-0995] spare group beside u_regs at (1.0 175.2), R, from 1499 pins
   [INFO FLW-0998] spare group west of region lane_ports at (477.0 179.0), L
   [INFO FLW-0999] 30 spare groups (27 on the grid, 11 LVT of them), 611 spare cells, 1.71% of 35704 logic cells

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make chan-place`` (synthesis, floorplan, global placement)
     - the stitcher takes the same 5,665 flops into its four chains as release
       1.1, and leaves the 36 spare flops out
   * - ``make ci-spares ci-spares-selftest``
     - ``ultx_chan SPARES PASS``. The selftest's copy, with one spare moved by
       one site and one NAND2 swapped for a NOR2, fails the ``places`` and
       ``masters`` items
   * - ``make check-floorplan``
     - ``FLOORPLAN PASS`` on the placed channel, chain item ``0 flops outside the
       chains (), 36 spare flops left out``, supplies item passing
   * - ``signoff run signoff/ultx_chan.toml --early`` on the placed channel
     - SIGNOFF PARTIAL, lock, placement, constrained, exceptions and sdc pass
   * - ``signoff run signoff/ultx_top.toml --early`` on the top's netlist
     - SIGNOFF PARTIAL, as in CI
   * - ``make top-orfs TARGET=3_3_place_gp ULTX_REVISION_TIES=0``
     - spare check ``ultx_top SPARES PASS``, lane item included, and the
       floorplan check's chain item ``0 flops outside the chains (), 58 spare
       flops left out``

Spare flops with their clock tied low
-------------------------------------

The first placed channel had every spare input tied low, the flops' clocks
too, as planned. ``signoff run --early`` then failed the constrained check::

   FAIL  constrained  16 of 19 items passed, 106 s
           fail clock/func: 36 register clock pins have no clock: spare_grid_0_sdfhx1_1/CLK, ...
           fail clock/shift: 36 register clock pins have no clock: ...
           fail registers: 36 registers are clocked in no mode: ...

Disabling the spares' arcs does not help, since OpenSTA keeps a register's
clock pin among its register clock pins whatever is disabled. With
``set_case_analysis 0`` on the spare flops' clock pins as well (a trial in a
copy of the checkout, not kept), the two per-mode items passed and
``registers are clocked in no mode`` still failed. A spare flop with a tied
clock therefore fails sign-off in every mode, and release 1.2 could not be
signed off with one.

The spare flops' clock pins now join ``core_clk``'s root net at the floorplan
(``ULTX_SPARE_FLOP_CLOCK``, default ``core_clk``; at the top the output of
the clock mux). The tree step takes them as ordinary registers, so each stands
at its branch's arrival, and a metal-only change that puts one to use connects
only its data pins. The tree step's ``move_loads`` lifts the dont-touch flag
of a spare flop for the move alone, since ODB refuses to reconnect a pin of a
dont-touch cell (``ODB-0369``). The spare clock gates keep their clock tied
low. With the flops clocked, the early runs above pass. Setting
``ULTX_SPARE_FLOP_CLOCK`` empty ties the clocks low again.

Supply pins of dont-touch cells
-------------------------------

The spares were first marked dont-touch where they were made, before the
grid. The floorplan check then failed::

   FAIL supplies: 1408 supply pins on no net (spare_gate_core_clk_icgx3_1/VDD, ...)

``global_connect`` skips a dont-touch cell (``ODB-0383 ... is marked do not
touch and will be skipped in global connections``). The flag is now set by the
grid's hook (``flow/common/post_pdn.tcl``), which lifts it from every spare and
revision tie cell, connects their supply pins, and sets it again. The same
hook covers the revision register's tie cells, which are marked dont-touch
before the floorplan's tie repair. A trial on the channel's netlist showed that
``repair_tie_fanout`` keeps a dont-touch tie cell under its name and makes
every other one again under a new name.

Lane columns
------------

The spare check's lane item was seen to fail on a copy of the placed top with
the lane ports' group's first flop moved 2.9 um east into the region::

   FAIL places: 1 spare cells moved (spare_lane_sdfhx1_1 (475.740 179.550) MX -> (478.636 179.550) MX)
   FAIL lanes: 2 spare cells on region lane_ports or its 4 lane cell boxes (spare_lane_sdfhx1_1 on region, spare_lane_sdfhx1_1 on u_lane_port3)
   ultx_top SPARES FAIL

Clock tree of the channel
-------------------------

``make chan-grt`` took the channel on through the clock tree step. The spare
check on ``4_cts.odb`` passes: no spare moved or changed master, and all are
still fixed and dont-touch after the gate step, the balance, repair and
detailed placement. The 36 spare flops hang on the tree as ordinary sinks, 476
plain sinks behind 8 stand-ins against 440 behind 7 in the release 1.1
rebuild. Timed on the tree stage's database with placement parasitics at the
slow corner, their late arrival is 326.7 to 349.9 ps (mean 337.1 ps) against
253.3 to 363.2 ps (mean 336.7 ps) for the other scan flops.

The tree step's own report reads the whole tree later and wider than the
release 1.1 rebuild of the same netlist::

   [INFO FLW-0973] core_clk: 5573 pins, mean 329.0 ps, 312.8 to 353.5 ps, skew with the derates 70.5 ps   (spares)
   [INFO FLW-0973] core_clk: 5537 pins, mean 309.7 ps, 296.2 to 330.5 ps, skew with the derates 62.6 ps   (release 1.1 rebuild)

The spare flops themselves sit at the mean, so the difference comes from the
tree as a whole, through the changed placement or the eighth stand-in. Its
cause was not found in this run. The whole hierarchy's ``core_clk`` skew in
release 1.1 is 96.9 ps against 100 ps, so this must be judged on a routed
channel and the top's flat clock check before the release.

The spare check on the channel's ``5_1_grt.odb`` (global route with its
repair) passes as well.

Clock tree of the top
---------------------

The top went on through the tree step on the release 1.1 channel's views
(``make top-orfs TARGET=cts``). The spare check on its ``4_cts.odb`` passes,
the lane item against the region and the five boxes of the lane ports' placed
cells included. The lane cells span x = 479.57 to 497.83 um, the region starts
at 478.10 um, and the lane ports' spare group ends at 477.09 um::

   [INFO FLW-0973] core_clk: 4123 pins, mean 506.5 ps, 493.8 to 522.0 ps, skew with the derates 75.3 ps
   [INFO FLW-0976] lane 0: leaf at 263.2 ps, fwd_clk falls 131.2 ps after it, data 95.7 to 106.7 ps, change 30.1 ps before the fall

Not run
-------

Neither level was routed in detail or signed off with spares, so the flat
``core_clk`` skew, the lane table, the utilization of the routed levels, the
structure check of a whole sign-off run (the spares' open outputs and constant
nets may need ``[[allow]]`` entries) and ``make checks`` are not known yet.
The top ran with ``ULTX_REVISION_TIES=0``, since the revision register's tie
cells are not in this RTL.
