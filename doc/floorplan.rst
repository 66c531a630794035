Bioko-ULTX floorplan
====================

Both levels are drawn from their data flow. Each outline is derived from the
synthesis of the full design, with the growth seen at placement, so that the
placed utilization (standard cells with taps, and macros, over the core less
the hardened channels) comes to 52%. The scripts that draw it are in ``flow/``
and find every macro and pin by query.

Channel
-------

The channel is drawn in R0 with every pin on the south edge. The macros stand in
one row along the north edge in IFFT order from west to east, the crossing
FIFO's register file last, beside the lane transmitter at the south-east corner.
The IFFT's first five pairs fill the west half of the rows, and the last pair
and the prefix replay are placed beside the pins of their macros, so the band
under the four 256x128 macros stays nearly empty (see Placement below).

.. list-table::
   :header-rows: 1

   * - west to east
     - use
     - macro
     - size (um)
   * - 1
     - IFFT delay 32
     - ``fakeregfile_32x46``
     - 6.08 x 16.8
   * - 2, 3
     - IFFT delays 64 and 128
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
   * - 4
     - IFFT delay 256
     - ``fakeram7_128x64``
     - 16.72 x 21.6
   * - 5
     - IFFT delay 512
     - ``fakeram_256x64``
     - 16.72 x 42.0
   * - 6 to 8
     - IFFT delays 1024 and 2048 (two)
     - ``fakeram_256x128``
     - 16.72 x 84.0
   * - 9
     - prefix store
     - ``fakeram_256x128``
     - 16.72 x 84.0
   * - 10
     - crossing FIFO
     - ``fakeregfile_32x46``
     - 6.08 x 16.8

Every macro has its pins on its west edge (M4), so each has a 6.0 um routing
gap to its west. Rows stop 1 um short of every macro edge, so each gap holds
4 um of rows, which the hold buffers of the macro pins need. The M5 supply pairs
stand every 2.7 um, so that every such row piece meets one. At 5.4 um some of
those row pieces met none and their rails floated (runs/chan_route_1.rst,
runs/chan_route_2.rst). The row is 129.2 um
of macros and 60 um of gaps, and ends 2.2 um short of the core's east edge.

The outline was derived at RTL freeze from the synthesized area and from the
growth that placement added in the run before it, in placement (LEF) areas.
Synthesis of the RTL at freeze gave 6,964 um2 of standard cells in 51,652 cells,
beside 7,354 um2 of macros (runs/chan_place_3.rst). At placement the run before
it grew
its cells by 3.7% without the taps: the scan flops added 412 um2, the buffers
of timing-driven placement 140 um2, and the timing repair of the floorplan
removed 296 um2 of synthesis buffers. The taps take 0.58% of the core. The
placed cells are then 7,222 um2, and with the macros and the taps at 52% the
core is

.. math::

   C = \frac{7354 + 7222}{0.52 - 0.0058} = 28{,}347\ \mathrm{um^2}

which is 192.0 x 147.7 um at 1.3:1. The core's height is a whole number of
0.27 um rows whose north edge lies on the M4 track grid (a multiple of
0.048 um), so that the macros stand flush with it and their pins lie on
tracks. From the core's origin at 1.08 um that needs a row count of 4 modulo
8, so the core has 548 rows (147.96 um) and is 3,548 sites (191.59 um) wide.
Only the 64x64 register files, whose height is not a multiple of the track
pitch, have their pins 16 nm off the tracks.

The core's width fixes the macro gaps. It leaves 62.4 um beside the 129.2 um
of macros, which is ten gaps of 6.0 um once each macro is moved to a whole
site.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 193.752 x 150.12 um
   * - core
     - (1.08, 1.08) to (192.672, 149.04) um
   * - aspect ratio of the core
     - 1.29
   * - band under the 84 um macros
     - 64.0 um
   * - utilization, fifth pass
     - 54.2%
   * - routing layers
     - M1 to M6, supply pins on M6

The first placement in this outline came to 51.9% (runs/chan_place_3.rst). The
fifth pass's RTL, with the lane ports and restart marks, synthesizes to 51,742
cells (runs/chan_signoff_5.rst) and its routed channel fills 54.2% of the same
core (runs/checks_5.rst).

