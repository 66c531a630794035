Design review
=============

The plan was reviewed by reading, against the requirements, before any design
work. Three reviews each looked for one class of fault across the whole design
(ordinary operation, limits and mode changes, budgets). A second review of the plan
added cases R1 to R5. Each row gives the failing case, its severity, the fix now in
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
       skew table (not yet run)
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
     - bench runs ``reset_core``, ``reset_smp``, ``reset_both``, ``reset_sweep``
   * - DR7
     - A 600 ps insertion split 300 and 300 reads 630 ps with late derate, and
       about 55 ps of the 100 ps skew goes to derate on paths that split near the
       root.
     - medium
     - Insertion planned at 450 ps (top 200, channel 250), skew 35 ps inside a
       channel and 20 ps between levels, stages of 760 ps inside a level and
       700 ps between levels.
     - the project's flat timing and clock-tree scripts on the final layout (not
       yet run)
   * - DR8
     - With smp_clk balanced at the channel pins, the west pair's fwd_clk arrives
       46 to 68 ps late and the spread reaches about 170 ps.
     - medium
     - The top balances smp_clk at the four fwd_clk pins.
     - fwd_clk spread in the per-lane skew table (not yet run)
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
       is in reset are not seen, so the count restarts after an ``smp_clk`` reset.
     - bench run ``strobes``; the case across an ``smp_clk`` reset is open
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
     - the top's floorplan derivation in the specification and its placed layout
