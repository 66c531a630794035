Verification
============

The top-level testbench ``tb/ultx_tb.sv`` checks ``ultx_top`` at its ports
against the reference model ``model/ultx_model.py``. The model is written from the
specification and generates every case folder in ``tests/cases/`` (stream beats,
settings and the expected samples of every lane). The bench drives the timing
itself (strobes, resets, stream pauses, a ``core_clk`` pause, register accesses,
shift mode) and compares every lane sample of every expected symbol, the frame
bit, the gaps between symbols and the registers. Every lane is compared with the
same expected symbol, so a lane that sends another symbol than the others fails
at its first differing sample.

The bench is built three ways. The design's own bench runs twelve runs, which is
the sign-off command's limit. A second bench of the same source, named in both
sign-off configurations, adds ``smp_reset``, ``ratio``, ``skip_then_ready``,
``early_before_own`` and ``empty_then_ready``, and counts for coverage and
mutants but not at a release. The top's configuration also names
``ctrl_restart``, ``skip_count``, ``held_request`` and ``early_flush`` in it. The ``restart`` run forces signals
inside the channels and is compiled only with the define ``ULTX_BENCH_FORCE``.
The mutant draw simulates a flattened copy of the design that keeps no inner
names, so ``restart`` stays out of every sign-off check and runs by
``bash scripts/run_bench.sh restart``, which CI runs on every landing
(``ci-restart``).

The bench expects ``REVISION`` to read base revision 2 and metal revision 0,
which are release 1.2's values. The plusargs ``+base_revision=N`` and
``+metal_revision=N`` change them, so that the bench of a metal-only ECO can
expect its own metal revision. The sign-off configurations give neither, and
``run_bench.sh`` adds the words of ``BENCH_PLUSARGS`` to every run (for example
``BENCH_PLUSARGS=+metal_revision=1 bash scripts/run_bench.sh registers``).

