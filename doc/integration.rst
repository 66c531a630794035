Bioko-ULTX integration
======================

Bioko-ULTX is delivered as one hardened block, ``ultx_top``. It holds four
hardened copies of the channel partition ``ultx_chan`` (``u_chan0`` to
``u_chan3``), eight grid SRAMs, the four lane ports and the top's own logic.
The chip places two blocks, one for each uplink carrier. The encoder and the SoC
clock face the block's west edge and the radio front end faces its east edge.
The ports and registers are given in the interface description and the function
in the specification.

This manual describes release 1.2. Against release 1.1 (tag ``release-1.1``)
it has a new top outline, spare cells at both levels for metal-only changes,
the ``REVISION`` register at 0x007 and the metal-only ECO stage. Outlines,
macro places, pins and supply pins are those that the flow's floorplan and pin
scripts draw, as read from the floorplan of the present sources.

Figures measured on a routed layout are those of the fifth routed pass of both
levels, built from a clean clone (runs/make_signoff_3.rst), unless they name
another run. Release 1.0 (runs/make_signoff_5.rst) rebuilt the same channel,
and the same top up to its detailed route, to the digit, and differs from the
fifth pass in the top's ECO stage. Release 1.1 kept the fifth pass's outlines.
Release 1.2's routed figures are in runs/make_signoff_11.rst. The memories have
typical-only views, so every figure that passes through a memory is an
estimate.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - ``ultx_top``
     - ``ultx_chan``
   * - die (um)
     - 490.698 x 365.580
     - 193.752 x 150.120
   * - die area (um2)
     - 179,389
     - 29,086
   * - core (um)
     - (1.080, 1.080) to (489.618, 364.500)
     - (1.080, 1.080) to (192.672, 149.040)
   * - utilization, target
     - 52%, over the core less the channels
     - 52%
   * - aspect ratio
     - 1.342:1
     - 1.291:1
   * - routing layers
     - M1 to M7
     - M1 to M6
   * - signal pins
     - 330 on M4, west and east edges
     - 86 on M5, south edge
   * - supply pins
     - ``VDD`` and ``VSS`` straps on M7 over the whole die
     - ``VDD`` and ``VSS`` straps on M6 over the whole core

The outlines are derived in the floorplan document. On the release 1.1 outline
the fifth pass's routed top filled 54.4% of its core outside the channels and
the channel 54.2% of its core (runs/checks_5.rst). The spare cells add about
0.3% in the channel and 0.1% in the top at placement (runs/spares_1.rst).

Top level
~~~~~~~~~

The four channels form a 2 x 2 array at the east, 2.0 um apart, and the eight
grid SRAMs stand in two rows of four at the west. In each row the two SRAMs of
an antenna face one shared routing gap of 8 um, and the two antennas' pairs
stand back to back. Every channel's pins face the corridor that runs the width
of the die between the north and south rows. The corridor is 63.1 um tall
beside the channels and 30.1 um beside the grid SRAMs. The top logic is placed
in it and in the shared gaps. The four lane ports stand in a region of
20 x 40 um at the corridor's east end, from (469.618, 162.790) to
(489.618, 202.790), flush with the core's east edge and beside the lane pins.

.. list-table::
   :header-rows: 1

   * - instances
     - lower left corner (um)
     - orientation
   * - ``u_chan0``, ``u_chan1``
     - (100.032, 214.330), (295.776, 214.330)
     - R0
   * - ``u_chan2``, ``u_chan3``
     - (100.032, 1.130), (295.776, 1.130)
     - MX
   * - grid SRAMs of antennas 0 and 1, bank 0
     - x = 1.080 and 49.788, y = 197.888
     - R180
   * - grid SRAMs of antennas 0 and 1, bank 1
     - x = 29.430 and 78.138, y = 197.888
     - MX
   * - grid SRAMs of antennas 2 and 3, bank 0
     - x = 1.080 and 49.788, y = 1.152
     - MY
   * - grid SRAMs of antennas 2 and 3, bank 1
     - x = 29.430 and 78.138, y = 1.152
     - R0

Placement rows stop 1 um short of every grid SRAM and channel. The top's power
grid keeps a halo of 1 um around each grid SRAM and of 0.5 um around each
channel. The top routes signals on M2 to M7. M7 also carries the supply straps
every 10.8 um over the whole die, so the chip may route over the block on M8
and M9 only.

Every top-level pin is an M4 shape of 0.48 x 0.024 um at the die edge, at a
pitch of 0.096 um. Each edge's group is centred on the corridor (y = 182.79 um)
and stays inside it. The table gives the centre of each pin, north to south on
each edge, as y in um from the die's south edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - y (um)
   * - west
     - register port (``reg_ack``, ``reg_addr``, ``reg_rdata``, ``reg_req``,
       ``reg_wdata``, ``reg_wr``)
     - 184.428 to 191.916
   * - west
     - ``core_clk``, ``core_rst_n``
     - 184.332, 184.236
   * - west
     - stream (``s_axis_tdata``, ``s_axis_tlast``, ``s_axis_tready``,
       ``s_axis_tvalid``)
     - 177.804 to 184.140
   * - west
     - ``scan_clk``, ``test_mode``, ``scan_en``
     - 177.708, 177.612, 177.516
   * - west
     - ``scan_in``, ``scan_out``
     - 175.596 to 177.420, 173.676 to 175.500
   * - east
     - lane 1, ``fwd_clk1`` at 187.788
     - 186.252 to 189.420
   * - east
     - lane 0, ``fwd_clk0`` at 184.524
     - 182.988 to 186.156
   * - east
     - ``smp_clk``, ``smp_rst_n``, ``sym_strobe``
     - 182.892, 182.796, 182.700
   * - east
     - lane 2, ``fwd_clk2`` at 180.972
     - 179.436 to 182.604
   * - east
     - lane 3, ``fwd_clk3`` at 177.708
     - 176.172 to 179.340

