Bioko-ULTX specification
========================

Bioko-ULTX is the NR uplink shared-channel transmit chain of an FR2 fixed-wireless
modem. It takes the codeword bits of one 400 MHz CP-OFDM carrier at 120 kHz
subcarrier spacing on a 64-bit AXI4-Stream and sends four antenna streams of
491.52 Msps time-domain samples on four source-synchronous lanes. It is built in
ASAP7 as one top level, ``ultx_top``, that holds four copies of a hardened channel
partition, ``ultx_chan`` (instances ``u_chan0`` to ``u_chan3``), and four lane
ports, ``ultx_lane_port`` (instances ``u_lane_port0`` to ``u_lane_port3``), which
send the lanes from the top's own clock tree. The ports and registers are given
in the interface description. This document gives the function of every unit
exactly enough for the reference model in ``model/`` to be bit-exact with the
RTL.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - planned cells
     - synthesized cells
     - macros
   * - top
     - ``ultx_top``
     - 1
     - 16,000
     - 36,043
     - 8 x ``fakeram7_2048x39``
   * - channel
     - ``ultx_chan``
     - 4
     - 26,000
     - 51,742
     - 4 x ``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_128x64``,
       2 x ``fakeregfile_64x64``, 2 x ``fakeregfile_32x46``

The planned sizes were estimates. The synthesized sizes, which replace them, are
those of the fifth pass's synthesis of the RTL with the lane ports and restart
marks (runs/top_signoff_5.rst, runs/chan_signoff_5.rst). The block has about
243,000 synthesized cells in all. Six exact complex multipliers take about half
of each channel, and the precoder's 32 products a cycle about 40% of the top,
after its normalization was moved behind the sums. M stays at 8, because the top
is over its planned size at M = 8 and M = 7 misses the rate.

Outlines
--------

The outlines are fixed at RTL freeze. Each is derived in the floorplan document
from the synthesized area, the growth seen at placement and the macros, for 52%
utilization (standard cells and SRAMs over the core less the partitions) and an
aspect ratio near 1.3:1.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - utilization, target and fifth pass
     - aspect ratio
   * - ``ultx_chan``
     - 193.752 x 150.120
     - 191.592 x 147.960, from (1.080, 1.080)
     - 52%, 54.2%
     - 1.291:1
   * - ``ultx_top``
     - 490.698 x 365.580
     - 488.538 x 363.420, from (1.080, 1.080)
     - 52%, 54.4%
     - 1.342:1

The fifth pass's utilizations are those of the flat checks on the routed levels
(runs/checks_5.rst), the top's on release 1.1's outline of 499.176 x 359.370 um.
The top is wider than 1.3:1 because the two rows of grid macros and the 2 x 2
array of channels fix its width (floorplan document, section Top).

Rates
-----

The carrier has 264 resource blocks, or 3,168 subcarriers, and the IFFT has 4,096
points at 491.52 Msps. A symbol has 4,096 + 288 = 4,384 samples. Symbol 0 of every
slot whose number is a multiple of 4 has a 544-sample prefix and 4,640 samples
(TS 38.211, section 5.3.1, with 16 kappa samples of extra prefix every 0.5 ms).
A slot has 14 symbols and a frame 80 slots.

A 4,384-sample symbol lasts 8.919 us, which is 9,477 ``core_clk`` cycles. The top
precodes one subcarrier every two cycles (M = 8 complex multipliers), so it writes
one symbol of 3,168 subcarriers in 6,336 cycles.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 0.941 ns
     - register block, sequencer, stream input, mapping, precoder, grid, readers,
       channel input buffer, rotator, IFFT, prefix replay, FIFO write side
   * - ``smp_clk``
     - 2.034 ns
     - strobe control and lane ports (top), FIFO read side and lane transmitter
       (channel)
   * - ``fwd_clk0`` to ``fwd_clk3``
     - 2.034 ns
     - ``smp_clk`` inverted by each lane port, one output per lane
   * - ``scan_clk``
     - 5.0 ns
     - every scan flop in shift mode

``core_clk`` and ``smp_clk`` are asynchronous. Every signal that passes between them
goes through a two-stage synchronizer (``ultx_sync``) or through the crossing FIFO.

Modes
-----

In functional mode ``test_mode`` and ``scan_en`` are 0. In shift mode both are 1.
A clock mux at each clock root in ``ultx_top`` then passes ``scan_clk`` to the
``core_clk`` and ``smp_clk`` trees of the top and of every channel, and each
``fwd_clk`` output is held low. The channel's own shift-mode constraints define
``scan_clk`` on its ``core_clk`` and ``smp_clk`` ports.

Resets
------

``core_rst_n`` and ``smp_rst_n`` are active low and asynchronous. Each level has
one reset synchronizer (``ultx_reset_sync``, two flops with asynchronous clear)
for each domain, so the reset is asserted at once and released on the second
rising edge of the domain's clock. Every other flop has a synchronous reset or
none. Datapath registers whose contents are never used before a valid flag
reaches them have no reset.

