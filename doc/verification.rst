Verification
============

The top-level testbench ``tb/ultx_tb.sv`` checks ``ultx_top`` at its ports
against the reference model ``model/ultx_model.py``. The model is written from the
specification and generates every case folder in ``tests/cases/`` (stream beats,
settings and the expected samples of every lane). The bench drives the timing
itself (strobes, resets, stream pauses, a ``core_clk`` pause, register accesses,
shift mode) and compares every
lane sample of every expected symbol, the frame bit, the gaps between symbols
and the registers. It reaches nothing inside the design.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - 264 resource blocks, 4 layers, 256QAM, codebook precoder, long-prefix
       symbol 0 among normal ones, strobes one symbol length apart; prints the
       sustained lane rate and the strobe-to-prefix latency
   * - ``qpsk``, ``qam16``, ``qam64``
     - every modulation and layer count, partial allocations, DMRS symbols,
       random non-codebook precoders, LAYERS values outside 1 to 4
   * - ``strobes``
     - strobes L-1, L and L+1 apart, one early strobe in steady state followed by
       the next symbol on the next strobe, early and empty strobes with their
       counts and drops
   * - ``burst``
     - two armed slots with different settings and then idle symbols, the last
       symbol on its own strobe, a stream gap that makes one symbol late, shadow
       writes stepped across the slot-1 swap
   * - ``stalls``
     - the ``burst`` case with three stalls in slot 0: a late symbol while the
       gearbox holds two beats of it, a ``core_clk`` pause that empties the
       crossing FIFOs in mid-symbol, and a stream pause across two late symbols
   * - ``registers``
     - shift mode with every ``fwd_clk`` low, reset values, read-back, COMMIT, a
       shadow write while armed, write-1 to clear, unused addresses, ready and
       acknowledge low during a core reset
   * - ``reset_core``, ``reset_smp``, ``reset_both``
     - each reset alone and both together in mid-traffic at the minimum length,
       with an access in the first cycle after release
   * - ``reset_sweep``
     - minimum-length resets stepped across a strobe and a register handshake

All twelve runs take about 19 s of simulation together. They are built and run
by ``bash scripts/run_bench.sh`` and by the sign-off command's bench check.

Stalls
~~~~~~

In ``stalls`` the stream stops at the first beat of symbol 6, as in ``burst``,
but returns 650 samples before 6 is due on the lanes. The writer then drops the
rest of 6 and starts symbol 7, whose allocation begins 360 subcarriers into the
symbol, so the gearbox holds two beats of 7 when the readers reach it and find it
unfinished. Symbols 6 and 7 must be zeros, and symbol 8 must be exact, which it is
only if the trim cleared both held beats.

``core_clk`` then stops for 150 ns, 2,000 samples into symbol 9. The clock table
has no such pause. It stands for any interval in which the core side falls
behind the lanes. Symbol 9 must match the model up to a sample between 2,000 and
2,048, where the FIFOs run empty, and be zero from there to its end, because
every later word of 9 is discarded. The rest of 9 leaves the FIFOs after the
symbol, so the strobe for symbol 10 comes 200 samples late.

Last, the stream stops at the first beat of symbol 11 and returns 100 samples
after 11 is due. The lanes stay locked, so 11 and 12 must both be sent as zeros
and counted late, 10 must leave whole and 13 must follow on its strobe.

Coverage
--------

The sign-off command counts the lines and branches of the RTL over all runs, at
each level. The channel is counted through its instance ``u_chan0`` in the
top-level bench.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - top, eleven runs
     - 98.8% (1,929 of 1,952)
     - 98.4% (1,299 of 1,320)
   * - top, with ``stalls``, shift mode and exclusions
     - 99.2% (1,929 of 1,944)
     - 99.2% (1,297 of 1,307)
   * - channel, eleven runs
     - 99.5% (1,209 of 1,215)
     - 99.3% (940 of 947)
   * - channel, with ``stalls``, shift mode and exclusions
     - 100% (1,209 of 1,209)
     - 100% (941 of 941)