The pins sit on M5 at a pitch of 0.576 um, 3 um in from each end of the south
edge. The core-side group runs from the west corner: ``scan_out``,
``scan_in``, ``scan_en``, ``core_rst_n``, ``gin_credit``, ``gin_valid``,
``gin_first``, ``gin_long_cp`` and ``gin_data``. The lane group ends at the
east corner: ``sym_skip``, ``sym_strobe``, ``smp_rst_n``, ``smp_clk``,
``lane_busy``, ``lane_ready``, ``lane_frame`` and ``lane_data``. ``core_clk``
stands alone in the middle of the edge, at x = 96.8 um. Of the channel's
5,688 registers, 4,537 are placed west of it, and the farthest lies 236 um
from it along the axes, in the north-west corner (runs/chan_place_5.rst).

The supply grid has M1 and M2 rails, M5 straps of 0.12 um at a pitch of 2.7 um
over the rows and the macros (whose supply pins are on M4) and M6 straps of
0.288 um at 5.4 um, which are the channel's supply pins.

Placement
~~~~~~~~~

Global placement runs at a target density of 0.62 (``PLACE_DENSITY``), while
the standard cells need only 39% of the free rows (7,766 of 19,646 um2 at
global placement, runs/chan_place_5.rst). The placer therefore fills about
two thirds of the rows up to the target and leaves the rest empty. Which rows stay empty is decided by
the connections alone, since no region or guide is set:

* The core-side pins are at the west end of the south edge, and the delay
  lines of pairs 1 to 5 are flops or the small macros at the west end of the
  row. Their butterflies and twiddle units, with the rotator and the input
  buffer, hold about four fifths of the cell area and fill the west half at a
  local density of 54% to 61%.
* Every macro has its pins on its west edge. On a 256x128 macro the read
  data takes the lower 37 um of the edge, and the write data, address and
  clock lie above it. The delay lines of pair 6 and the prefix replay are
  therefore placed in the 4 um of rows in the gap west of each 256x128
  macro, beside its pins, and not under the macros.
* The band under the four 256x128 macros keeps only the east edge of pair 6's
  twiddle unit and of the rotator, two reset synchronizers and, at its east
  end, the lane transmitter by the lane pins. At placement its rows are 8.7%
  full, against 36% for the whole core.

The figures below are from the routed channel of release 1.1
(runs/chan_place_5.rst). The hold buffers (197 um2) and the clock tree are
not counted in any unit.

.. list-table::
   :header-rows: 1

   * - unit
     - cell area (um2)
     - centre (um)
     - share in the band
   * - twiddle units of pairs 2 to 5
     - 2,857
     - x 23 to 60
     - 0
   * - twiddle unit of pair 6
     - 879
     - (83, 56)
     - 29%
   * - rotator
     - 739
     - (77, 15)
     - 16%
   * - pairs 1 to 5, butterflies and delay lines
     - 1,741
     - x 8 to 90
     - 4%
   * - pair 6, first stage (1024 line)
     - 255
     - (88, 100)
     - 0
   * - pair 6, second stage (2048 line)
     - 299
     - (125, 105)
     - 0
   * - prefix replay
     - 198
     - (161, 98)
     - 7%
   * - output stage, FIFO
     - 141
     - (182, 125)
     - 0
   * - lane transmitter
     - 38
     - (184, 71)
     - 38%

The wires between these cells and the pins of the IFFT's macros and the
prefix store are short. Averaged over the signal pins of each macro, the
farthest cell on a pin's net lies 2 to 12 um from it. The exception is the
write data of the 2048 line, which goes to both of its macros. Their pins
stand 22.7 um apart, so the farthest cell on those nets lies 22 um from the
pin on average, wherever the cells are placed. The prefix store's write data includes the IFFT's output, which
comes from the column of the 2048 line up to 59 um away. Every path from or to
one of these macros keeps at least 294 ps of setup slack at the slow corner,
and wire delay is at most 14% of the worst path to each.

.. list-table::
   :header-rows: 1

   * - macro
     - worst setup slack, from / to (ps)
     - wire delay in the worst path to it
     - pin to farthest cell, mean (um)
   * - 1024 line (256x128)
     - +617 / +448
     - 42 ps, 10.2%
     - 8.0 out, 5.6 in
   * - 2048 line, lower (256x128)
     - +533 / +295
     - 78 ps, 14.4%
     - 5.9 out, 22.1 in
   * - 2048 line, upper (256x128)
     - +566 / +320
     - 70 ps, 13.0%
     - 11.6 out, 22.0 in
   * - prefix store (256x128)
     - +627 / +469
     - 4 ps, 0.9%
     - 5.5 out, 10.3 in
   * - 512 line (256x64)
     - +618 / +459
     - 14 ps, 3.5%
     - 5.5 out, 3.7 in
   * - 256 line (128x64)
     - +619 / +412
     - 21 ps, 4.6%
     - 8.7 out, 7.3 in