The internal reset of each domain is the OR of its own reset and the other
domain's reset seen through a synchronizer, for the logic that touches a crossing.
The table gives what each reset clears.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``core_rst_n`` alone
     - every register, the sequencer, the writer, the readers, the channel input
       buffers, the IFFT framing, the prefix replay, both sides of each crossing
       FIFO, every lane transmitter, the strobe control and the lane ports
     - nothing
   * - ``smp_rst_n`` alone
     - the strobe control, every lane transmitter, the lane ports and both sides
       of each crossing FIFO
     - registers, counters, sequencer, grid and IFFT state

Every reset is followed by a restart, in which the four channels resume on one
symbol that the top chooses. After either of its resets a channel writes nothing
into its FIFO until that symbol reaches its output stage. The grid readers and
the crossing FIFO give the rules.

An ``smp_rst_n`` assertion that begins while the core domain is out of reset
sets ``STATUS.smp_reset``. The top's core domain sees ``smp_rst_n`` through a
reset synchronizer of its own. The bit is set on a ``core_clk`` edge at which the
core domain's synchronized reset is released, the synchronized ``smp_rst_n`` is
asserted, and the synchronized ``smp_rst_n`` was released at the edge before. A
core reset makes that earlier value read as asserted until the synchronized
``smp_rst_n`` is next seen released. The bit is therefore not set when both
resets are asserted together at power-on, nor when ``smp_rst_n`` is released
after ``core_rst_n``. When ``smp_rst_n`` is asserted shortly before
``core_rst_n``, the bit is set until the core reset clears it. Writing
``STATUS`` does not clear the bit. Only a core reset does.

While ``STATUS.smp_reset`` is set, the strobe control accepts no strobe and
counts no early or empty strobe, so every lane stays idle with data and frame at
0, the lanes stay unlocked and ``STATUS.locked`` reads 0. The bit reaches the
strobe control through a two-stage ``smp_clk`` synchronizer, which is settled
long before the top's ``smp_clk`` reset ends. To send again, the host asserts
``core_rst_n`` and then writes ``CTRL`` as after any core reset.

Each reset must be held low for at least 41 ns, which is 20 ``smp_clk`` cycles and
43 ``core_clk`` cycles. That covers the two-stage synchronizers of both domains,
the other domain's synchronized copy, one more edge of every synchronous reset
and the crossing of ``STATUS.smp_reset`` into the ``smp_clk`` domain. While a
domain is in reset its ready and acknowledge outputs are low (``s_axis_tready``,
``reg_ack``, ``gin_credit``), because each is gated by that domain's
asynchronously asserted reset, and no port accepts a transfer. A strobe is not
accepted while the ``smp_clk`` domain of the top or of a channel is in reset.
After a core reset the host must write ``CTRL`` again.

Top level
---------

Register block
~~~~~~~~~~~~~~

The register port is a four-phase handshake without a clock. ``reg_req`` passes a
two-stage synchronizer. On the first ``core_clk`` edge at which the synchronized
request is seen high while the previous one was low, the block takes
``reg_addr``, ``reg_wr`` and ``reg_wdata`` into capture registers, which the host
has held stable for at least 1 ns before ``reg_req`` rose. The access takes place
in the next cycle. ``reg_rdata`` is registered one cycle after the access and
``reg_ack`` rises one cycle after that, so read data is stable at least one
``core_clk`` cycle before the acknowledge. ``reg_ack`` falls one cycle after the
synchronized request is seen low. With the synchronizer's phase and both 800 ps
pin budgets, ``reg_ack`` rises at the pin at most eight ``core_clk`` cycles after
``reg_req`` rises there, and falls at most six cycles after ``reg_req`` falls.

The synchronizer's previous-value flop has no reset and follows the synchronized
request through a core reset, so a request that is already high when the reset
ends is not taken as rising. The capture registers keep their values, no access
takes place, and ``reg_ack`` rises on the first edge after the core domain's
reset is released, so that the host can end the handshake. A request seen rising
on the release edge or later is served as usual.

The per-slot settings (modulation, layers, identities, allocation, DMRS map and
the 16 precoder coefficients) are written to a shadow copy. Writing 1 to
``COMMIT`` arms a swap. At the next slot boundary of the sequencer the shadow copy
is copied to the active copy and the slot is armed, and ``COMMIT`` then reads 0.
A shadow write while the swap is armed, including in the cycle of the swap, is
acknowledged, discarded and sets ``STATUS.shadow_dropped``. A ``COMMIT`` write in
the cycle of the swap arms the swap again, for the following slot.

``REVISION`` tells which masks a die was made with. The base revision is fixed
by the base layers and changes only with them. The metal revision is raised by
each metal-only change, which leaves the base layers as they are. Each of the 16
bits comes from its own tie cell (``ultx_tie``, instances ``u_revision_bit0`` to
``u_revision_bit15`` in ``u_regs``), placed beside the register block and kept
through synthesis and timing repair. A metal-only change sets a bit by
connecting that bit of the read mux to a driver of the other value, such as a
spare cell or another tie cell, and moves no cell.