The second and fourth rows were measured with ``stalls`` ending after symbol 12,
before its last part was added, because the check needs every run to pass.
The exclusions stand in the sign-off configurations, each with its reason.

.. list-table::
   :header-rows: 1

   * - module
     - points
     - why no port test reaches them
   * - ``ultx_twiddle_*``
     - the ``default`` item of each table
     - the octant fold in ``ultx_ifft_coefficient`` keeps the index at SIZE/8 or
       below, and every such index has its own entry
   * - ``ultx_grid_writer``
     - the ``default`` state
     - five state codes in three bits, and no transition to the other three
   * - ``ultx_grid_writer``
     - the two minimum stages of the write frontier
     - the four channels see the same inputs, so their readers never differ in
       position in simulation

These points stay uncovered:

- ``ultx_sequencer``, the slot number wrapping from 79 to 0. It takes 80 slots,
  or 10 ms of traffic.
- ``ultx_frontend`` (a drop during setup) and ``ultx_grid_writer`` (a late
  decision in the command state). Both need the readers to reach a symbol in the
  few cycles between the writer taking it and the front end starting it.
- ``ultx_gearbox`` line 169, a trim after the writer has fetched the beat that
  reaches into the next symbol. The readers would have to find the writer past
  its allocation and still unfinished.
- ``ultx_gearbox`` line 178, a push and a pop in one cycle with both beats held.
  It has not been shown whether the take decision allows it.
- ``ultx_regs`` line 180, the else arm of the precoder page test in the shadow
  write. No shadow write reaches it, since every other address is decoded before
  it. The read multiplexer has a line with the same text, so an exclusion would
  also remove covered points there.

Mutants
-------

The mutant runs on the RTL with ``stalls`` ending after symbol 12 gave these
counts. The channel's draw is tested through the top's bench on ``u_chan0``.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - proved equivalent
     - bar
   * - top, all modules
     - 27 of 30
     - 1
     - 26
   * - top, control logic
     - 20 of 20
     - 0
     - 14
   * - channel, all modules
     - 28 of 30
     - 1
     - 26
   * - channel, control logic
     - 18 of 20
     - 0
     - 14