Each lane takes 35 adjacent pins, from north to south its frame bit, data bits 0
to 15, its ``fwd_clk`` and data bits 16 to 31. The lanes of the north channels
come first, so no lane bundle crosses another on its way from the channels.

Spare cells (``spare_*``) stand in groups of 21 along the corridor, 30 um
apart, with one more group beside the west edge's pins and one just west of the
lane ports' region. A spare clock gate stands beside the root of the top's
``core_clk`` tree, at (294.7, 182.8) um between the channel rows. The floorplan
of the present sources holds 33 groups and the gate, 695 cells, fixed from the
floorplan on. The floorplan document gives the rules that place them (section
Spare cells at the top).

Channel
~~~~~~~

The channel is placed in R0 or MX by the top and has every pin on its south edge
in R0. Its ten SRAMs stand in one row along the north edge, each with a 6.0 um
routing gap on its west side, where its pins are. Placement rows stop 1 um short
of every SRAM. The abstract obstructs M1 to M6 across the core's width from the
south edge to just above the core, so the top may route over a channel on M7
only. Its north edge follows the routed wires, at y = 149.171 um in the fifth
pass and 149.369 um in the routed channel of the present sources.

The channel holds 18 groups of 39 spare cells on a grid of 30 um squares and a
spare clock gate beside the ``core_clk`` pin at (96.2, 1.1) um, 704 cells in
all (floorplan document, section Spare cells).

Every channel pin is an M5 shape of 0.024 x 0.48 um at the die edge, at a pitch
of 0.576 um. The table gives x in um from the channel's west edge in R0.

.. list-table::
   :header-rows: 1

   * - pins, west to east
     - x (um)
   * - ``scan_out``, ``scan_in``
     - 2.892 to 4.620, 5.196 to 6.924
   * - ``scan_en``, ``core_rst_n``, ``gin_credit``, ``gin_valid``, ``gin_first``,
       ``gin_long_cp``
     - 7.500 to 10.380
   * - ``gin_data``
     - 10.956 to 28.812
   * - ``core_clk``
     - 96.780
   * - ``sym_skip``, ``sym_strobe``, ``smp_rst_n``, ``smp_clk``, ``lane_busy``,
       ``lane_ready``, ``lane_frame``
     - 168.780 to 172.236
   * - ``lane_data``
     - 172.812 to 190.668

``core_clk`` stands alone in the middle of the edge, so its tree starts halfway
along the band of registers under the SRAM row.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Every standard cell row has M1 and
M2 rails, and the SRAMs have their supply pins on M4 under the M5 straps. The
straps are given by each level's grid script.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pair spacing (um)
     - pitch (um)
     - level
   * - M1, M2 rails
     - horizontal
     - 0.018
     - on the rows
     - 0.54
     - both
   * - M5 straps
     - vertical
     - 0.120
     - 0.072
     - 2.7 in the channel, 5.4 in the top
     - both
   * - M6 straps
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - both, the channel's supply pins
   * - M7 straps
     - vertical
     - 0.544
     - 0.128
     - 10.8
     - top, the block's supply pins

The channel's M5 straps stand twice as close as the top's, so that the rows in
each 6 um gap beside an SRAM meet one pair. The vias from M6 to M7 are placed at
a cut pitch of 0.078 um, because the default arrays break the V6 spacing rule.

The block's supply pins are 46 straps of each net on M7, 0.544 um wide, from
y = 1.071 to 364.509 um. The ``VSS`` straps begin at x = 1.808 um (west edge) and
repeat every 10.8 um, and each ``VDD`` strap lies 0.672 um east of a ``VSS``
strap. The chip grid must strap these pins from M8 or above. A channel's supply
pins are 28 straps of each net on M6, 0.288 um wide, across its core, which the
top's M7 straps meet. The last ``VDD`` strap (x = 488.480 um) overlaps the ends
of the M6 straps of ``u_chan1`` and ``u_chan3`` too little for a via, so those
two channels take ``VDD`` through the other M7 straps.

Static drop
~~~~~~~~~~~

The specification allows 3% of static drop on each rail, which the limits share
as 1.5% for each level. Sign-off feeds each level at its own supply pins, so the
two levels' drops add. The figures are at the typical corner (0.7 V), with the
power of the bench's ``workload`` run, and rest on the estimated SRAM power
below.

.. list-table::
   :header-rows: 1

   * - level
     - worst rail
     - run
   * - top, to the channels' pins
     - 1.40%
     - runs/top_signoff_5.rst
   * - channel
     - 1.22%
     - runs/chan_signoff_5.rst
   * - both levels, at most
     - 2.62%
     -