Symbol sequencer
~~~~~~~~~~~~~~~~

Writing 1 to ``CTRL.enable`` starts the sequencer at slot 0, symbol 0. The enable
stays set until the next core reset. Writing 0 has no effect, and a write of 1
after the start changes nothing. Once started
the sequencer issues one symbol after another without a gap. Each symbol has a
running count ``s`` (from 0 at the start), a slot number ``n_s`` (0 to 79), a
symbol index ``l`` (0 to 13) and these flags:

- long prefix, when ``n_s mod 4 = 0`` and ``l = 0``;
- armed, when the swap took place at the boundary of its slot;
- DMRS, when its slot is armed and bit ``l`` of the active ``DMRS_MAP`` is set;
- data, when its slot is armed, it is not a DMRS symbol and the allocation has at
  least one resource block.

The slot boundary is the moment at which the writer takes symbol 0 of a slot.
A symbol of a slot that is not armed is idle, and all its subcarriers are zero.
Its prefix length still follows ``n_s`` and ``l``.

Stream input and scrambling
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each armed slot takes its codeword from the stream. The codeword has
``N_bits = N_data x 12 x n_rb x L x Q_m`` bits, where ``N_data`` is the number of
data symbols of the slot, ``n_rb`` the allocated resource blocks, ``L`` the layers
and ``Q_m`` the bits per symbol. Bit ``t`` of beat ``j`` of the slot is codeword
bit ``b(64 j + t)``. The slot takes ``ceil(N_bits / 64)`` beats, the last with
``s_axis_tlast`` set, and the bits of the last beat beyond ``N_bits`` are
ignored. A beat whose ``s_axis_tlast`` differs from that rule sets
``STATUS.framing`` and is otherwise used as if it followed the rule. The stream
is taken only while a data symbol is being written or dropped, so
``s_axis_tready`` is low otherwise.

The scrambled bits are ``b~(i) = b(i) XOR c(i)`` with the Gold sequence ``c`` of
TS 38.211, section 5.2.1, initialized at the first bit of each slot with
``c_init = n_RNTI x 2^15 + n_ID`` (section 6.3.1.1, one codeword, no UCI).

Modulation and layer mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Symbol ``d(i)`` takes bits ``b~(Q_m i)`` to ``b~(Q_m i + Q_m - 1)`` as ``b0`` to
``b(Q_m-1)`` in the formulas of TS 38.211, section 5.1 (QPSK, 16QAM, 64QAM and
256QAM). Each formula gives an odd integer level ``a`` on each axis (at most 15 in
magnitude) and a normalization ``sqrt(2)``, ``sqrt(10)``, ``sqrt(42)`` or
``sqrt(170)``. The mapper passes the levels on, and the precoder applies the
normalization once, after its sums.

Layer ``l`` of data resource element ``i`` carries ``d(L i + l)``, as in section
6.3.1.3. Layers ``L`` to 3 are zero.

Resource mapping and DMRS
~~~~~~~~~~~~~~~~~~~~~~~~~

The allocation is ``n_rb`` resource blocks from ``rb_start``, so subcarriers ``k``
from ``12 rb_start`` to ``12 (rb_start + n_rb) - 1``. The carrier's subcarrier 0 is
subcarrier 0 of common resource block 0. Data resource elements are counted in
increasing ``k`` within a symbol and in increasing ``l`` across the slot, as in
section 6.3.1.6. Subcarriers outside the allocation are zero.

A DMRS symbol carries no data, because two CDM groups without data are assumed.
DMRS is configuration type 1, single symbol, ports 0 to ``L - 1`` (section
6.4.1.1). Layer ``l`` uses port ``l`` with CDM group ``lambda = l / 2`` (integer
division), offset ``Delta = lambda`` and ``w_f(k') = (-1)^(k' l)``, with
``w_t = 1``. On an allocated subcarrier ``k`` with ``k mod 2 = Delta``, layer ``l``
carries the levels ``w_f(k') x (1 - 2 c(2m))`` and ``w_f(k') x (1 - 2 c(2m + 1))``,
where ``m = floor(k / 2)`` and
``k' = m mod 2``. Every other layer value of a DMRS symbol is zero. This is
``beta x r(m)`` with ``r(m) = ((1 - 2 c(2m)) + j (1 - 2 c(2m + 1))) / sqrt(2)``, and
the Gold sequence is initialized for each DMRS symbol with
``c_init = (2^17 (14 n_s + l + 1)(2 N_ID + 1) + 2 N_ID + n_SCID) mod 2^31``
(section 6.4.1.1.1 as in the first release of TS 38.211, one sequence for both
CDM groups). ``beta`` is ``sqrt(2)``, the 3 dB boost for two CDM groups without
data (TS 38.214, section 6.2.2), so a DMRS value has level 1 or -1 on each axis
and needs no normalization.

Precoder
~~~~~~~~