The channel's worst path (+15.6 ps) is also in the 2048 line. It runs from
the line's phase register through the read select and the second
butterfly's sum into the write buffer. It lies in the gap west of the upper macro and runs 50 um north
along it, but its wires take 54 of its 843 ps.

A lower target density of 0.49 spreads the cells over the band, but it does
not shorten the wires to the macros, and at the clock tree stage the mean
``core_clk`` latency rose by 18 ps and the setup slack fell from +14.9 to
+1.7 ps (runs/chan_place_6.rst). A region cannot shorten them either, because
the band was already free and the placer put these cells at the pins. The
density stays at 0.62.

Spare cells
~~~~~~~~~~~

Spare cells let a fault found after tape-out be mended in the metal and via
layers alone. They stand in groups, and every group holds the same mix:

.. list-table::
   :header-rows: 1

   * - cells
     - channel
     - top
   * - ``INVx2``, ``INVx4``, ``BUFx2``, ``BUFx4``
     - 4 of each
     - 2 of each
   * - ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
     - 4 of each
     - 2 of each
   * - ``SDFHx1``
     - 2
     - 2
   * - ``TIELOx1``
     - 1
     - 1
   * - cells in a group
     - 39
     - 21

No size is one of the flow's dont-use sizes (``*x1p*``, ``*xp*``). The groups
are placed by ``flow/common/spares.tcl`` after the taps and before the supply
grid, and are fixed (``FIRM``) from then on, so that the grid reaches them and
the placer, the trees and the router work around them. A group is placed at
the middle of every 30 x 30 um square of the core that is at least half rows,
each cell on the free sites nearest that point, widest first, clear of the
taps, the end caps, the macros' halos, any placement blockage and every region
with 1 um to spare. Every spare input is tied low through the group's own tie
cell, and every output is left open. A spare flop's clock is on ``core_clk``.
The tree step keeps the spare flops off the tree while it builds and balances
the branches, and then joins each to the leaf net of the nearest register that
no clock gate serves (``flow/common/cts_spares.tcl``), so it stands at that
leaf's arrival and draws no branch out to empty rows. With its clock tied low
instead, sign-off's constrained check fails every spare flop as a register
that no mode clocks (runs/spares_1.rst).

Every instance is named ``spare_GROUP_CELL_N`` and each tie net
``spare_GROUP_tie_net``. The grid's hook (``flow/common/post_pdn.tcl``) marks
them and their tie nets dont-touch once their supply pins are connected,
because ``global_connect`` skips a dont-touch cell. Repair, buffer removal,
tie repair and sizing then leave them alone, and the scan swap, the stitching,
the chain check, the clock gate step and the ECO stage's sizing skip
``spare_*`` by name. Both modes' constraints disable the arcs of every spare
that is still free, since a metal-only change keeps the name of a spare that
it puts to use (Bioko-ULTX metal-only ECO, Timing of ECO logic).

A grid group takes LVT or RVT in the proportion of the level's logic cells
(55% LVT in the channel), dealt out in turn along the grid, so that every part
of the level has both flavours near it. The spare clock gate is the gate row's
own cell (``ICGx3_ASAP7_75t_L``) with its clock and enables tied low. One
stands beside the root of each ``core_clk`` tree, at the level where the
gate step puts every gate of that tree. In the channel that is at the
``core_clk`` pin, at (96.2, 1.1) um.

The channel has 18 grid groups and its spare clock gate, 704 cells, which is
1.36% of its 51,681 logic cells at the floorplan, and the spares raise the
placed utilization from 52.0% to 52.3% (runs/spares_1.rst).
``make checks`` holds every spare's master, place and orientation in the
routed database to the floorplan database that first holds them
(``2_3_floorplan_tapcell.odb``), and CI does so on the placed channel.

Top
---

The four channels form a 2 x 2 array at the east. The north pair is placed R0
and the south pair MX, so every channel's pins face the corridor between them.
The grid macros stand at the west in two rows of four. In each row the two
banks of an antenna turn their pin edges towards one shared routing gap of
8 um, and the backs of the two antennas' pairs abut. A grid macro has its
clock, enable and address pins at one end of its pin edge, and that end must
lie next to the corridor, where the writer and the four readers sit. This
fixes the orientation of every macro:

.. list-table::
   :header-rows: 1

   * - west to east
     - north row
     - south row
     - pin edge
   * - 1
     - antenna 0, bank 0, R180
     - antenna 2, bank 0, MY
     - east
   * - 2
     - antenna 0, bank 1, MX
     - antenna 2, bank 1, R0
     - west
   * - 3
     - antenna 1, bank 0, R180
     - antenna 3, bank 0, MY
     - east
   * - 4
     - antenna 1, bank 1, MX
     - antenna 3, bank 1, R0
     - west

Antennas 0 and 1 are in the north row beside channels ``u_chan0`` and
``u_chan1``, antennas 2 and 3 in the south row beside ``u_chan2`` and
``u_chan3``. Each shared gap holds 6 um of rows for the read registers and hold
buffers of its two macros, and the clock pins of the two macros stand 8 um
apart at the gap's corridor end. The corridor runs the whole width of the die,
and the top logic is placed in it and in the shared gaps.

The width of the die is set by the macros. The grid strip is four macros of
20.33 um and two gaps of 8 um (97.4 um from the core's west edge to
x = 98.47 um), and the channel array is two channels of 193.752 um and a 2 um
gap (389.5 um) whose east edge is 0.1 um inside the core. Between the last
pair's back and the channels are 1.56 um, which hold no row once the 1 um
keep-outs are taken. The core is then 9,047 sites (488.538 um) wide.

The height is set by the utilization. The top's second synthesis, from which
the outline was derived, gave 4,482 um2 of standard cells in 35,096 cells
(runs/top_synth_2.rst). A trial placement of the previous top netlist
lost 1.5% of its cell area: the timing repair of the floorplan removed more
synthesis buffers than the scan flops and the buffers of timing-driven
placement added. The taps take 0.49% of the core outside the channels. The
cells (4,415 um2) and the grid macros (27,096 um2) at 52% then need

.. math::

   A = \frac{4415 + 27096}{0.52 - 0.0049} = 61{,}175\ \mathrm{um^2}

outside the channels, whose outlines take 116,345 um2. The core of
177,520 um2 is 363.37 um tall at this width, which rounds to 1,346 rows
(363.42 um). The two rows of grid macros are 333.2 um tall and the channels
300.24 um, so the corridor is 30.1 um tall beside the grid macros and 63.1 um
beside the channels.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 490.698 x 365.58 um (179,389 um2)
   * - core
     - (1.08, 1.08) to (489.618, 364.5) um
   * - aspect ratio of the die
     - 1.342
   * - shared routing gaps of the grid rows
     - 8 um, of which 6 um rows
   * - corridor beside the grid macros
     - 30.1 um
   * - corridor beside the channels
     - 63.1 um
   * - utilization at global route
     - 54.2% (runs/top_outline_1.rst)
   * - routing layers
     - M1 to M7, supply pins on M7

The die is 1.342:1 against the specification's 1.3:1. The die area stays that
of the previous outline, below the goal of 180,400 um2. The remaining
difference is the width of the two shared gaps: the channels stand two abreast,
because a column of four would be 600 um tall, and the grid macros stand four
to a row beside them, because two rows are already 333.2 um tall. At the goal's
area a die 484.3 um wide would give 1.3:1, which leaves 11.2 um for both gaps
and the space beside the channels.

Release 1.1 had one 6.5 um routing gap east of every grid macro, every macro
with its pins towards the east, and a die of 499.176 x 359.37 um (1.389:1).
Its routed top filled 54.4% of the core outside the channels (runs/checks_5.rst).
The new outline was chosen from three arrangements, each placed, given its
clock tree and globally routed on the same netlist and channel views beside
the old outline (runs/top_outline_1.rst):

.. list-table::
   :header-rows: 1

   * - arrangement
     - die (um), aspect
     - result
   * - release 1.1: one 6.5 um gap east of each macro
     - 499.176 x 359.37, 1.389
     - reference: no overflow, 432,546 um of wire
   * - A: pairs facing a shared 8 um gap
     - 490.698 x 365.58, 1.342
     - no overflow, 407,413 um of wire, setup met at the tree stage, trunk to
       the channel pins 2.2 ps shorter; chosen
   * - B: pairs facing a shared 6.5 um gap
     - 487.674 x 367.74, 1.326
     - no overflow, but 605,481 um of wire, as the top logic spread east along
       the corridor; setup missed by 11.9 ps at the tree stage
   * - C: one 2 um gap beside each macro, with no rows in the grid strip
     - 481.194 x 372.6, 1.290
     - global placement diverged (GPL-0305) after its routability step
       inflated the cells by 194%, since every cell of the grid must stand in
       the corridor