Release 1.1 gave the same figures (runs/make_signoff_9.rst). The sum of the two
worst rails is an upper bound on the block's drop. The levels' shares leave
nothing of the 3% to the chip's own grid, and with both levels of release 1.1
the chip has at least 0.38% left for the drop from its bumps to the block's M7
pins.

Power and SRAM power
~~~~~~~~~~~~~~~~~~~~

The fifth pass's block takes 347.96 mW at the typical corner with the activity
of the bench's ``workload`` run (264 resource blocks, four layers, 256QAM,
strobes one symbol apart), with each channel counted at the 69.8 mW of its own
run (runs/top_signoff_5.rst). Of a channel's 69.8 mW, 54.8 mW is in its
memories (runs/chan_signoff_5.rst). Sign-off counts an SRAM at what its
Liberty view gives for that activity, and adds the specification's figure at
full rate for each instance. Both parts are estimates, and their sum is on the
high side.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - source
     - drives
   * - ``core_clk``
     - west
     - 941 ps
     - SoC PLL
     - its clock mux (``u_core_clock_mux``) at the pin, then a trunk to the four
       channels' ``core_clk`` pins and the top's own tree
   * - ``smp_clk``
     - east
     - 2,034 ps
     - radio PLL, asynchronous to ``core_clk``
     - its clock mux (``u_smp_clock_mux``) at the pin, then a trunk to the four
       channels' ``smp_clk`` pins, the lane ports' leaf group and the strobe
       control
   * - ``scan_clk``
     - west
     - 5,000 ps
     - tester, shift mode only
     - both clock muxes, through a branch of three stages over 480 um to the
       ``smp_clk`` mux (runs/tree_top_18.rst)
   * - ``fwd_clk0`` to ``fwd_clk3``
     - east, outputs
     - 2,034 ps
     - ``smp_clk`` inverted in each lane port
     - the radio front end

Every path between ``core_clk`` and ``smp_clk`` passes a two-stage synchronizer or
a crossing FIFO and is bounded in the block's constraints, so the chip needs no
clock group between them.

Port timing counts from the mean arrival of each clock at the top's own
registers, not from the clock pin. The SoC balances its tree to that mean, and
insertion then costs nothing at the ports. What remains is the distance of each
port register from the mean, which sign-off holds to 5% of the period or 30 ps,
whichever is larger. The means exclude the channels' registers and the SRAM clock
pins.

.. list-table::
   :header-rows: 1

   * - clock
     - limit (ps)
     - fifth pass, slow corner
   * - ``core_clk``
     - 47.1
     - met
   * - ``smp_clk``
     - 101.7
     - met
   * - ``scan_clk``, shift mode
     - 250
     - 158.3 ps

The results are those of the top's sign-off run (runs/top_signoff_5.rst).

The top balances its own registers to those of the channels. With each view the
flow writes the mean latency of the channel's two trees behind their clock pins,
and the top's tree step reads that of the slow corner. The table gives the fifth
pass's views, written from the routed wires (runs/chan_route_5.rst), beside the
mean arrival that sign-off measured at the channel's ``core_clk`` registers in
the same layout (runs/chan_signoff_5.rst).

.. list-table::
   :header-rows: 1

   * - clock
     - view, slow (ps)
     - sign-off at the registers, slow / fast (ps)
   * - ``core_clk``
     - 253.5
     - 266.8 / 172.2
   * - ``smp_clk``
     - 125.7
     - not recorded

At the slow corner the view and sign-off differ by 13.3 ps at ``core_clk``.
Sign-off times each clock pin behind the ``BUFx2_ASAP7_75t_R`` driver of the
constraints, which the views leave out, and the difference was not traced
further. The fifth pass's top is balanced to the 253.5 ps of its views, and its
tree stage put the channel pins at 235.1 ps, the channels' registers at
488.6 ps and the top's own at a mean of 511.6 ps (runs/top_route_5.rst). Since
commit e83a004 the tree step then chooses the size of the cell at the root of
the top's own tree, which moves all of the top's registers as one, so that at
the tree stage they stand 7 ps after the channels' registers (late, slow
corner): routing moved the top's registers about 7.7 ps earlier than the
channels' in the run of dca7e92 (runs/tree_top_47.rst). The root's delay
stage is sized with it, and left out where that comes nearer
(runs/tree_chan_50.rst). The ECO stage sizes the top's tree again on the
routed wires (see Sign-off). In the run of e83a004
the routed top's registers have a late mean of 501.8 ps against the channels'
504.1 ps (runs/make_signoff_8.rst). The SoC
balances its tree to the mean arrival at the top's own registers in the top
that is handed off.

Inside the block the trees are measured flat across both levels at the slow and
fast corners. The table gives the slow corner of release 1.0
(runs/make_signoff_5.rst) and of release 1.1, whose layout is that of the run
of e83a004 (runs/make_signoff_8.rst), against the specification's limits and
the plan's budgets.