The precoder computes the value of antenna ``p`` from the four layer levels
``x_l`` and the active coefficients ``W[p][l]`` (16-bit two's complement real and
imaginary parts, 1.0 = 16384)::

   re = sum over l of (W_re x_re - W_im x_im)
   im = sum over l of (W_re x_im + W_im x_re)
   y_re = sat16((re x S + 32768) >> 16)
   y_im = sat16((im x S + 32768) >> 16)

The scale ``S`` is 65536 divided by the normalization and rounded to the nearest
integer for a data symbol, so 46341, 20724,
10112 or 5026 from QPSK to 256QAM, and 65536 for a DMRS symbol. Applying it after
the sums keeps the per-subcarrier products to a 16-bit coefficient times a 5-bit
level, and one full multiplication remains for each output axis.

``>>`` is an arithmetic shift, which rounds towards minus infinity, and ``sat16``
limits to -32768 to 32767. The sums are exact. A codebook precoder and a
non-codebook precoder are both written as coefficients. The precoder has M = 8
complex multipliers of coefficient by level and takes two cycles a subcarrier
(antennas 0 and 1, then 2 and 3). M is a parameter of ``ultx_top``, and only 8 is
built (see Levels and sizes).

Grid buffers, writer and readers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is stored at the centred index ``c = k + 464``, so ``c`` runs from 464 to
3631. Each antenna has two ``fakeram7_2048x39`` macros that hold one symbol of
4,096 words, with I in bits 15:0, Q in bits 31:16 and bits 38:32 at 0. Word
address ``a`` (12 bits) is in bank ``a[0] XOR a[11]`` at row ``a[11:1]``.

Symbols alternate address maps by the parity of their count ``s``. An even symbol
stores ``c`` at address ``c``, and its reader reads position ``p`` at address
``bitrev12(p)``. An odd symbol stores ``c`` at ``bitrev12(c)``, and its reader
reads position ``p`` at address ``p``. Either way the reader sends
``c = bitrev12(p)`` at position ``p``, and the word that it frees at position
``p`` is the one that the next symbol's writer needs for ``c = p``.

The writer writes every ``c`` from 464 to 3631 of a symbol in increasing order, with
zero outside the allocation. It writes ``c`` of symbol ``w`` only when every reader
is on symbol ``w - 1`` beyond position ``c``, or on a later symbol. An idle symbol is
finished at once and writes nothing. A reader has priority on its bank, and the
writer holds two words for each antenna.

Each reader sends the 4,096 positions of a symbol in order, one a cycle while it
has credit. It sends zero for every ``c`` outside 464 to 3631, and for every
position of an idle or late symbol, without a macro access.

When the first reader reaches position 0 of symbol ``w``:

- if the writer has finished ``w``, every reader sends it;
- if it has not and the lanes are locked, ``w`` is late. Every reader sends it as
  zeros, ``LATE_COUNT`` counts it, ``STATUS.late`` is set, and the writer drops
  the rest of it, taking its remaining stream bits without writing them;
- if it has not and the lanes are unlocked, every reader waits for the writer.

A symbol that the writer has not yet taken is unfinished, even an idle one, so
with the lanes locked the readers run ahead of the writer, which drops each of
them when it takes it. The read control counts these symbols, and when the count
would pass 1,148 it falls by 1,120, one frame of 80 slots. At most 28 of them can
carry stream data (the rest of the writer's armed slot and one slot armed by
``COMMIT``), every other one is idle and is taken in one cycle, and a frame leaves
the symbol count mod 4, the slot, the symbol index and the long-prefix phase as
they are. So the readers never wait while the lanes are locked, and the writer
still ends on the symbol that the readers are on.

The lanes are unlocked after a reset until a strobe is accepted, and after an
early strobe from the first cycle in which no lane is busy until the next strobe
that is accepted or empty. Waiting keeps the second symbol after a start, when
nothing yet slows the readers, and the symbols around an early strobe.

Restart
~~~~~~~

Each channel has its own reset synchronizers and its own crossing of the FIFO's
head flag, so two channels can see one reset release, or one symbol, a cycle
apart. If that cycle carries a symbol boundary, two channels would restart a
symbol apart and stay so. The top therefore chooses the symbol on which all four
channels restart and marks it on every read bus. A restart mark is one
``core_clk`` cycle with ``gin_first`` high and ``gin_valid`` low.

A restart becomes pending in the read control whenever one of the top's two
synchronized resets in the ``core_clk`` domain (``core_rst_n``, and
``smp_rst_n`` seen through its own synchronizer) is asserted. The read control
takes no decision until both have been released for at least 4 ``core_clk``
cycles, and the next symbol that it then issues to the readers is the restart
symbol, so after a core reset it is symbol 0 however early ``CTRL`` is written.
Each reader that starts the restart symbol holds at position 0 and sends
nothing. When all four readers hold there, each with at least one credit, every
reader sends one mark on its bus, and in the next cycle it sends the symbol's
first word. So the four marks are on the four buses in the same cycle, for the
same symbol, each in the cycle before that symbol's first word. The restart is
then complete. If ``smp_rst_n`` is asserted again while the readers hold, they
go on holding, and the marks leave only when both resets have again been
released for 4 cycles. A core reset clears the readers, and the restart begins
again. A mark reaches a channel's pins at least 7 ``core_clk`` cycles after
those 4 cycles, while a channel's own reset synchronizers release within one
cycle of the top's, so every channel is out of reset when its mark arrives.