``ultx_lane_tx`` with ``starved`` stuck at 0 is now caught by ``stalls``. The table
gives each survivor and what is known of it.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port test sees it
   * - ``ultx_stall``: ``words_one`` stuck at 0 in ``words_one | word_incoming``
     - The IFFT then advances less often when its input buffer is low. That costs
       core-side rate, but the core side runs 2.16 times the lane rate, and even
       the tightest case (the symbol after a dropped one, due about 9,440 core
       cycles later) needs about 4,500 cycles of it. The writer of the next symbol
       sets that pace, not the channel.
   * - ``ultx_strobe``: lost reset on ``accepted_late``
     - The flop copies ``channel_strobe[0]`` every cycle and that flop resets at
       the first edge of a reset. Every reset is at least 20 ``smp_clk`` cycles
       long, so the two designs agree long before the reset ends.
   * - ``ultx_gearbox``: the trim cycle's value of ``tail_valid`` (the result of
       ``if (unfetched > 0 || leftover == '0)`` and the branch after it) stuck
       at 0
     - The trim clears ``tail_valid`` in every reachable state, so the mutant
       changes nothing. A beat is taken only while ``unfetched`` is above 0, so
       ``unfetched`` never falls below -63. With ``unfetched`` at 0 or below,
       ``leftover`` is therefore at most 63, and the second branch clears
       ``tail_valid`` whenever it is set. ``stalls`` holds two beats in a trim and
       catches the whole condition taken as false.
   * - ``ultx_sync`` of the drop request: first stage inverted
     - The request is a toggle. An inverted copy differs from the seen value only
       once, at reset, when the discard state is set anyway.
   * - ``ultx_delay_ram_256x64``: ``ce_in`` stuck at 1
     - The macro is then read while its stage is stalled, and the read data is not
       taken. Only power shows it.
   * - ``ultx_rotator``: its enable copy stuck at 1 for the index register
     - The index is loaded from an input that holds its value while the pipeline
       is stalled, so it loads the same value.
   * - ``ultx_stall``: the word-ready term stuck at 0
     - As the first ``ultx_stall`` survivor above: it costs core-side rate only.

With ``core_clk`` at its rate, a FIFO runs empty in a symbol only if the readers
stop at position 0 of the symbol after next while a symbol is on the lanes,
because the IFFT releases the last samples of a symbol only as the symbol after
next enters. By the specification the readers wait there only while the lanes
are unlocked, after an early strobe in mid-symbol with a writer that has not
finished the symbol after next. No run builds that yet, so ``stalls`` empties the
FIFOs with the ``core_clk`` pause instead. The outcome follows the rule for an
empty FIFO either way.

Late symbol ahead of the writer
-------------------------------

The last part of ``stalls`` used to fail with every lane running dry at sample
4,064 of symbol 10. ``ultx_read_control`` decided only on a symbol that the
writer had already taken, so while the writer was still dropping 11 the readers
waited at position 0 of 12 with the lanes locked. The read control now also
declares a symbol late before the writer takes it, counts such symbols, and has
the writer drop each of them when it takes it. The run passes: 10 leaves whole,
11 and 12 are zeros, ``LATE_COUNT`` reads 4 and 13 is exact on its strobe.

Scan shift
----------

``make scan-shift`` writes each level's laid-out netlist from its database
(``SCAN_SHIFT_STAGE``, by default the final one), keeps the cells that can act
in shift mode (every flop's clock, scan enable and scan input, and the
forwarded clocks) and simulates them in Verilator with cell models generated
from the kit's slow Liberty and a clock gate model of the project's own
(``tb/scan/``). Shift mode holds ``test_mode`` and ``scan_en`` high and both
resets inactive. In the channel ``scan_clk`` drives both clock pins; at the top
``core_clk`` and ``smp_clk`` are held low, so ``scan_clk`` must pass the clock
muxes. A random pattern enters every chain, and each ``scan_out`` must return
it after exactly the chain's length, with the inversion that the netlist gives
(the SDFH flops have only QN). Lengths come from the chain files of the scan
script, the inversion and the order from a trace of the netlist, which must
agree name by name. Every ``fwd_clk`` must stay low throughout.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - lengths
     - time
   * - ``ultx_chan``
     - 4 (three ``core_clk``, one ``smp_clk``)
     - 1,833, 1,833, 1,834 and 153
     - about 20 s
   * - ``ultx_top``
     - 20 (16 through the channels, four of the top's own)
     - the channels' chains, 1,336 three times and 8
     - about 40 s

``make scan-shift-selftest`` shows the check failing on a missing database, a
cut simulation record and a channel netlist with one scan input rewired (chain
0 then reads 1,832), and passing on a netlist with about 7,000 extra buffers in
clock and scan paths. The simulation is two-state, so an undriven input shows
as a constant rather than X.

Not covered
-----------

- R1 of the design review (channels whose FIFO synchronizers resolve a cycle
  apart) cannot be produced in RTL simulation, where every synchronizer has the
  same delay. The one-decision strobe control removes the case by construction,
  and every run checks that the four frame bits rise in the same cycle.
- A shadow write in the exact cycle of the swap is reached only by stepping the
  write across the slot-1 swap in ``burst``; the run records which writes were
  dropped and which were kept, but does not force a write into that one cycle.
  The register block's own rule for it was checked in a unit bench that is not
  part of the project.
- Gate-level runs of the bench belong to the sign-off command and are reported
  with its runs in ``runs/``.