.. list-table::
   :header-rows: 1

   * - segment, slow corner
     - release 1.0 (ps)
     - release 1.1 (ps)
     - specification (ps)
     - plan (ps)
   * - ``core_clk``, top pin to each channel's pin
     - 232.0 to 234.7
     - 234.3 to 239.0
     - no limit
     - 200, the four within 15
   * - ``core_clk``, channel pin to its registers, late mean
     - 265.3 to 265.5
     - not recorded
     - no limit
     - 280
   * - ``core_clk``, skew inside each channel with OCV
     - 107.7 to 107.8
     - 73.9
     - no limit
     - 50
   * - ``core_clk``, insertion
     - 541.9
     - 532.0
     - 600
     - 500
   * - ``core_clk``, skew
     - 142.3
     - 96.9
     - 100
     - 90
   * - ``smp_clk``, insertion
     - 366.2
     - not recorded
     - 600
     - 600
   * - ``smp_clk``, skew inside each channel
     - 66.4 to 66.6
     - 65.6 to 65.7
     - 80
     - 80

At the fast corner release 1.1 has 75.4 ps of ``core_clk`` skew, and
``smp_clk`` spreads 39.0 to 39.2 ps inside each channel. Its latest ``core_clk``
register at the slow corner is a channel chain's input lockup latch
(``u_chan2/scan_lockup_in_0``, 532.0 ps late), timed on its closing, falling
edge, and the earliest is in the top's precoder (419.3 ps early). Skew takes
the tree that two pins share once, by pin whatever the edge, as timing does
(runs/clock_check_1.rst). The ``smp_clk`` spread lies between the input lockup
latch of each channel's ``smp_clk`` chain and the crossing FIFO's head register.
Release 1.1 meets the specification's limits and misses the plan's budgets,
which stay in the open items. The SoC tree needs only the means above.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - ``fwd_clk``
   * - functional
     - 0
     - 0
     - ``core_clk`` and ``smp_clk`` at their pins
     - ``smp_clk`` inverted
   * - shift
     - 1
     - 1
     - ``scan_clk`` through both clock muxes to every register of both levels
     - held low

``test_mode`` is static. It selects ``scan_clk`` at the two clock muxes and holds
every ``fwd_clk`` low through its lane port's gate. ``scan_en`` makes every scan
flop take its scan input and enables the clock gates. The chip ties both to 0 in
functional mode. In shift mode the tester holds both resets high, and
``core_clk`` and ``smp_clk`` are not used. The block has no constraints of a
capture mode.

The block has 20 chains. Channel ``i`` has chains ``4i`` to ``4i + 2`` on its
``core_clk`` tree and chain ``4i + 3`` on its ``smp_clk`` tree. Chains 16 to 18 are
the top's ``core_clk`` registers and chain 19 its ``smp_clk`` registers, ending at
the lane ports beside the lane pins. A lockup latch stands at each channel
chain's input and output and wherever a chain passes from one tree to another.
Reset synchronizers, the first stage of every synchronizer and the spare flops
are not in a chain. Every input of a spare flop but its clock is tied low.
ASAP7 scan flops have only an inverted output, so a chain inverts between stages
and the expected ``scan_out`` of a pattern depends on the chain's length. The
flow writes the chain order.

Resets
------

``core_rst_n`` and ``smp_rst_n`` are asynchronous and active low. What each
clears, its minimum length and the release are given in the specification,
section Resets. Both clocks must run while a reset is held. While a domain is in
reset no port accepts a transfer. ``s_axis_tready`` and ``reg_ack`` are low
during a core reset, and the lane data and frame pins are low from the first
``smp_clk`` edge after either reset pin falls until that reset ends.
``fwd_clk`` keeps running. After a core reset
the host writes the settings, ``COMMIT`` and ``CTRL`` again.

An ``smp_clk`` reset alone sets ``STATUS.smp_reset`` and stops the lanes until
the host asserts ``core_rst_n`` as well. To restart the radio side, for example after the radio
PLL relocks, the chip asserts both resets and starts the block again as at
power-on. ``STATUS.smp_reset`` is not set when both resets are asserted together
or when ``smp_rst_n`` is released after ``core_rst_n``, and a core reset clears
it. A register access that meets a core reset may or may not take
place and must be repeated.

Start-up
~~~~~~~~

1. Run both clocks and hold both resets low for at least the specification's
   minimum length.
2. Release both resets, in either order.
3. Write the shadow settings of slot 0 (0x010 to 0x016 and 0x020 to 0x02F).
4. Write 1 to ``COMMIT``, then 1 to ``CTRL``.
5. Send the slot's codeword on the stream.
6. Start the radio front end's strobes. The first accepted strobe carries slot 0,
   symbol 0, and strobe ``n`` carries symbol ``n`` or is idle from then on.
7. For each later slot, wait until ``COMMIT`` reads 0, write its settings and
   ``COMMIT`` again, and send its codeword.

``CTRL`` may be written before ``smp_rst_n`` is released. The readers start no
symbol until both resets have been released for four ``core_clk`` cycles, so the
first accepted strobe still carries slot 0, symbol 0 (interface description,
section Strobe rules). A request that is still high when ``core_rst_n`` is
released is acknowledged without an access, so the host lowers it and makes the
access again. A slot whose boundary finds ``COMMIT`` at 0 is idle and sends zeros.
``STATUS.locked`` reads 1 once the lanes are locked to the strobes. Check
``STATUS`` and the counters after each slot.

Constraints
-----------

Each level has one SDC for each mode, ``constraints/LEVEL_MODE.sdc``, arranged by
clock and interface. Every mode applies 5% early and late derates, and 10% on the
SRAM cells, whose views are typical only. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF, the lane pins and
``fwd_clk`` with 8 fF. The chip's drivers must be at least as strong and its
loads no larger, or the block's ports must be timed again.