Strobe control
~~~~~~~~~~~~~~

``ultx_strobe`` in the top's ``smp_clk`` domain makes one decision for all four
lanes at each strobe. Edge ``E`` samples ``sym_strobe`` at the pin. In the next
cycle the decision uses each channel's ``lane_busy`` and ``lane_ready``:

- if any lane is busy the strobe is early. It is ignored, counted in
  ``EARLY_COUNT``, sets ``STATUS.early`` and skips one symbol;
- otherwise, if every lane is ready and no skip from edge ``E - 1`` or
  ``E - 2`` is still on its way to the channels, the strobe is accepted. Edge
  ``E + 1`` sends ``sym_strobe`` to every channel and the lanes are locked;
- otherwise the strobe finds no symbol and the lanes stay idle. After the first
  accepted strobe since a reset, it is counted in ``UNDERRUN_COUNT``, sets
  ``STATUS.underrun``, skips one symbol and locks the lanes. Before it, nothing
  is counted.

A skip sends ``sym_skip`` to every channel on edge ``E + 1``, and an early
strobe unlocks the lanes once no lane is busy. A channel's ``lane_ready`` and
``lane_busy`` show a skip, like an accepted strobe, only from edge ``E + 3``, so
the two strobes after either are decided without the lane flops. Each channel then drops the next
symbol whose first word reaches the head of its FIFO after the current symbol.
The first accepted strobe after the start carries slot 0, symbol 0. From there,
strobe ``n`` sends symbol ``n`` or is idle, because every early or empty strobe
drops exactly one symbol. After a skip, strobes can find no symbol until every
channel has dropped its symbols and holds the next one, and each such strobe
drops one more symbol.

While ``STATUS.smp_reset`` is set, a strobe sampled at edge ``E`` is ignored
entirely. It is neither accepted nor counted, sends neither ``sym_strobe`` nor
``sym_skip``, and leaves the lanes unlocked.

Lane ports
~~~~~~~~~~

Each lane leaves the top through a lane port, ``ultx_lane_port`` (instances
``u_lane_port0`` to ``u_lane_port3``). The port holds the lane's output register
of 32 data bits and the frame bit, clocked by the top's ``smp_clk`` root after its
clock mux. It loads the channel's ``lane_data`` and ``lane_frame`` on every edge,
so a sample that the channel's lane register loads on edge ``k`` is at the top's
pins from edge ``k + 1``. No other register lies between the lane port and the
pins. The register is reset synchronously by the top's ``smp_clk`` reset, which
either reset pin asserts, so the lane pins read 0 in reset.

``fwd_clkN`` is the lane port's clock inverted through one gate, the wrapper
``ultx_clock_forward``, which holds it low while ``test_mode`` is 1. Data and frame
therefore change at the ``fwd_clk`` falling edge and are captured on its rising
edge. The RTL adds no delay to the forwarded clock. The flow adds any fixed delay
cells ahead of the gate and places the unit (see clock trees and power).

Channel
-------

The channel processes one symbol of 4,096 input words, in bit-reversed order of
``c``, into 4,096 + Ncp output samples. It is stalled by a full crossing FIFO, an
empty input buffer or the prefix replay.

Input buffer
~~~~~~~~~~~~

Each word on the read bus (``gin_valid``) goes into an eight-word buffer. The
channel returns one ``gin_credit`` pulse for each word that the rotator takes, and
the reader starts with eight credits after reset.

A restart mark on the bus (``gin_first`` high, ``gin_valid`` low) is held and
attached to the next first word. The flag then travels with its symbol through the
rotator and the IFFT to the output stage, as the long-prefix flag does. Either
reset of the channel clears the held mark and the flags of the symbols in flight,
so a mark sent before a reset never counts after it.

Rotator
~~~~~~~

The rotator multiplies the word of index ``c`` by ``exp(-j 2 pi c Ncp / 4096)``,
with ``Ncp`` of its symbol (288 or 544, from ``gin_long_cp``). The phase index
``q = (c x Ncp) mod 4096`` is a multiple of 32. The coefficient is::

   w_re = floor(cos(2 pi q / 4096) x 16384 + 0.5)
   w_im = floor(-sin(2 pi q / 4096) x 16384 + 0.5)

and the product of a word ``a + j b`` is::

   re = w_re a - w_im b
   im = w_re b + w_im a
   y_re = sat16((re + 8192) >> 14)
   y_im = sat16((im + 8192) >> 14)

This delays the IFFT output by Ncp samples, so the
prefix comes out first. Using ``c`` in place of the IFFT bin ``c + 2048`` changes
the phase by ``pi x Ncp``, which is a whole number of turns.

