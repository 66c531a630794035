Verification
============

The top-level testbench ``tb/ultx_tb.sv`` checks ``ultx_top`` at its ports
against the reference model ``model/ultx_model.py``. The model is written from the
specification and generates every case folder in ``tests/cases/`` (stream beats,
settings and the expected samples of every lane). The bench drives the timing
itself (strobes, resets, stream pauses, register accesses) and compares every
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
   * - ``registers``
     - reset values, read-back, COMMIT, a shadow write while armed, write-1 to
       clear, unused addresses, ready and acknowledge low during a core reset
   * - ``reset_core``, ``reset_smp``, ``reset_both``
     - each reset alone and both together in mid-traffic at the minimum length,
       with an access in the first cycle after release
   * - ``reset_sweep``
     - minimum-length resets stepped across a strobe and a register handshake

All eleven runs take about 13 s of simulation together. They are built and run
by ``bash scripts/run_bench.sh`` and by the sign-off command's bench check.

Mutants
-------

The mutant runs on the current RTL caught 27 of 30 mutants over all modules and
20 of 20 in control logic at the top level, and 28 of 30 and 17 of 20 in the
channel's own draw (tested through the top's bench on ``u_chan0``). The table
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
   * - ``ultx_gearbox``: the drop's trim condition ``unfetched > 0 || leftover == '0``
       taken as false
     - Reachable, not yet tested. The only late symbol of the bench comes from a
       stream gap, so the gearbox holds no beat when the late symbol's remaining
       bits are dropped and the trim changes nothing. A run whose stream is only
       slowed, so that a symbol turns late while beats are held, is the test that
       this survivor needs.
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
   * - ``ultx_lane_tx``: ``starved`` stuck at 0
     - Reachable, not yet tested. No run empties a channel's FIFO in the middle of
       a symbol. Readers that wait for an unfinished symbol while a symbol is on
       the lanes would do it.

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
- The scan shift simulation through every chain, the four-state Icarus run and
  gate-level runs of the bench have not been run by the project yet.
