Design review
=============

The plan was reviewed by reading, against the requirements, before any design
work. Three reviews each looked for one class of fault across the whole design
(ordinary operation, limits and mode changes, budgets). A second review of the plan
added cases R1 to R6. Each row gives the failing case, its severity, the fix now in
the specification, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR1
     - Strobe s+1 comes one symbol after strobe s, while six samples of s are still
       to leave. Ignoring every strobe during a symbol serves only every other
       strobe and halves the rate.
     - high
     - A strobe is accepted when the current symbol's last sample leaves on or
       before edge E+5. Only an earlier strobe is ignored and counted.
     - bench runs ``strobes`` (L-1, L, L+1 apart) and ``workload`` (latency 6 on
       every symbol of every lane)
   * - DR2
     - After one slot and no more stream data, a delay-feedback IFFT keeps the
       last symbol, because it releases symbol s only while s+1 enters.
     - high
     - The sequencer issues idle symbols without a gap. After the lanes lock a
       reader never waits, and a symbol that its writer has not finished is sent
       as zeros, counted, and its data dropped.
     - bench run ``burst`` (last symbol on its own strobe, stream gap mid-slot with
       one late symbol and recovery)
   * - DR3
     - At M = 8 the writer finishes s+1 early and, ruled only by position, starts
       s+2 over words of s+1 that no reader has read.
     - high
     - The writer of symbol w writes c only when every reader is on w-1 beyond
       position c, or on a later symbol.
     - bench run ``workload`` (every lane sample of every symbol compared with the
       model)
   * - DR4
     - The lane window closed only with zero uncertainty on fwd_clk. With the 60 ps
       of smp_clk, data must change within -62 to +10 ps of the fwd_clk falling
       edge, and lane flops alone put it 44 to 52 ps late.
     - high
     - fwd_clk carries smp_clk's uncertainty. A fixed delay ahead of each fwd_clk
       gate centres data about 25 ps before the edge at SS. Each lane is routed as
       one bundle on one layer.
     - sign-off port budget on ``lane*`` at both corners, and the project's per-lane
       skew table (LANES PASS in runs/checks_5.rst)
   * - DR5
     - Sixteen coefficient writes straddle a slot boundary, so a slot is precoded
       with a mix of old and new coefficients.
     - medium
     - Per-slot settings go to a shadow copy, swapped at the slot boundary after a
       COMMIT write. A shadow write while armed is dropped and flagged (see R3).
     - bench run ``registers`` (writes while armed and at offsets around the swap)
   * - DR6
     - s_axis_tready is high when core_rst_n falls, so the source counts a beat
       that the reset has lost.
     - medium
     - Every ready and acknowledge output is gated by the asynchronously asserted
       reset.
     - bench runs ``reset_core`` (the core reset alone, then both resets),
       ``reset_smp``, ``reset_sweep``
   * - DR7
     - A 600 ps insertion split 300 and 300 reads 630 ps with late derate, and
       about 55 ps of the 100 ps skew goes to derate on paths that split near the
       root.
     - medium
     - Insertion planned at 450 ps (top 200, channel 250), skew 35 ps inside a
       channel and 20 ps between levels, stages of 760 ps inside a level and
       700 ps between levels. The budgets of P2 supersede these.
     - the project's flat timing and clock-tree checks on the final layout. In
       the run of release 1.0 flat timing passes in both modes at both corners
       and ``smp_clk`` skew passes at 66.6 ps, but ``core_clk`` skew fails at
       142.3 ps (runs/make_signoff_5.rst)
   * - DR8
     - With smp_clk balanced at the channel pins, the west pair's fwd_clk arrives
       46 to 68 ps late and the spread reaches about 170 ps.
     - medium
     - The top balances smp_clk at the four fwd_clk pins.
     - fwd_clk spread in the per-lane skew table, 28.0 ps at the slow corner
       (runs/checks_5.rst)
   * - DR9
     - Raising M above 8 adds multipliers with no gain in rate, while the top may
       already be over its planned size at M = 8.
     - medium
     - M stays at 8 when the top is over its planned size at M = 8, and the planned
       size is corrected.
     - first synthesis report of cells per unit, in the run records
   * - R1
     - Each lane decides alone at a strobe, so a one-cycle difference between the
       channels' FIFO synchronizers sends symbol 0 on one lane and an idle symbol
       on another. The readers then stay a symbol apart and every later symbol is
       late.
     - high
     - The top's strobe control makes one decision for all four lanes from their
       ready and busy flags.
     - every bench run checks that the four frame bits rise in the same cycle
   * - R2
     - After a missed strobe every later symbol leaves one strobe late, and each
       long-prefix symbol then meets a short interval and loses another strobe.
     - medium
     - Every early or empty strobe drops exactly one symbol in all four channels,
       and the first accepted strobe after the start carries slot 0, symbol 0, so
       strobe n carries symbol n. Strobes that arrive while the ``smp_clk`` domain
       is in reset are lost uncounted, so an ``smp_clk`` reset that begins while
       the core domain runs sets the sticky ``STATUS.smp_reset``. While it is set
       no strobe is accepted or counted and every lane stays idle. Only a core
       reset clears it, after which the count starts again from slot 0.
     - bench runs ``strobes`` and ``smp_reset`` on the revised RTL
   * - R3
     - A shadow write while the swap is armed waits for a slot boundary that never
       comes if the block is not enabled or the strobes stop, so the register port
       hangs.
     - high
     - Every access is acknowledged at once. A shadow write while armed is dropped
       and sets ``STATUS.shadow_dropped``.
     - bench run ``registers``
   * - R4
     - After a start nothing slows the readers until the IFFT gives output, so they
       reach symbol 1 before the writer has finished it and symbol 1 is sent as
       zeros.
     - high
     - Readers wait for an unfinished symbol while the lanes are unlocked, which is
       from a start, a reset or a skip until the next accepted strobe.
     - bench runs ``workload`` and ``qpsk`` (symbol 1 compared with the model)
   * - R5
     - Two rows of 167 um grid macros take 334 um of a 345 um die, leaving no room
       for the top logic in the west strip at 52% and 1.3:1.
     - medium
     - The top logic sits in the corridor between the channel rows, widened to what
       it needs, and the die is derived from the macro and partition sizes.
     - the top's floorplan derivation in the floorplan document and its placed
       layout
   * - R6
     - A strobe comes one cycle early, so its 6th edge carries the current
       symbol's last sample. Accepting it puts two samples on one edge or sends
       the new symbol a cycle late.
     - high
     - ``lane_busy`` is high at edge E when the last sample leaves after E+5, so
       the strobe is early. It is ignored, counted, and skips one symbol.
     - bench run ``strobes``