.. list-table::
   :header-rows: 1

   * - port
     - mode
     - budget at the top's pins
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - functional
     - input delay 0 to 420 ps after ``core_clk``
   * - ``s_axis_tready``
     - functional
     - output delay 0 to 420 ps before ``core_clk``
   * - ``sym_strobe``
     - functional
     - input delay 0 to 900 ps after ``smp_clk``
   * - ``laneN_data``, ``laneN_frame``
     - functional
     - change within -70 to +70 ps of the ``fwd_clkN`` falling edge at the pins,
       less the uncertainty of ``smp_clk``
   * - ``reg_req``, ``reg_wr``, ``reg_addr``, ``reg_wdata``
     - both
     - at most 800 ps from the pin to its capture flop
   * - ``reg_rdata``, ``reg_ack``
     - both
     - at most 800 ps from its flop to the pin
   * - ``core_rst_n``, ``smp_rst_n``
     - both
     - at most 800 ps from the pin
   * - ``scan_out``
     - functional
     - hold only, against its chain's clock
   * - ``scan_in``, ``scan_out``, the stream and ``sym_strobe``
     - shift
     - 0 to 1,500 ps against ``scan_clk``
   * - ``laneN_data``, ``laneN_frame``
     - shift
     - at most 800 ps from the lane port flops, with ``fwd_clk`` held low

The register port has no clock. The host settles ``reg_addr``, ``reg_wr`` and
``reg_wdata`` at the block's pins at least 1 ns before ``reg_req`` rises there and
holds them until ``reg_ack`` rises, so the chip's wiring from the host must keep
that margin at the pins. The resets are bounded from their pins in the same way.

The uncertainty is 25 ps of setup for ``core_clk`` and ``scan_clk``, 60 ps for
``smp_clk`` and every ``fwd_clk``, and 8 ps of hold for every clock. The channel's
own constraints give its pins the budgets of a path between the levels (560 ps
for ``gin_*``, ``sym_*``, ``lane_busy`` and ``lane_ready``, 300 ps for
``lane_data`` and ``lane_frame``), and its shift mode puts one ``scan_clk`` on both
of its clock pins.

Exceptions
~~~~~~~~~~

Each exception stands in the SDC with its written reason. In the fifth pass's
sign-off runs the channel's 13 exceptions, over 137 endpoints, and the top's 27
all matched paths and none lacked a reason (runs/chan_signoff_5.rst,
runs/top_signoff_5.rst).
Sign-off does not prove a multicycle path or a false path inside one clock, so
each of those has the project's own proof or bench assertion in the table.

.. list-table::
   :header-rows: 1

   * - exception
     - paths
     - reason
     - proof or cover
   * - multicycle 0 for setup and -1 for hold (top, functional)
     - lane port flops to ``laneN_data`` and ``laneN_frame``, against
       ``fwd_clkN`` falling
     - data and frame leave on the ``smp_clk`` edge that makes their ``fwd_clk``
       fall, so both checks fall on that one edge at the pins
     - ``make check-lanes`` traces each ``fwd_clk`` back to ``smp_clk`` through
       its inverting gate and times every bit against that edge from the paths
       (runs/checks_5.rst)
   * - multicycle 2 for setup and 1 for hold (top, functional)
     - every path to ``u_frontend/u_gearbox/symbol_bits``, which is the
       product of the slot settings alone (``n_rb * 12 * bits_per_re``)
     - the settings change only at a slot swap, well before the gearbox reads
       the product (specification, section Clock trees and power)
     - the bench probe of the verification document (introduction), which
       failed on a frontend whose setup ended after three cycles
       (runs/top_gearbox_5.rst)
   * - maximum delay 800 ps and no hold, from the pins (both levels, both modes)
     - ``core_rst_n``, ``smp_rst_n``
     - asynchronous resets, released through each domain's reset synchronizer
     - sign-off's crossing check, the four-state reset check (``make xcheck``)
       and the bench's reset runs
   * - maximum delay 800 ps and no hold, from the pins (top, both modes)
     - ``reg_req``, ``reg_wr``, ``reg_addr``, ``reg_wdata`` to their capture flops
     - the handshake has no clock
     - ``reg_req`` passes a two-stage synchronizer and the rest are held from
       1 ns before it until the acknowledge (sign-off's crossing check, bench run
       ``registers``)
   * - maximum delay 800 ps to the pins (top, both modes)
     - ``reg_rdata``, ``reg_ack`` from their flops
     - the handshake has no clock, and read data leaves a cycle ahead of the
       acknowledge
     - bench run ``registers``
   * - maximum delay 800 ps and no hold, to first stages (top, functional)
     - ``u_strobe_sync``, from ``smp_clk`` to ``core_clk``
     - lock state and two event toggles cross through a synchronizer and must
       stay within one core cycle of each other
     - sign-off's crossing check (three synchronized crossings)
   * - maximum delay 800 ps and no hold, to the first stage (top, functional)
     - ``u_halt_sync``, from ``core_clk`` to ``smp_clk``
     - ``STATUS.smp_reset`` crosses through a synchronizer and changes once
       between core resets
     - sign-off's crossing check
   * - maximum delay 800 ps and no hold, to first stages (channel, functional)
     - every synchronizer's first stage
     - Gray pointers, the discard toggle and each domain's reset seen by the
       other cross through synchronizers, and a pointer's bits must stay within
       one write cycle
     - sign-off's crossing check (13 crossings)
   * - no hold to first stages (both levels, shift)
     - every synchronizer's first stage
     - ``scan_clk`` reaches the two trees about 200 ps apart, and a first stage
       is no scan flop and feeds only the next stage's D pin, which is not
       selected in shift mode
     - ``make check-shift-exceptions`` proves the fanout on the netlists of both
       levels (runs/checks_5.rst), 5 stages in the top (runs/top_shift_5.rst)
   * - maximum delay 800 ps and no hold, to the pins (top, shift)
     - ``laneN_data``, ``laneN_frame`` from the lane port flops
     - ``test_mode`` holds every ``fwd_clk`` at 0, so the radio front end
       captures nothing on the lane pins in shift mode
     - ``make check-shift-exceptions`` proves on the top's netlist that every
       ``fwd_clk`` is constant 0 and that each of the 132 lane pins is driven by
       one flop, its own bit's in its own lane port (runs/top_shift_5.rst)
   * - maximum delay 800 ps and no hold, to the pins (channel, shift)
     - ``lane_data``, ``lane_frame``, ``lane_busy``, ``lane_ready``
     - at the top these reach only D pins of scan flops in the lane ports and
       the strobe control, which take their scan inputs in shift mode
     - ``make check-shift-exceptions`` proves the fanout of all 140 channel
       outputs on the top's netlist (runs/top_shift_5.rst)
   * - no setup to the pins (both levels, functional)
     - ``scan_out``
     - a chain output is read only in shift mode, and its hold check is kept
     - none in the block, which relies on the chip never reading ``scan_out``
       in functional mode
   * - case analysis 0 on the pins (both levels, functional)
     - ``scan_in``
     - the chains carry nothing while ``scan_en`` is low, and shift mode times
       them
     - the mode table above
   * - disabled timing (both levels, both modes)
     - the spare tie cells and every spare that is still free
     - a free spare has its inputs tied and its outputs open, so it carries no
       path. A metal-only change keeps the name of a spare that it puts to use,
       so the constraints tell a free spare by its connections each time they
       are read, and a spare in use is timed
     - a path through two spares put to use, untimed under the earlier
       constraints and reported under these (runs/spare_timing_1.rst)