IFFT
~~~~

The IFFT is a 4,096-point radix-2 squared single-path delay-feedback pipeline,
decimation in time, with bit-reversed input and natural-order output. It computes
``x[n] = sum over c of X[c] exp(+j 2 pi c n / 4096)`` scaled by 1/4096, in 12
butterfly stages grouped in six pairs ``t = 1`` to 6. Let ``A[p]`` be the input at
position ``p``. Pair ``t`` works on blocks of ``4 Q`` consecutive positions with
``Q = 4^(t - 1)``. In each block the position ``u Q + i`` (``u`` in 0 to 3, ``i``
in 0 to Q - 1) holds ``v0``, ``v1``, ``v2`` or ``v3`` for ``u`` = 0, 1, 2 or 3.

1. Twiddle (pairs 2 to 6). ``v1``, ``v2`` and ``v3`` are replaced by their products
   with ``W^(2i)``, ``W^i`` and ``W^(3i)``, where ``W^e = exp(+j 2 pi e / (4 Q))``.
   The coefficient is ``floor(cos x 16384 + 0.5)`` and ``floor(sin x 16384 + 0.5)``,
   and the product is formed and rounded as the rotator's. ``v0`` is not
   multiplied. Pair 1 has no multiplier.
2. First butterfly, span Q: ``s0 = (v0 + v1) >> 1``, ``s1 = (v0 - v1) >> 1``,
   ``s2 = (v2 + v3) >> 1``, ``s3 = (v2 - v3) >> 1``.
3. Second butterfly, span 2Q: position ``i`` takes ``(s0 + s2) >> 1``, position
   ``2Q + i`` takes ``(s0 - s2) >> 1``, position ``Q + i`` takes ``(s1 + j s3) >> 1``
   and position ``3Q + i`` takes ``(s1 - j s3) >> 1``, where ``s1 + j s3`` is
   ``(s1_re - s3_im) + j (s1_im + s3_re)``.

The results go back to the same positions, and ``x[n]`` is at position ``n`` after
pair 6. Every ``>> 1`` is arithmetic on the exact 17-bit sum, so no stage can
overflow. The delay lines are 1, 2, 4 and so on to 2048 samples, with 16-bit I
and Q in each.

The channel output sample ``m`` (0 to 4095) is the IFFT output at position ``m``
of the rotated input, negated on both axes when ``m`` is odd. Negation of -32768
gives 32767. The negation undoes the centred index, since
``exp(j 2 pi (c + 2048) n / 4096) = (-1)^n exp(j 2 pi c n / 4096)``.

Prefix replay
~~~~~~~~~~~~~

The replay stores output samples 0 to Ncp - 1 of each symbol in a
``fakeram_256x128`` and sends them again after sample 4095, while the IFFT holds.
So each symbol leaves the channel as samples 0 to 4095 and then 0 to Ncp - 1,
which is its prefix and then its whole body.

Crossing FIFO
~~~~~~~~~~~~~

A ``fakeregfile_32x46`` written on ``core_clk`` and read on ``smp_clk`` carries each
sample (bits 31:0, I low), a first-word bit (32) and the long-prefix bit (33).
Gray-coded pointers cross through synchronizers. The IFFT is stalled when the
write side's count is within four words of full. Either reset clears both
pointers.

After either reset a restart is pending in the channel. The core side then writes
nothing into the FIFO until the first sample of the first symbol that carries a
restart mark, and from that sample on it writes as usual and the restart ends. A
marked symbol that reaches the output stage while no restart is pending is written
like any other, so marks seen while no restart is pending are ignored. After a
skip (see lane transmitter) the core side discards the rest of the symbol that it
is writing, and writes again from the next symbol's first sample. The FIFO does
not stall the IFFT while the core side discards.

Lane transmitter
~~~~~~~~~~~~~~~~

The transmitter sends one whole symbol per accepted strobe. The channel's
``sym_strobe`` input is driven by edge ``E + 1`` of the top's strobe control. The
channel's lane register loads the first prefix sample on edge ``E + 5``, and the
lane port sends it from edge ``E + 6``, six ``smp_clk`` rising edges after the edge
that sampled the strobe at the top's pin, with ``lane_frame`` high for that sample
only. The other samples follow on each edge. Between symbols ``lane_data`` and
``lane_frame`` are 0.

``lane_busy`` is high at edge ``E`` when the current symbol's last sample leaves
the top's pins after edge ``E + 5``, that is, when the channel's lane register
loads it after edge ``E + 4``. ``lane_ready`` is high at edge ``E`` when
``lane_busy`` is low and the next symbol's first word can leave the top's pins on
edge ``E + 6``. So strobes one symbol length ``L`` apart give back-to-back
symbols, a strobe ``L + 1`` after the last one leaves one idle sample between
them, and one ``L - 1`` after it is early.