Revision 1
----------

The lane port and the clock budgets were revised after the third routed pass of
both levels. Rows P1 and P2 are the faults of that pass which no setting could
close. The revision was then reviewed by reading, across the levels in
operation, at resets and mode changes and against the budgets, and rows RV1 to
RV4 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - P1
     - At the top's sign-off of the third pass the lanes changed up to 59 ps late
       and 13 ps early against the -62 to +10 ps window at the slow corner, the
       four fwd_clk spread 191 ps, and the channel's own lane window failed by
       1.9 ps at the fast corner. Data and fwd_clk shared the tree only down to
       the channel's lane leaf. Their separate cells and corridor wires, about
       850 ps together, put one bit's early and late changes further apart under
       5% OCV than the window is wide.
     - high
     - Each lane's output register and fwd_clk gate leave the channel for a lane
       port at the top (``ultx_lane_port``, ``u_lane_port0`` to
       ``u_lane_port3``), within about 20 um of the lane pins on one smp_clk leaf
       group reached at one point of the tree. The channel's lane register loads
       one edge earlier, so no stage is added and the latency stays 6. Each path
       from the lane leaf is at most 150 ps.
     - sign-off ``output_setup`` and ``output_hold`` at the top's lane pins at
       both corners, met in runs/top_signoff_5.rst, and ``make check-lanes``,
       LANES PASS in runs/checks_5.rst
   * - P2
     - The flat checks of the third pass gave ``core_clk`` 814 ps of insertion
       and 268 ps of skew at the slow corner, against 600 and 100 ps. The
       channel's 76 clock gates formed a tree of their own whose gated branches
       (32 to 228 flops) differ in depth, and the top reached the channel pins
       through repeater chains of 317 and 401 ps and delayed its own registers
       to meet them.
     - high
     - Insertion at most 500 ps and flat skew at most 90 ps with OCV. A trunk of
       large buffers along the corridor reaches each channel pin in 200 ps, the
       four within 15 ps. Behind the pin the channel's gates stand at one level
       near the root with equal levels on every gated branch, 280 ps mean and
       50 ps skew. The top's registers are balanced to the channel registers'
       mean, and then moved as one, by the size of their root cell, to 7 ps
       after it, which routing takes back (runs/tree_top_47.rst).
     - the project's clock-tree check and flat timing at both corners, which fail
       on the fifth pass with ``core_clk`` skew at 158.5 ps and ``smp_clk`` skew at
       89.6 ps (runs/checks_5.rst); in the run of release 1.0 ``core_clk`` skew
       still fails at 142.3 ps and ``smp_clk`` skew passes at 66.6 ps
       (runs/make_signoff_5.rst); in the run of e83a004 both pass, ``core_clk``
       at 96.9 ps slow and 75.4 ps fast, ``smp_clk`` at 65.7 ps, while the
       plan's 90 ps and 50 ps are still over (runs/make_signoff_8.rst)
   * - RV1
     - Reported: with every top register balanced to about 500 ps,
       ``s_axis_tready`` reaches its pin about 585 ps after the clock pin, against
       941 - 420 - 25 = 496 ps, and the stream inputs need about 100 ps of hold
       delay.
     - reported high, does not hold
     - None. Port budgets count from the mean arrival of the registers' clocks,
       to which the chip balances its own tree, not from the clock pin. The
       insertion costs nothing at the port, and only a stream flop's distance
       from the mean counts. The specification now says so.
     - sign-off port budgets on ``s_axis_*`` at both corners, and the project's
       flat timing at the stream pins (-17.8 ps of hold at ``s_axis_tvalid`` in
       the third pass, which is that distance, runs/checks_3.rst)
   * - RV2
     - The plan's data flow accepted a strobe when the current symbol's last
       sample leaves on or before its 6th edge. Strobe A at edge 0 sends edges 6
       to 4,389, and strobe B at edge 4,383 has its 6th edge at 4,389, so A loses
       its last sample or B leaves on edge 4,390.
     - high
     - A strobe is accepted only when the last sample leaves on or before E+5.
       The specification already had this rule, and the plan's text is
       corrected. With the lane port, ``lane_busy`` and ``lane_ready`` keep their
       meaning at the top's pins.
     - bench run ``strobes`` at spacings L-1, L and L+1 for 4,384- and
       4,640-sample symbols, with the lane port in place
   * - RV3
     - A reset reaches the west and east channel pairs about 100 ps apart, so one
       channel's synchronizer can release a cycle after another's. If that cycle
       carries a symbol boundary, two channels restart a symbol apart. One
       channel's FIFO-head flag can also cross a cycle late at the first strobe.
       The lanes then send different symbols for good, and the lagging reader
       makes the writer drop symbols on every antenna.
     - high, rare
     - After every reset the read control chooses the restart symbol, and every
       reader sends a mark (``gin_first`` high, ``gin_valid`` low) in the same
       cycle, just before its first word. After either reset a channel writes
       nothing into its FIFO until the marked symbol. A strobe is accepted only
       when all four channels report a symbol at the FIFO head.
     - bench run ``restart``: one channel's synchronized reset forced to release
       a cycle late, swept across a symbol boundary, and one channel's head flag
       crossing a cycle late at the first strobe, with the same symbol on every
       lane at every strobe (it forces nets inside the channels, so CI runs it
       from ``scripts/run_bench.sh`` and sign-off does not)
   * - RV4
     - ``scan_clk`` enters at the west edge and reaches the ``smp_clk`` mux at the
       east pin about 215 ps later, so a channel's ``smp_clk`` pin sees it about
       200 ps after its ``core_clk`` pin. The channel's shift constraints put one
       ``scan_clk`` on both pins with no offset, so hold into its non-scan first
       synchronizer stages is closed against an offset that the top does not
       have. The first full pass met -189 ps there and padded it with delay
       cells.
     - medium
     - The ``scan_clk`` branch to the east mux is built and measured like the
       others. The channel's shift-mode clocks get the top's offset, or its first
       synchronizer stages get a shift-mode exception with its written reason.
       A chain that crosses between the levels' trees gets a lockup latch.
     - sign-off shift-mode hold at both levels, and the project's flat shift-mode
       timing at both corners, met on the fifth pass's routed layout
       (runs/checks_5.rst). The exception is proved by
       ``make check-shift-exceptions``.