Lanes at the radio front end
----------------------------

Each lane is source synchronous. Data and frame change at the falling edge of
``fwd_clkN`` and the front end captures them on its rising edge. At the block's
pins every data and frame bit changes inside the window around its ``fwd_clk``
falling edge that the specification derives (section Clock trees and power).
Release 1.1's routed top, the layout of the run of e83a004, places every bit of
the four lanes between -47.9 and -1.7 ps at the slow corner and between -23.1
and -0.5 ps at the fast corner (runs/make_signoff_8.rst). The per-lane skew
document gives every bit.

With an even duty cycle of ``smp_clk`` the rising edge comes 1,017 ps after the
fall, so at the block's pins the front end has at least 1,007 ps of setup and
955 ps of hold. The block holds each output in its window
only at its own pins, so the chip must route each lane's 34 signals and its
``fwd_clk`` as one matched bundle to the front end.

Each ``fwd_clk`` falls a fixed time after the ``smp_clk`` rising edge at its pin.
In release 1.1 the four lie within 27.8 ps of each other at the slow corner and
14.4 ps at the fast corner with OCV, against the specification's 150 ps, so the
front end removes only fixed offsets (runs/make_signoff_8.rst). The latency of each edge is
given in the per-lane skew document, section Forwarded clocks. It moves from one
layout to the next, so the front end's fixed offsets must be taken from the top
that is handed off.

A symbol's first prefix sample leaves on the edge that the specification fixes
(section Lane transmitter), on every lane in the same cycle. The bench's
``workload`` run measured 6 edges on every symbol and 491.64 Msps on every lane
(runs/chan_signoff_5.rst). The strobe rules of the interface description give
which strobes are accepted. Between symbols data and frame are 0.

Hand-off views
--------------

``make handoff`` gathers both levels into one folder, ``build/handoff``, with a
folder for each level and a manifest. It takes every view from the routed levels
and their sign-off runs as they stand and starts no flow step. It fails on a
missing or empty view and on a layout or constraints other than those that
sign-off judged. The hand-off description lists the files.

.. list-table::
   :header-rows: 1

   * - view
     - ``ultx_top``
     - ``ultx_chan``
   * - routed database, GDS, netlist
     - one each
     - one each
   * - LEF
     - the block's abstract
     - the channel's abstract
   * - SPEF
     - slow, typical and fast, as sign-off extracted them
     - slow, typical and fast, as sign-off extracted them
   * - SDC
     - each mode at each corner, as sign-off read it
     - each mode at each corner, as sign-off read it
   * - Liberty
     - slow, typical and fast, written from the routed top with the channel's
       views
     - slow, typical and fast