While no symbol is being sent, a word at the head of the FIFO that is not a
first word is discarded. A ``sym_skip`` input adds one to a count of symbols to
drop. When the first word of a symbol reaches the head after the current symbol
and the count is not zero, the count falls by one, the symbol is discarded and
the core side is told to discard its rest. The count holds up to 65,535 skips,
and a skip beyond that is lost, so at no time may more than 65,535 early and
empty strobes wait for their symbols to be dropped. A stream pause of any length
adds at most one skip, that of the empty strobe that locks the lanes, because
the readers never wait while the lanes are locked. Only strobes that come faster
than symbols leave the channels can approach the limit.

A strobe is accepted once every lane can send the next symbol's first word on
edge ``E + 6`` (``lane_ready``), and the rest of that symbol then leaves whole
at the rated clocks, whatever the stream does. The IFFT lets the last samples of
a symbol out only as the symbol after next enters, so this holds because the
lanes stay locked until no lane is busy and the readers keep the IFFT fed, with
late symbols if need be. If the FIFO runs empty during a symbol all the same, at
a clock ratio below those given in Stall control, the missing samples are sent
as zero, and later words of that symbol are discarded.

Stall control
~~~~~~~~~~~~~

The IFFT, the rotator and the replay move one sample for each enabled cycle. The
enable is computed from registered flags only (FIFO count, input buffer not empty,
replay state, discard state) and registered again in one copy for each IFFT
stage, placed by the stage, which drives that stage's clock gates and macro
enables. No macro is accessed while its stage is stalled. A single-port delay line
reads and writes a wide word on alternate accesses, so it moves one sample for
every enabled cycle.

The nominal ratio of the ``core_clk`` frequency to the ``smp_clk`` frequency is
2.16. A channel sustains the lane rate with back-to-back strobes at a lower
ratio, and with armed slots the top's writer sets the limit, because it takes
6,336 cycles for every symbol whatever the allocation. The lowest ratios
measured, and the period at which the bench run ``ratio`` holds the channels,
are given in the verification document, section Core clock ratio.

Clock trees and power
---------------------

.. list-table::
   :header-rows: 1

   * - tree
     - limit
     - plan, slow corner with OCV
   * - ``core_clk`` insertion, top pin to every register and memory clock pin of
       both levels
     - 600 ps
     - 500 ps: 200 ps from the top's pin to each channel's clock pin (the four
       within 15 ps), and 280 ps mean behind the channel's pin
   * - ``core_clk`` skew, flat across both levels
     - 100 ps
     - 90 ps, of which 50 ps inside a channel
   * - ``smp_clk`` insertion, top pin to every leaf
     - 600 ps
     - 400 ps to the lane ports' leaf group
   * - ``smp_clk`` skew in each channel
     - 80 ps
     -
   * - ``fwd_clk0`` to ``fwd_clk3`` at the pins
     - 150 ps apart
     - about 20 ps, from four leaves of one point of the tree

Port budgets count from the mean arrival of the registers' clocks, not from the
clock pin, because the chip balances its own tree to the block's mean
insertion. Insertion therefore costs nothing at a port. What counts at the stream
port is how far its launch and capture flops lie from that mean, which the skew
budget bounds. With 25 ps of uncertainty and about 85 ps of clock-to-output and
setup, a stage inside the channel keeps 941 - 25 - 85 - 50 = about 780 ps for
logic and wire, and a path between the top and a channel 941 - 25 - 85 - 90 =
about 740 ps. Both are above the 760 ps and 700 ps to which the RTL is pipelined.
One path is the exception. The gearbox's symbol size (``symbol_bits``) is the
product of the slot settings alone, the number of resource blocks times 12 times
the bits per resource element, and it takes about 940 ps. The settings change
only at a slot swap, and the gearbox first reads the size when the frontend's
setup ends, at least six cycles after the swap. The path into ``symbol_bits`` therefore has two cycles in
the functional constraints, and the bench asserts on every run that the gearbox
begins no symbol within six cycles of a change of the settings.

The ``core_clk`` mux stands at its pin. From there a trunk of large buffers on
the upper layers, with double width and spacing, runs along the corridor and taps
each channel's clock pin at equal delay. In the channel the clock gates stand at
one level near the root, every gated branch has the same number of levels, and
the memory clock pins are balanced with the flops. The top's own registers are
balanced to the mean arrival of the channel's registers, which the channel's
timing view gives; the tree stage allows for the drift that the routed wires
add. SRAM clock pins are taken off the macro tree and joined to the
register tree after the tree is built. These rules answer the third routed pass,
whose ``core_clk`` insertion was 814 ps and flat skew 268 ps at the slow corner
(runs/checks_3.rst, design review row P2).

``smp_clk`` keeps its limits from its east pin. Its mux stands at the pin, and
the top's tree reaches the lane ports' leaf group at one point near the
corridor's east end and each channel's clock pin by a branch of its own.
In the channel the stock tree builder makes ``smp_clk`` down to the registers
and to the crossing FIFO's two clock gates. Each gate drives the 34 registers
of its word through leaf buffers grouped by place, so that they sit one buffer
below the gate wherever the placer spreads them.