``run_bench.sh`` also builds every run with the define ``ULTX_BENCH_PROBES``,
which adds one probe on names inside the top: the gearbox must begin no symbol
within six ``core_clk`` edges of a change of ``n_rb``, ``layers`` or
``modulation``, the spacing on which the two-cycle path into ``symbol_bits`` in
the functional constraints rests. The probe failed on a copy of the frontend whose
setup ended after three cycles (runs/top_gearbox_5.rst). The sign-off runs do not
build it, because the flattened mutant designs and the netlists keep no inner
names.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - what it checks
   * - ``workload``
     - design
     - 264 resource blocks, 4 layers, 256QAM, codebook precoder, long-prefix
       symbol 0 among normal ones, strobes one symbol length apart. It prints the
       sustained lane rate and the strobe-to-prefix latency
   * - ``qpsk``, ``qam16``, ``qam64``
     - design
     - every modulation and layer count, partial allocations, DMRS symbols,
       random non-codebook precoders, LAYERS values outside 1 to 4
   * - ``strobes``
     - design
     - strobes L - 1, L and L + 1 after the 4,640-sample symbol 0 and after
       4,384-sample symbols, strobes one and two edges after an accepted one,
       an early strobe followed by an empty one, the counts and drops, and the
       latency of 6 edges on every symbol
   * - ``burst``
     - design
     - two armed slots with different settings and then idle symbols, the last
       symbol on its own strobe, a stream gap that makes one symbol late, shadow
       writes stepped across the slot-1 swap
   * - ``stalls``
     - design
     - the ``burst`` case with three stalls in slot 0: a late symbol while the
       gearbox holds two beats of it, a ``core_clk`` pause that empties the
       crossing FIFOs in mid-symbol, and a stream pause across two late symbols
   * - ``registers``
     - design
     - shift mode with every ``fwd_clk`` low, reset values, read-back, COMMIT, a
       shadow write while armed, write-1 to clear, unused addresses, ready and
       acknowledge low during a core reset. ``REVISION`` is read after reset and
       after a write of its inverse, and its base field, metal field and bits
       31:16 are judged one by one. After that write every register from 0x000
       to 0x006 and every shadow register must still read its expected value
   * - ``reset_core``, ``reset_smp``
     - design
     - each reset alone and both together in mid-traffic at the minimum length,
       with an access in the first cycle after release. ``reset_core`` takes
       the core reset alone and then, after both pins have restarted the
       block, both resets together. Last, both resets fall again, the host
       starts traffic in the first cycle after ``core_rst_n`` rises, and
       ``smp_rst_n`` rises 8 us after the ``CTRL`` write, long after the
       writer has finished symbol 0. Symbols 0 and 1 must follow. After
       ``smp_rst_n`` alone the lanes stay idle through two strobes until a
       core reset and ``CTRL``, after which symbols 0 and 1 follow.
   * - ``reset_sweep``
     - design
     - minimum-length resets stepped across a register handshake and across a
       strobe. Each ``smp_rst_n`` alone sets ``STATUS.smp_reset``, which the run
       reads before the core reset that starts the next step.
   * - ``smp_reset``
     - second
     - ``STATUS.smp_reset`` through the power-on orders and an ``smp_rst_n``
       pulse alone in traffic (see below)
   * - ``ratio``
     - second
     - back-to-back idle symbols with ``core_clk`` at 1.808 ns (see below)
   * - ``restart``
     - force
     - one channel's reset synchronizers and FIFO head flag one edge late (see
       below)
   * - ``drain``
     - design
     - an early strobe and a stream stop while a symbol is on the lanes, which
       must leave whole, in eight trials at phases of ``core_clk`` spread over
       one period (see below)
   * - ``ctrl_restart``
     - second
     - ``CTRL`` written with every slot idle, its request rising from 0.6 ns
       before to 3 ns after ``core_rst_n`` rises, and 0.5 to 2.5 ns before
       ``smp_rst_n`` rises 200 ns after ``core_rst_n`` at two ``core_clk``
       phases. The first accepted strobe must carry the 4,640-sample symbol 0,
       so a strobe 4,400 edges later must be early. A request acknowledged
       without an access is followed by a second ``CTRL`` write
   * - ``skip_count``
     - second
     - the ``burst`` case with symbols 0 to 3 and then 12 strobes two edges
       apart, one accepted and 11 early. Once ``POSITION`` has stood still for
       24,000 ``core_clk`` cycles the strobes resume, and strobes 16 to 18 must
       carry symbols 16 to 18
   * - ``held_request``
     - second
     - a ``CTRL`` write put on the bus after the acknowledge of a ``LAYERS``
       write, with ``reg_req`` still high, and a core reset 2 ns later, at four
       ``core_clk`` phases. ``reg_req`` falls 20 ns after the release.
       ``reg_ack`` must rise within 20 cycles of the release and fall after
       ``reg_req``, and ``CTRL`` must read 0
   * - ``early_flush``
     - second
     - the ``flush`` case (256QAM, 4 layers, 264 resource blocks, DMRS on
       symbol 8 only) with a beat offered in one ``core_clk`` cycle of 16. An
       early strobe 96 edges after symbol 0's strobe is followed by a stream
       pause of 18 us, and symbol 0 must leave whole on every lane
   * - ``skip_then_ready``
     - second
     - symbols 0 and 1, an early strobe 100 edges into symbol 1, then strobe 3
       two edges before every lane first shows symbol 3 ready and strobe 4 on
       that edge, and strobes 5 and 6 one length apart. A strobe that starts a
       symbol must carry its own, or zeros if the symbol is late, and
       ``LATE_COUNT`` must count every symbol sent as zeros
   * - ``early_before_own``
     - second
     - symbols 0 to 3 one length apart, then an early strobe two edges before
       the next strobe of that spacing, which must be idle or carry symbol 5
       whole. Three lengths later strobes 6 and 7 may carry their symbols as
       late zeros, and strobes 8 and 9 must carry symbols 8 and 9 whole. The
       counts are checked as in ``skip_then_ready``, with ``EARLY_COUNT`` and
       ``UNDERRUN_COUNT`` exact
   * - ``empty_then_ready``
     - second
     - symbols 0 and 1 and an early strobe 100 edges into symbol 1, then, with
       the lanes idle, an empty strobe 3 one edge before every lane first shows
       symbol 3 ready and strobe 4 on that edge, which must be idle or carry
       symbol 4 whole. Strobes 5 to 8 and the counts follow as in
       ``early_before_own``. The edge is fixed at 7,689 edges after strobe 1,
       and the build with ``ULTX_BENCH_PROBES`` fails the run if the lane flops
       first show ready on another edge