The stream, register, clock, reset and test pins are on the west edge and the
strobe, sample clock, sample reset and lanes on the east edge, each group on
M4 at a pitch of 0.096 um (two tracks), centred on the corridor. The 191 west
pins then span 18.3 um and stay inside the corridor between the grid rows, and
the 139 east pins span 13.3 um. On the east edge the lanes of the north
channels come first (lane 1, then lane 0), then ``smp_clk``, ``smp_rst_n`` and
``sym_strobe``, then lanes 2 and 3, so that no lane bundle crosses another in
the corridor. Each lane keeps its ``fwd_clk`` in the middle of its data.

The top's grid has M1 and M2 rails and M5 and M6 straps as in the channel, in
its own rows, and M7 straps of 0.544 um at a pitch of 10.8 um over the whole
die. These meet the channels' M6 supply pins, with the M6 to M7 vias at a cut
pitch of 0.078 um to keep the V6 spacing rule. Every row piece in the shared
gaps is 6 um wide and meets an M5 strap of each supply. In this outline the
M7 strap nearest the east edge of ``u_chan1`` and ``u_chan3`` overlaps the
end of their M6 straps too little for a via (112 intersections, PDN-0110), so
those channels take their supply through the other M7 straps.

The grid keeps 0.5 um of halo around each channel, half the rows' 1 um. With a
halo of 1 um the M5 straps stopped short of the first row beside each channel
row, and its outer rail, which runs the width of the corridor, was fed only from
its far west end. The second pass's sign-off run measured 4.68% of drop on
``VSS`` and 3.28% on ``VDD`` there (runs/top_signoff_2.rst), and the third pass,
with the 0.5 um halo, 1.16% on ``VSS`` and 1.42% on ``VDD`` (runs/top_signoff_3.rst).

Lane ports
~~~~~~~~~~

The four lane ports (``u_lane_port0`` to ``u_lane_port3``) stand in one region
at the corridor's east end, 20 um wide and 40 um tall, centred on the
corridor and flush with the core's east edge, so that every lane pin lies
within about 20 um of its register and port buffer. The region is made by the
floorplan script with the lane ports' cells as its members. After the clock
tree each lane takes a column of its own, 35 rows tall around the height of
its pins, with the four columns side by side west of the edge and clear of
its end caps. A row holds one output's port buffer, the inverter behind its
register's QN and the register, in that order from the edge. The middle row
holds the forwarded clock's port buffer and gate, and west of them the fixed
delay and the lane's leaf. The port buffers, the leaves and the delay cells
join the region, since the legalizer keeps other cells out of it.

A lane port takes its data from its channel's lane pins, up to about 200 um
away for the west channels, as an ordinary ``smp_clk`` path of one period, so
those nets need no rule or repeaters of their own.

Spare cells at the top
~~~~~~~~~~~~~~~~~~~~~~

The top's groups hold two of each gate (table under the channel's spare
cells) and are placed by the same rules. Two groups stand outside the grid.
The register block's group is placed at the middle of the pins that
``u_regs`` reaches, which is the west edge at the corridor's height, where the
placer puts the register block itself. Its flavour is the one that most of
``u_regs``'s cells have (RVT). The lane ports' group stands just west of the
``lane_ports`` region, 1 um clear of it, at the region's middle height, and takes the
flavour of most of the lane ports' cells (LVT). No spare may stand in that
region, because the lane step places the lane columns there by location after
the tree and the legalizer would move lane cells, not a fixed spare, out of the
way. By the widths of the lane cells, the four columns and their leaves take
about 19 um of the region's 20 um.

The top's ``core_clk`` tree starts where its trunk ends, midway between the
four channels' clock pins, so its spare clock gate stands at the nearest free
sites to that point, at (294.7, 182.8) um in the corridor between the channel
rows. The spare flops are clocked from the output of the ``core_clk`` mux.

In the top outline of release 1.2 the top has 31 grid groups, the two groups
above, one more beside the lane ports and its spare clock gate, 34 groups and
695 cells in all, which is 1.94% of its 35,840 logic cells at the floorplan
(the spare step's log of runs/make_signoff_11.rst; runs/spares_1.rst gives the
figures of the first arrangement). The spare check also fails any spare on the lane ports'
region or on the box of any lane's placed cells.