Every Liberty view is written from the routed layout and its SPEF in a session
of its own for its corner, from the functional constraints without their driving
cells, because the view writer counts a clock port's driver into every arc, and
without the case analysis on ``scan_en`` and ``scan_in``, so the views carry the
arcs of the scan inputs. With each channel view the flow writes the mean latency
of the channel's two trees behind its clock pins, which the top's tree allows
for (see Clocks above). ``write_timing_model`` ends a setup arc at a latch's
D, so the view's stage writes each scan input's setup arc again through the
chain's input lockup latch to the register behind it (runs/model_view_1.rst).
``make check-model`` compares the channel's view with flat timing at every pin
of the boundary. On the fifth pass's layout it passed in both modes at the slow
and fast corners (runs/model_check_2.rst). In the runs of dca7e92 and e83a004
it missed in shift mode at ``scan_in[3]``. With the arcs through the latch it
passes again (runs/make_signoff_9.rst). The hand-off description gives its method and
tolerances. The per-lane skew table is written by ``make check-lanes``.

The databases, GDS and netlists of both levels hold the spare cells, and the
top's also the 16 tie cells of ``REVISION`` (``u_regs/u_revision_bit0`` to
``u_revision_bit15``). Every SDC in the folder disables, by name, the spare tie
cells and the spares that were free when sign-off read it, so a chip-level
timing run with these files times a spare only once a metal-only change has
put it to use.

What sign-off reads
~~~~~~~~~~~~~~~~~~~

Sign-off reads each level's routed database, GDS and synthesized netlist, both
modes' SDC, and for the top the channel's LEF, GDS and Liberty of each corner. It
times the top by the channel's Liberty, so the top's slack leaves out paths
inside the channels, and ``make checks`` times both levels flat from their
netlists and SPEF. The slow and fast corners share one set of extraction rules,
so they differ in the cells alone.

Every SRAM has a typical-only view, which the SDC derates by 10% at every corner.
Every timing figure through an SRAM, and every power and drop figure, is
therefore an estimate. ASAP7 has no LVS deck, so LVS traces the GDS's metal to
the cells' pins and extracts no device, and it does not look inside the
channels at the top.