The design's bench passes, on the RTL and on the netlists, in the fifth pass's
sign-off runs of both levels (runs/chan_signoff_5.rst, runs/top_signoff_5.rst).
That bench still had ``reset_both`` as a run of its own and no ``drain``. The
present list passes on the RTL in the sign-off command's bench check of the top
(runs/top_drain_5.rst), and has not yet run on the netlists. ``ctrl_restart``,
``skip_count``, ``held_request`` and ``early_flush``, and the ``CTRL`` step at
the end of ``reset_core``, have run only in ``bash scripts/run_bench.sh``, not
yet in the sign-off command. There the twelve runs of the design's bench take
32 s together.
``skip_then_ready``, ``early_before_own`` and ``empty_then_ready`` pass on the
RTL whose strobe control takes a strobe on either edge after a skip as empty
(runs/bench_strobe_skip_1.rst).

Strobes
~~~~~~~

The first part of ``strobes`` starts from symbol 0, which has 4,640 samples, and
strobes again L - 1 edges later. That strobe's sixth edge would carry the last
sample of symbol 0, so it must be early and symbol 0 must leave whole. The run
then steps through L + 1, L and L - 1 after 4,384-sample symbols. Strobes one and
two edges after an accepted strobe come before any lane can show itself busy,
and both must count as early. An early strobe followed 800 edges later by an
empty one ends the part. Two core resets then restart the block, so that symbol
0 can be followed once at L and once at L + 1. The checker requires each
accepted symbol's frame on exactly edge E + 6, zeros and frame 0 between
symbols, and one idle sample after a spacing of L + 1.

Drain
~~~~~

The specification's stall rule lets the IFFT hold only for a full FIFO, an empty
input buffer, the prefix replay or a discard, and its lane transmitter requires
an accepted symbol to leave whole whatever the stream does. ``drain`` checks
both where a channel's input would stop with the FIFO full. Symbol 0 starts on
the first accepted strobe and symbol 1 one length later. An early strobe 100
edges into symbol 1 drops symbol 2, and the stream stops at the first beat of
symbol 3. The last samples of 1 leave the IFFT only as words of 3 enter, and the
lanes stay locked until no lane is busy, so the readers send 3 as a late symbol
and 1 must leave whole on every lane. The checker compares every sample of 1
with the model and requires ``LATE_COUNT`` 1, ``EARLY_COUNT``, ``STATUS`` and
``POSITION`` afterwards.

Whether a channel's last word is alone in its input buffer when the FIFO's room
returns depends on the phase of ``core_clk`` against ``smp_clk``. Before each
trial the bench stretches one low phase of ``core_clk`` so that its next rise
comes a set time after an ``smp_clk`` rise, and applies both resets at the
minimum length four ``smp_clk`` edges later. Everything the bench then drives
follows one of the two clocks, so a trial depends on its phase alone. Trial k
takes the phase k times 941/8 ps, rounded down (0, 117, 235, 352, 470, 588, 705
and 823 ps).

The phase sweep in runs/top_drain_5.rst, which caught top mutant 3 at trial 2
(235 ps), was made while an early strobe unlocked the lanes at once and every
FIFO ran dry near the end of symbol 1. It does not apply to the present rule,
under which no FIFO runs dry in ``drain``, and ``drain`` no longer catches top
mutant 3 (see the mutants below). The run
takes 253 us of simulated time and 7.5 s in ``bash scripts/run_bench.sh drain``.