Revision 2
----------

Release 1.2 is a base-layer revision. It adds spare cells to both levels, the
``REVISION`` register and a metal-only ECO stage, and moves the top's outline
nearer 1.3:1. A first draft of this revision, which recovered area and power,
was reviewed first and withdrawn, because its savings were already built
(multipliers of radix-4 Booth rows in one carry-save tree, twiddle tables of
one octant), the outlines are fixed by the macro rows, and most of each
level's power is memory power. The base-layer revision was then reviewed by
reading the plan, the release 1.1 figures and the flow's scan, tree and ECO
scripts, and rows R2B-1 to R2B-5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R2B-1
     - The stitching step takes every SDFH flop of a chain clock and stops on
       any other SDFH instance. A spare flop is one, so both levels would stop
       at global placement, and the floorplan check's chain item would fail on
       every flop outside the chains. The spares' tied pins would be
       unclocked endpoints for ``signoff run --early``.
     - blocking
     - Every spare is named ``spare_*``. Scan swap, stitching and the chain
       check skip the prefix, and both modes' constraints disable the arcs of
       the spares that are still free. A spare flop with its clock tied low is still a register
       that no mode clocks, which sign-off's constrained check fails, so each
       spare flop's clock joins the nearest ungated ``core_clk`` leaf once the
       tree is balanced (flow/common/cts_spares.tcl).
     - CI's channel flow through global placement with spares, ``signoff run
       --early`` on that placed channel and the chain item of the floorplan
       check (runs/spares_1.rst)
   * - R2B-2
     - The clock-gate step swaps every ICG's master to ICGx3 or ICGx8DC. A
       fixed spare ICGx1 would widen in place, and detailed placement cannot
       move a fixed cell.
     - high
     - Every step that acts on cells by kind leaves ``spare_*`` alone, and the
       spares and their tie nets are dont-touch once the grid has connected
       their supply pins. The spare clock gate stands beside the gate row at
       the root of each ``core_clk`` tree.
     - ``make check-spares``: every spare keeps its master, place and
       orientation from the floorplan database to the final one, in CI on the
       placed channel and in ``make checks`` on both routed levels
       (runs/spares_1.rst, runs/make_signoff_10.rst)
   * - R2B-3
     - Routing starts at M2, so a check of every layer below it would include
       M1 and V1. Every ASAP7 pin is on M1, and a spare brought into use gets
       a new V1 cut on its pin, which such a check would reject.
     - high
     - The base layers are named from the kit's layer map (well, fin, gate,
       dummy gate, gate cut, active, selects, local interconnect and V0), with
       M1, V1 and every layer above as metal. The sign-off's frozen check
       compares every cell's name, master and place.
     - the base-layer check's selftest (a moved cell and a master swapped in
       place fail), and the two trials of doc/metal_eco.rst
   * - R2B-4
     - Flat ``core_clk`` skew is 96.9 ps against 100 ps. A spare gate on the
       grid driving spare flops directly lacks the branch's buffer levels, so
       its flops would land a tree stage off the mean in all four channels.
     - high, at limits
     - Spare clock gates stand beside the existing gates at the root, and a
       spare flop is clocked from the nearest leaf of a branch. The ECO's
       sign-off includes the flat clock check, and the stage is proven once
       on a channel trial read by the top.
     - ``make checks`` clock trees and flat timing on the channel trial's
       views with the top (doc/metal_eco.rst)
   * - R2B-5
     - The lane step places each lane's column by absolute location after the
       tree, blind to fixed cells, so a spare group inside the lane ports'
       region would push lane cells out of their column order.
     - medium
     - That group stands just west of the region, never inside it.
     - the spare check's lane item, and the per-lane skew table on the routed
       top with spares (runs/make_signoff_10.rst, doc/lane_skew.rst)