The four lane ports stand together within about 20 um of the lane pins at the
corridor's east end, on one ``smp_clk`` leaf group reached at one point of the
top's tree. Each ``fwd_clk`` gate takes its clock from the same leaf as its
lane's flops, so data and forwarded clock share the tree down to the leaf buffer.
The window at the pins is -62 to +10 ps around the ``fwd_clk`` falling edge,
because the requirement's 70 ps is reduced by the 60 ps setup and 8 ps hold
uncertainty of ``smp_clk``. From the lane leaf buffer, the data path (flop and
port buffer) and the clock path (gate, any fixed delay and port buffer) are each
at most 150 ps at the slow corner, so 5% OCV puts one bit's early and late
changes at most 30 ps apart. The 34 bits of a lane lie within 10 ps of each
other. Data is centred about 26 ps before the ``fwd_clk`` falling edge, which
leaves at least 10 ps of the window on each side. Fixed delay cells ahead of the
gate are added by the flow only where the data needs centring. The output
buffers are the same cell on every bit. Because the four leaves come from one
point, the four ``fwd_clk`` lie within about 20 ps of each other.

The lane ports replace the channel's own lane flops and ``fwd_clk`` gate, with
which no setting could close the window (design review row P1). The channel has
no ``fwd_clk`` and no lane window. Its ``lane_data`` and
``lane_frame`` outputs are ordinary ``smp_clk`` outputs, and the path from the
channel's lane register to the lane port is an ``smp_clk`` path of one period
(2,034 ps) across the boundary, with an output budget in the channel's
constraints derived from the top's wire to the lane port.

In shift mode ``scan_clk`` drives both trees of both levels. It enters at the
west edge and also reaches the ``smp_clk`` mux at the east pin, about 500 um
away, so a channel's ``smp_clk`` pin sees it about 200 ps after its ``core_clk``
pin. That branch is built and measured like the others. The channel's shift-mode
constraints give its two clock pins the arrivals that the top gives them, or, for
the first stages of its synchronizers, which are not scanned and whose value is
unused in shift mode, carry a shift-mode exception with its written reason. The
channel's lane and status outputs carry the same exception, because at the top
they reach only data inputs of scan flops, which take their scan inputs in shift
mode. The top's lane data and frame pins carry it too, bounded to 800 ps from
their flops with no hold check or output budget, because every ``fwd_clk`` is
held low and the radio captures nothing in shift mode. ``make
check-shift-exceptions`` proves all three on the netlists. For the lane pins it
shows that every ``fwd_clk`` is constant 0 in shift mode and that each lane's
pins are driven only by its own lane port's flops. A
scan chain that passes from one level's tree to another gets a lockup latch at
the crossing (each channel chain's input and output, and the lane ports, whose
flops are on the top's ``smp_clk`` chain), so shift-mode hold does not rest on
delay cells between trees whose arrivals differ by hundreds of picoseconds.
Flops and the clock trees use LVT, other logic RVT or LVT, and SLVT only where
repair needs it, at most 32% of the cells.

The channel's grid has M1 and M2 rails, M5 straps over the rows and macros (whose
supply pins are on M4) and M6 straps, with its supply pins on M6. The top adds M7
straps over the whole die, which meet the channels' M6 pins, and its supply pins
are on M7. The static drop limit of 3% per rail is shared as 1.5% for each level.
SRAM power at full rate is 4 mW (2048x39), 2.5 mW (256x128), 1.5 mW (256x64),
1.0 mW (128x64) and 0.6 mW (two-port). The outlines, macro places and pins of
both levels are derived in the floorplan document.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
     - word
   * - ``fakeram7_2048x39``
     - 8 (top)
     - grid buffer, two per antenna
     - one sample
   * - ``fakeram_256x128``
     - 2
     - IFFT delay 2048
     - 4 samples, 512 words over both
   * - ``fakeram_256x128``
     - 1
     - IFFT delay 1024
     - 4 samples
   * - ``fakeram_256x128``
     - 1
     - prefix store, up to 544 samples
     - 4 samples, 136 words used
   * - ``fakeram_256x64``
     - 1
     - IFFT delay 512
     - 2 samples
   * - ``fakeram7_128x64``
     - 1
     - IFFT delay 256
     - 2 samples
   * - ``fakeregfile_64x64``
     - 2
     - IFFT delays 128 (2 samples a word) and 64 (1 sample)
     -
   * - ``fakeregfile_32x46``
     - 1
     - IFFT delay 32
     - 1 sample
   * - ``fakeregfile_32x46``
     - 1
     - crossing FIFO
     - sample, first word, long prefix

Delay lines of 16 samples and fewer are flip-flops. Every macro sits behind a
wrapper, which is the only file that names its pins. The project's own simulation
models of every macro are in ``rtl/models``, because the kit's models of the
register files have wrong ports, that of ``fakeram7_128x64`` is empty, and the
others merge each write into the old word. The fakeram views are typical only, so every SRAM timing figure is
an estimate and carries a 10% derate.