Resets and STATUS.smp_reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``smp_reset`` first reads ``STATUS`` after the power-on reset of both pins
together, while ``smp_rst_n`` is held 300 ns past ``core_rst_n``, after that
release, and after an ``smp_rst_n`` pulse that starts and ends inside a core
reset. The bit must read 0 each time. Next ``smp_rst_n`` falls alone, and the bit
must read 1 before ``core_rst_n`` follows and 0 after both are released. The run then starts traffic and pulses
``smp_rst_n`` alone 1,000 samples into symbol 1. ``STATUS`` must read
``smp_reset`` set and ``locked`` clear, and five strobes follow: one alone, two
on adjacent edges and two a symbol length apart. No lane may send, and neither
``EARLY_COUNT`` nor ``UNDERRUN_COUNT`` nor their ``STATUS`` bits may move. A
write of all ones to ``STATUS`` must leave bit 5 set. After a core reset the bit
reads 0, and after ``CTRL`` strobe n carries symbol n for n = 0 to 2.

Restart across the channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``restart`` holds channel 2 behind channel 0, which stands for the other three.
It forces the output of channel 2's write-side reset synchronizer (the
``core_clk`` copy of both resets) or of its ``smp_clk`` reset synchronizer low
for one more edge than channel 0's, or delays the ``smp_clk`` copy of its FIFO
write pointer by one edge. In every trial the lanes must then send the same
symbol on every strobe, as the model gives it.

.. list-table::
   :header-rows: 1

   * - trial
     - held
     - where
     - outcome
   * - core reset in traffic, then ``CTRL``
     - write side, one edge
     - no symbol near the release, since the readers restart with the reset
     - symbols 0 and 1 on every lane
   * - core reset in traffic, then ``CTRL``
     - ``smp_clk`` side, one edge
     - as above
     - symbols 0 and 1 on every lane
   * - core reset, then the first strobe
     - FIFO head flag, one edge
     - the strobe is sampled on the edge at which channels 0, 1 and 3 are
       ready and channel 2 is not (``lane_ready`` reads 1011)
     - no symbol, and the next strobe starts symbol 0 on every lane
   * - ``smp_rst_n`` released 8,000 edges after ``core_rst_n`` and ``CTRL``
     - write side, one edge
     - no symbol may reach channel 0's output and no decision may be taken
       before the release
     - symbols 0 and 1 on every lane
   * - as above
     - ``smp_clk`` side, one edge
     - as above
     - symbols 0 and 1 on every lane
   * - as above
     - write side, ten edges
     - the first decision must come at least four edges after the top's release
     - symbols 0 and 1 on every lane

The writer has finished symbol 0 well before ``smp_rst_n`` is released, so the
read control could decide it on the release edge. It decides it four edges after
the top's release, marked, and the mark reaches the channels' pins seven edges
later (``restart`` log: first decision 4, mark 11). With the restart rule taken
out of a copy of the channel, so that a channel resumes at the first symbol after
its reset, the run failed in its earlier form (see the runs on faulty designs
below). Neither that copy nor the read control with ``restart_armed`` stuck at 1
has been run against the present form.

The one-edge trials after a core reset have no symbol boundary to cross,
because the readers are reset with the same pin and start again only after
``CTRL``. With ``smp_rst_n`` held after ``core_rst_n`` there is none either,
because the read control takes no decision until both resets have been
released for four edges.

Core clock ratio
~~~~~~~~~~~~~~~~

The ratio of the ``core_clk`` frequency to the ``smp_clk`` frequency is 2.16 at
the specified periods. Its lowest workable value was found by sweeps of one run
each over ``core_clk`` periods in whole picoseconds, which the bench's clock
generator can express, with ``smp_clk`` at 2.034 ns
(``bash scripts/run_bench.sh --sweep RUN FIRST_PS LAST_PS STEP_PS``). The sweeps
are not part of CI.

With armed slots the writer sets the limit. It writes every subcarrier from 464
to 3,631 of an armed symbol, zeros included, at two cycles each, so it takes
6,336 cycles per symbol whatever the allocation. Swept from 1,150 to 1,180 ps in
steps of 10 ps, ``workload`` passes at 1,160 ps and fails from 1,170 ps, where
symbol 2 is late and sent as zeros.
The block therefore keeps up with armed traffic down to a ratio of 1.75.