Both levels give SIGNOFF PASS on the layout of release 1.0, built from a clean
checkout of a5c22f9 (runs/make_signoff_5.rst), with 28 checks passed in the
channel's run and 29 in the top's, ``lock`` among them. On the layouts of
release 1.1 (runs/make_signoff_9.rst) they give SIGNOFF PASS with
``--release``, with 29 checks passed in the channel's run and 30 in the top's,
``record`` among them. The top's DRC ran on
360 of the die's 1,800 windows as the tool draws them. On the layouts of
release 1.2, from the whole run of b5e06bc (runs/make_signoff_20.rst), they
give SIGNOFF PASS with ``--release`` likewise (29 and 30 checks passed); the
top's DRC ran on 370 of 1,850 windows. The top there has passed
through the ECO stage (``flow/common/eco.tcl``, ``make top-eco``), which runs
once after the top's detailed route and before its final stage. The stage
first sizes the cells of the top's own ``core_clk`` tree on the extracted
wires: a late clock gate whose registers stand far from it is fed by a new
buffer, a tap, beside the driver of a net higher in the tree within 110 um
of the gate, through buffers only, where that brings the registers below
nearer the aim (the extraction is read again after each change of pins, with
each tap's own wire added as a single resistor and capacitance over the pins'
Manhattan distance at M5's figures, ``flow/common/eco_spef.tcl``); the root
and its delay stage bring the mean of the top's registers to
the channels' pins plus the latency of their view plus 9 ps, and each cell
below, from the root down, is stepped where that centres the registers behind
it on the same aim, with no clock pin over the tree step's 45 ps of slew
(``flow/common/eco_clock.tcl``, runs/top_eco_3.rst). It then steps
up by one size the driver of each net over its slew or load limit, and repairs
setup only by sizing, pin swaps and threshold-voltage changes. It repairs no
hold at the top, but puts one delay cell (``BUFx2_ASAP7_75t_R``) ahead of
``u_frontend/u_gearbox/push``, where flat timing found shift-mode hold 0.8 ps
short (runs/top_eco_2.rst). It legalizes only the changed cells and routes
every signal wire again from its guide in a session of its own
(runs/top_eco_1.rst). On the rerouted wires, extracted as the final stage
extracts them, it then swaps cells between the LVT and RVT versions of one
cell, which differ only in the threshold implant, so that no wire changes
(``flow/common/eco_vt.tcl``): each cell of the top's ``core_clk`` tree from
the root down, where that brings the registers behind it nearer the same
aim, within the span of the top's registers before the swaps and with no
load of the cell over 80 ps of slew, or over the slew it had where that was
higher (the library's limit, which sign-off checks, is 320 ps); then, worst
first, RVT to LVT on the paths with less than 5 ps of setup slack and LVT to
RVT on those with less than 2 ps of hold slack, where no path through the
cell falls below the other check's margin, or further below it. Each round of
data swaps, and the step's last report, reads the extraction again, so that
every net is timed afresh.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A fault found after tape-out can be mended in M1, V1 and the layers above them,
on spare cells that the base layers already hold. The metal-only ECO stage
makes such a change on a level's released routed database, and the ECO's own
sign-off configuration holds the result to the release: the same die and core,
ports, pin shapes and pin order, the same cells in the same places and the same
clock tree, but for a spare flop that the change clocks. The base-layer check
compares the two layouts on every layer below M1, and the channel's LEF must
equal the released one. For the chip, a metal-only change brings new metal
masks and a new netlist, SPEF, SDC and Liberty for each level that it changes,
while the outline, the signal pins and the supply pins stay as given above. The
metal-only ECO document describes the stage.

``REVISION`` (0x007) tells which masks a die carries. Release 1.2 reads
0x0000_0200, base revision 2 in bits 15:8 and metal revision 0 in bits 7:0.
Each metal-only change raises the metal revision by connecting a bit of the
register to a driver of the other value, and the base revision changes only
with the base layers.

Open items
----------

Release 1.0 is commit a5c22f9. Both levels gave SIGNOFF PASS there, but the
project's clock check missed the specification's ``core_clk`` skew, and
sign-off's pending list held that miss. Release 1.1 (tag ``release-1.1``) is
signed off: the whole run of commit b5188d7 (runs/make_signoff_9.rst) gives
SIGNOFF PASS at both levels, with ``--release`` too, and passes every project
check, the clock and model checks among them; sign-off's pending list is
empty. The two items below are closed from that run on. Release 1.2 (tag
``release-1.2``) is signed off in the same way by the whole run of commit
b5e06bc (runs/make_signoff_20.rst), with ``core_clk`` skew through the
hierarchy of 88.0 ps slow and 76.6 ps fast.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - ``core_clk`` skew
     - 142.3 ps (slow) and 102.6 ps (fast) against 100 ps. The gated branches
       inside each channel spread 107.7 to 107.8 ps with OCV against the plan's
       50 ps. The tree step of 9946e11 brought the routed channel to 88.7 ps
       and the flat skew to 119.4 ps (slow) and 87.8 ps (fast). The run of
       dca7e92 (input latches up a level, the trunk's M6 at minimum width, the
       top aimed at the channels' late latency) brings them to 73.9 ps inside
       each channel and 103.6 ps (slow) and 80.8 ps (fast) flat. The run of
       e83a004, with the top's tree moved 7 ps later by its root cell, passes:
       96.9 ps (slow) and 75.4 ps (fast). This is closed from that run on.
     - runs/make_signoff_5.rst, runs/make_signoff_6.rst,
       runs/make_signoff_7.rst, runs/make_signoff_8.rst
   * - the channel's views in shift mode
     - in the run of e83a004 the view's setup slack at ``scan_in[3]`` lay
       112.3 to 118.9 ps above flat timing's at the slow corner, against a
       tolerance of about 109.4 ps: ``write_timing_model`` ended the arc at
       the chain's input lockup latch, although the latch borrows. Since
       b5188d7 the view's stage writes each scan input's setup arc through the
       latch to the register behind it. The difference is now at most 47.0 ps
       at the slow corner and 33.6 ps at the fast corner, and the check
       passes. The views still carry no check at the latch's closing edge
       (380 ps of borrow left at the slow corner at the shift period).
     - runs/make_signoff_8.rst, runs/model_check_3.rst,
       runs/model_view_1.rst, runs/make_signoff_9.rst

The table below gives the other open points.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - release 1.2 sign-off
     - the first whole run of release 1.2's sources, at 9c4c7ad, failed. The
       channel missed hold by 0.8 ps on one scan path at the fast corner, and
       the top's ``core_clk`` tree spread its registers from 516.0 to 682.0 ps,
       because spare flops had joined the leaf of a register up to 194.8 um
       away. Since 754cb4f the tree step keeps a spare flop with no register
       within 30 um among the sinks that it builds and balances, which has not
       had a whole run.
     - runs/make_signoff_10.rst
   * - metal-only ECO stage
     - not yet run end to end. On a copy of a release 1.1 channel a two-net
       change left 10 spacing violations against wires that the router held.
       The route session now frees such wires and routes again, which has not
       yet run on a route, and neither trial change has run on release 1.2's
       spare cells.
     - runs/metal_eco_1.rst
   * - plan's ``core_clk`` budgets
     - the trunk reaches the channel pins at 234.3 to 239.0 ps against 200 ps,
       and the whole hierarchy's insertion is 532.0 ps against 500 ps and its
       skew 96.9 ps against 90 ps (slow). All are within the specification.
     - runs/make_signoff_8.rst
   * - static drop left to the chip
     - the levels' shares take the whole 3%, and at least 0.38% is left with
       both levels of the fifth pass
     - runs/top_signoff_5.rst, runs/chan_signoff_5.rst
   * - top outline
     - 1.342:1 against the specification's 1.3:1, since the grid SRAMs four to
       a row and the channels two abreast fix the width (floorplan document,
       section Top)
     - runs/top_outline_1.rst
   * - sizes
     - 36,043 synthesized cells in the top against a plan of 16,000 and a
       ceiling of 32,000, and 51,742 in the channel against 26,000
     - runs/top_signoff_5.rst, runs/chan_signoff_5.rst
   * - verification
     - the fifth pass's sign-off run killed 27 of 30 mutants and 19 of 20
       control mutants, which passes its limits. Its survivor in
       ``ultx_stall``, which costs at most one core cycle after each pause of
       the readers, is caught by the ``drain`` run in the draw at this
       revision (28 of 30 and 19 of 20).
     - the verification document (section Mutants), runs/top_signoff_5.rst,
       runs/top_drain_5.rst