The channels alone are measured with the ``ratio`` run, whose slots are never
armed. Idle symbols are finished by the writer at once, so the readers feed the
channels as fast as their credits allow, and the channels set the pace. The run
sends the 4,640-sample symbol 0 and eleven 4,384-sample symbols on strobes one
length apart, and fails when a symbol's first word is not at the head of every
FIFO when its strobe comes.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` period
     - ratio
     - ``ratio`` run
   * - 1,760 to 1,808 ps, every 4 ps
     - 1.156 to 1.125
     - passes
   * - 1,809, 1,810, 1,811 ps
     - 1.124 to 1.123
     - passes
   * - 1,812 and 1,813 ps
     - 1.123 and 1.122
     - fails, because a symbol's first word was not at the head of every FIFO
       when its strobe came
   * - 1,814 and 1,815 ps
     - 1.121
     - passes
   * - 1,816 to 1,900 ps, every 4 ps
     - 1.120 to 1.071
     - fails

The limit is therefore a ratio of 1.123. The passes at 1,814 and 1,815 ps come
from the phase of the two clocks at the start, which the sweep does not vary. The
``ratio`` run uses 1,808 ps, a ratio of 1.125, the last point of the 4 ps steps
that passes. It catches the ``ultx_stall`` mutant that drops the term for a
single word in the input buffer (see the mutants below).

Runs on faulty designs
~~~~~~~~~~~~~~~~~~~~~~

Each new run was built against a design that breaks the rule it checks, and
failed there.

.. list-table::
   :header-rows: 1

   * - design
     - run
     - outcome
   * - the RTL before this revision (commit 369bdfd)
     - ``smp_reset``, ``reset_smp``, ``reset_sweep``
     - fail at the first ``STATUS`` read after an ``smp_rst_n`` pulse alone
       (0x00000200 where 0x00000220 is expected, in ``smp_reset``)
   * - output stage and discard logic without the restart rule, so that a
       channel resumes at the first symbol after its reset
     - ``restart``
     - fails at the trial whose release falls on the boundary: no strobe is
       accepted within 60 us
   * - strobe control that accepts when any lane is ready
     - ``restart``
     - fails at the head-flag trial: three lanes send symbol 0 where every lane
       must stay idle
   * - read control with ``restart_armed`` stuck at 1 (top mutant 109)
     - ``restart``
     - fails at the second ten-edge trial: no strobe is accepted within 60 us
   * - the same mutant
     - ``reset_core``
     - fails at the ``CTRL`` write made while ``smp_rst_n`` is low: ``lane 0
       sample 0 of symbol 0 is 0x0062002c, expected 0xffefffbc``, which is
       the first sample of symbol 1
   * - ``ultx_stall`` with the single-word term of ``word_ready`` stuck at 0
       (channel mutant 95)
     - ``ratio``
     - fails at the frame of symbol 2, and is caught in the command's draw as well
   * - strobe control without ``accepted_late`` (top mutant 12)
     - ``strobes``
     - caught in the command's draw
   * - top mutant 3 (``words_one`` stuck at 0 in ``words_one |
       word_incoming`` of ``u_chan0``), in the top's draw
       (``+signoff_mutant=3``)
     - ``drain``
     - fails at trial 2 (235 ps): lane 0 sample 4,063 of symbol 1 is
       0x00000000, expected 0xfffaffe3. Trials 0 and 1 pass. Caught in the
       command's draw as well.
   * - the same mutant written into the RTL of ``u_chan0`` alone
     - the earlier form of ``drain``, with twelve trials after core resets
       and pauses of k/12 of a period
     - fails at trial 2 with the same line
   * - the release 1.1 RTL (at commit a1370c2), which has no ``REVISION``
     - ``registers``
     - fails at the first read: ``REVISION base field reads 0 (0x00000000),
       expected base revision 2``
   * - a copy of ``ultx_regs`` whose ``REVISION`` reads 0x00000201
     - ``registers``
     - fails at the first read: ``REVISION metal field reads 1 (0x00000201),
       expected metal revision 0``
   * - a copy of ``ultx_regs`` whose ``REVISION`` is a register that takes
       writes
     - ``registers``
     - fails after the write of 0xfffffdff: ``REVISION base field reads 253
       (0xfffffdff), expected base revision 2``
   * - a copy of ``ultx_regs`` with bit 0 of ``REVISION`` undriven
     - four-state reset check
     - fails: ``reg_rdata is 0000020X when reg_ack rises at 0x007``

These runs were made with ``run_bench.sh`` and ``xcheck.sh`` on copies of the
design outside the repository. A copy of ``ultx_regs`` whose ``REVISION`` reads
0x00000200 passes all fifteen runs of ``run_bench.sh``, the four-state reset
check, and the sign-off command's design and bench checks of the top with the
configuration's own runs. With ``BENCH_PLUSARGS=+metal_revision=1`` the same
copy fails ``registers`` with ``REVISION metal field reads 0 (0x00000200),
expected metal revision 1``.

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
and counted late, 10 must leave whole, ``LATE_COUNT`` must read 4 and 13 must
follow on its strobe. The readers reach 12 while the writer is still dropping
11, so this part needs the read control to declare a symbol late before the
writer takes it (specification, section Grid buffers, writer and readers).

Coverage
--------

The sign-off command counts the lines and branches of the RTL over the runs of
both benches, at each level. The channel is counted through its instance
``u_chan0`` in the top-level bench. ``restart`` is not among the runs counted.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - run
   * - top
     - 99.7%
     - 99.6%
     - runs/top_signoff_5.rst
   * - channel
     - passes
     - passes
     - runs/chan_signoff_5.rst

The channel's record gives its coverage check as passing without the
percentages. The exclusions stand in the sign-off configurations, each with its
reason.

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
- ``ultx_grid_writer`` line 82, a late decision in the command state. It needs
  the readers to reach a symbol in the few cycles between the writer taking it
  and the front end starting it.
- ``ultx_gearbox`` line 169, both arms. A trim never finds ``unfetched`` at 0 or
  below with a remainder, because the writer never fetches the beat that reaches
  into the next symbol while the readers can still find it unfinished.
- ``ultx_gearbox`` line 178, a push and a pop in one cycle with both beats held.
  It has not been shown whether the take decision allows it.
- ``ultx_regs`` line 181, the else arm of the precoder page test in the shadow
  write. No shadow write reaches it, since every other address is decoded before
  it. The read multiplexer has a line with the same text, so an exclusion would
  also remove covered points there.

Mutants
-------

The table gives the mutant checks of the fifth pass's sign-off runs. The
channel's draw is tested through the top's bench on ``u_chan0``.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
     - run
   * - top, all modules
     - 27 of 30
     - 26
     - runs/top_signoff_5.rst
   * - top, control logic
     - 19 of 20
     - 14
     - runs/top_signoff_5.rst
   * - channel, all modules
     - 28 of 30
     - 26
     - runs/chan_signoff_5.rst
   * - channel, control logic
     - 19 of 20
     - 14
     - runs/chan_signoff_5.rst

Two survivors of the previous draw are now caught. ``ultx_strobe`` with
``accepted_late`` always 0 (top 12) accepts a strobe two edges after an accepted
one, which ``strobes`` now sends. ``ultx_stall`` with the single-word term of
``word_ready`` stuck at 0 (channel 95) slows a channel whenever its input buffer
holds a single word, which ``ratio`` shows. With ``drain`` among the design's
runs, the top's draw at this revision catches 28 of 30 and 19 of 20, top 3
included (runs/top_drain_5.rst). On the present RTL the command's draw leaves
top 3, 4, 27 and 109. ``reset_core`` now catches 109 on a copy written by hand,
and the draw has not been run again since. The table gives each survivor and its
fate.

.. list-table::
   :header-rows: 1

   * - mutant
     - fate
   * - top 3, ``ultx_stall`` of ``u_chan0``: ``words_one`` stuck at 0 in
       ``words_one | word_incoming``
     - Judged equivalent at the specification's clock ratios. The channel then
       leaves a single buffered word until the next one arrives, when the FIFO's
       room or the replay held it in the cycle before. That happens only at a
       pause of the readers, which stop at a symbol boundary, and leaves the
       channel one advance behind until its next hold for FIFO room. The
       symbol that the lanes take next has by then left the IFFT, so the lag
       reaches a lane only if a FIFO runs dry, which the specification allows
       only below those ratios, and then it moves the sample at which the lane
       turns to zero, which the specification leaves open. It caught the earlier
       ``drain``, whose FIFOs ran dry (runs/top_drain_5.rst). A copy with the
       term removed in all four channels gave the same lane data and frame bits
       as the RTL on every ``smp_clk`` edge of ``drain``, ``early_flush`` and
       ``strobes`` at 941 and 1,150 ps, of ``stalls``, ``burst``,
       ``skip_count``, ``ctrl_restart``, ``reset_core`` and ``reset_smp`` at
       941 ps, and of ``ratio`` at 1,700, 1,790, 1,808 and 1,812 ps (the last
       fails on both alike). This is a check by simulation, not a proof.
   * - top 4, ``ultx_input_buffer`` of ``u_chan3``: ``entry_restart[7]``
       inverted
     - Equivalent for every input that the top can send. A restart flag is read
       only with a symbol's first word. A core reset clears the write pointer
       and the readers together, and every symbol has 4,096 words, so every
       first word lands in entry 0 and entry 7's flag is never read.
   * - top 27, ``ultx_gearbox``: the trim's value of ``tail_valid`` stuck at 0
     - Equivalent. A beat is taken at edge u only if ``s_axis_tready`` was
       registered with ``more_bits``, which is ``unfetched > 0`` after the take of
       edge u - 1. The begin cycle cannot break this, because ``fetch_enable``
       is low in the setup state, which lasts until the begin cycle ends, so
       no beat is taken in the begin cycle or the cycle after it. Every take
       therefore leaves ``unfetched`` at -63 or above, and a begin only raises
       it or sets it to 0 and up. At a trim ``tail_valid`` is then cleared by the
       first branch or, with ``unfetched`` from -63 to -1, by the second one,
       which is all the mutant does. Coverage agrees: the second branch's
       condition is never evaluated.
   * - top 109, ``ultx_read_control``: ``restart_armed`` stuck at 1
     - Caught by ``reset_core`` on a copy written by hand, and by
       ``restart``'s ten-edge trial, which the draw cannot run. With the
       mutant the read control decides symbol 0 and sends its marks while
       ``smp_rst_n`` is still low, once the writer has finished it, so the
       channels drop them and the restart moves to symbol 1. ``ctrl_restart``
       raised ``smp_rst_n`` within 2.5 ns of the ``CTRL`` write, before the
       writer could finish symbol 0, and a mark issued after the top's release
       always finds the channel out of reset.
   * - channel 23, ``ultx_sync`` of the drop request: first stage inverted
     - Equivalent. The request is the difference of two successive values of the
       synchronized toggle, and the inversion turns both, so the request is
       unchanged from the third cycle after power-up. Every reset lasts at least
       43 cycles, and the discard logic is held in its reset state throughout.
   * - channel 29, ``ultx_delay_ram_256x64``: ``ce_in`` stuck at 1
     - Equivalent. In a stalled cycle of the write phase the macro is written
       with the word and at the address that the next enabled cycle writes, since
       the buffer and the address change only when enabled, and no read comes in
       between. In a stalled cycle of the read phase it is read at the address
       of the next enabled read, and the capture register loads the macro output
       only in the cycle after an enabled read.
   * - channel 90, ``ultx_rotator``: the index register loaded in every cycle
     - Equivalent for every input that the top can send. In a stall the
       register takes the low seven bits of the next word's ``c``, which differ
       from the held word's only when its position ends in 11111. Its ``c`` is
       then 3,968 or more, outside the band from 464 to 3,631, so the top sends
       it as zero, and a zero word rotates to zero whatever the coefficient.
       A stale head word in an empty buffer gives the same bits, since its first
       flag can be set only at position 7, where ``c`` is 3,584 and its low seven
       bits are 0.
   * - channel 6, ``ultx_lane_tx``: ``head_first`` stuck at 0 in the
       ``sending`` branch of ``pop``, so a first word at the FIFO head is
       popped while a symbol is on the lane
     - Not equivalent, and not caught in the last draw. It acts only when a
       first word reaches the FIFO head while a symbol is on the lane. The one
       input known to do that, a strobe accepted two edges after an empty one
       whose symbol is then sent as zeros, is taken as empty by the strobe
       control. No run has been tried on a copy with this mutant

Four-state reset check
----------------------

``make xcheck`` simulates the top in Icarus with four-state values after both
resets at their minimum length of 41 ns, with idle inputs and no strobe. While a
reset is asserted ``s_axis_tready`` and ``reg_ack`` must be low. From 300
``core_clk`` cycles after the release and for 20,000 cycles more,
``s_axis_tready``, ``reg_ack`` and every ``fwd_clk`` must never be unknown, and
every lane must send 0 with its frame bit low. The bench writes ``COMMIT`` and
reads ``COMMIT``, ``STATUS`` and ``REVISION``, and ``reg_rdata`` must hold no
unknown bit when ``reg_ack`` rises. ``COMMIT`` must read 1 and ``STATUS`` 0. The
value of ``REVISION`` is left to ``registers``, because it changes with the metal
revision. ``make xcheck-selftest`` shows the check failing on a register block
whose read data has lost its reset.

Scan shift
----------

``make scan-shift`` writes each level's laid-out netlist from its database
(``SCAN_SHIFT_STAGE``, by default the final one), keeps the cells that can act
in shift mode (every flop's clock, scan enable and scan input, and the
forwarded clocks) and simulates them in Verilator with cell models generated
from the kit's slow Liberty and a clock gate model of the project's own
(``tb/scan/``). Shift mode holds ``test_mode`` and ``scan_en`` high and both
resets inactive. In the channel ``scan_clk`` drives both clock pins. At the top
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
     - 1,837, 1,838, 1,838 and 152
     - 24 s
   * - ``ultx_top``
     - 20 (16 through the channels, four of the top's own)
     - the channels' chains, 1,349, 1,350, 1,350 and 141 (the top's ``smp_clk``
       chain ends in the lane ports)
     - 45 s

The figures are those of the fifth pass's routed levels (runs/checks_5.rst), on
which every chain of both levels passes and every ``fwd_clk`` stays low.

``make scan-shift-selftest`` shows the check failing on a missing database, a
cut simulation record and a channel netlist with one scan input rewired (chain
0 then reads 1,832), and passing on a netlist with about 7,000 extra buffers in
clock and scan paths. The simulation is two-state, so an undriven input shows
as a constant rather than X.

Not covered
-----------

- ``restart`` is not part of the sign-off command's checks. CI runs it
  (``ci-restart``).
- ``ratio`` checks the channels' rate with idle symbols, whose samples are zero.
  At 1.808 ns the writer cannot keep up with armed symbols, so the data path is
  not compared at that period.
- The ratio sweeps start every run with the same phase of the two clocks. The
  passes at 1,814 and 1,815 ps show that the phase moves the limit by a few
  picoseconds.
- A FIFO can run dry in mid-symbol only when the core side falls behind the
  lanes, at a clock ratio below those of the section Core clock ratio or while
  ``core_clk`` stops. ``stalls`` checks the rule with a 150 ns stop of
  ``core_clk`` (section Stalls); no run checks it at a steady low ratio, because
  the sweeps report such a symbol as a failure.
- A shadow write in the exact cycle of the swap is reached only by stepping the
  write across the slot-1 swap in ``burst``. The run records which writes were
  dropped and which were kept, but does not force a write into that one cycle.
- Gate-level runs of the bench belong to the sign-off command and are reported
  with its runs in ``runs/``. The second bench's runs are not among them.
- ``drain`` and the present ``reset_core`` have not yet run on the netlists.
- ``empty_then_ready`` places its strobes on a fixed edge. The sign-off builds
  cannot read the lane flops, so there a change of the channels' timing would
  move the strobes off the edge on which every lane first shows ready, and the
  run would pass without reaching the case. Only the build with
  ``ULTX_BENCH_PROBES`` (``run_bench.sh``) checks the edge.
