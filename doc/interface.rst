Bioko-ULTX interface
====================

``ultx_top`` meets the encoder and the SoC at its west edge and the radio front
end at its east edge. Each channel partition ``ultx_chan`` meets only the top.
The function behind these ports and registers is given in the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - 1.0625 GHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``smp_clk``
     - in
     - 1
     -
     - east
     - 491.52 MHz sample clock
   * - ``smp_rst_n``
     - in
     - 1
     - async
     - east
     - sample reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - west
     - 200 MHz shift clock
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 in shift mode, selects ``scan_clk`` and holds ``fwd_clk`` low
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - west
     - scan shift enable
   * - ``scan_in``
     - in
     - 20
     - ``scan_clk``
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 20
     - ``scan_clk``
     - west
     - chain outputs
   * - ``s_axis_tdata``
     - in
     - 64
     - ``core_clk``
     - west
     - codeword bits, bit 0 first
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     - west
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - west
     - last beat of a slot
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - west
     -
   * - ``reg_req``
     - in
     - 1
     - async
     - west
     - four-phase request
   * - ``reg_wr``
     - in
     - 1
     - async
     - west
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - async
     - west
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - async
     - west
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - async
     - west
     - read data, stable before ``reg_ack`` rises
   * - ``reg_ack``
     - out
     - 1
     - async
     - west
     - four-phase acknowledge
   * - ``sym_strobe``
     - in
     - 1
     - ``smp_clk``
     - east
     - symbol strobe from the radio front end
   * - ``laneN_data``
     - out
     - 32
     - ``fwd_clkN``
     - east
     - I in bits 15:0, Q in bits 31:16, N = 0 to 3
   * - ``laneN_frame``
     - out
     - 1
     - ``fwd_clkN``
     - east
     - high with the first prefix sample of a symbol
   * - ``fwd_clkN``
     - out
     - 1
     -
     - east
     - forwarded clock, ``smp_clk`` inverted by lane port N

Stream
~~~~~~

A beat is taken on a rising edge of ``core_clk`` with ``s_axis_tvalid`` and
``s_axis_tready`` both high. Each armed slot takes ``ceil(N_bits / 64)`` beats, where
``N_bits`` is the slot's codeword length from the specification, and its last beat
carries ``s_axis_tlast``. Bit ``t`` of beat ``j`` is codeword bit ``64 j + t``. The
stream is not read for idle slots or DMRS symbols, and it may pause at any beat.
A ``s_axis_tlast`` on the wrong beat sets ``STATUS.framing`` and changes nothing
else. ``s_axis_tready`` is low during a core reset and in the cycle in which the
reset pin falls.

Register port
~~~~~~~~~~~~~

The host sets ``reg_addr``, ``reg_wr`` and ``reg_wdata``, waits at least 1 ns and
raises ``reg_req``. The block raises ``reg_ack`` within eight ``core_clk`` cycles
of the request at the pin, with ``reg_rdata`` valid at least one ``core_clk`` cycle
before. The host then lowers ``reg_req``, and the block lowers ``reg_ack`` within
six cycles. Both bounds hold at the pins, with the synchronizer's phase and the
800 ps budgets of input and output. Address and data must stay stable until ``reg_ack`` rises. The host
must see ``reg_ack`` low before the next request. ``reg_rdata`` keeps its value
until the next read.

A request that is still high when a core reset ends is acknowledged without an
access, and ``reg_ack`` rises at the pin at most 5.4 ns after ``core_rst_n``
rises there. That is 800 ps to the reset synchronizer, up to one ``core_clk``
cycle to its first edge and one more when the release resolves late, two edges
to the acknowledge flop and 800 ps to the pin. A request that rises at the pin
more than 2.7 ns before ``core_rst_n`` rises (800 ps and two cycles) counts as
still high. One that rises more than 1.8 ns after it (800 ps and one cycle) is
served as usual. A request that rises in between may be taken either way, and if
it is served, the usual bound counts from its rise.

Lanes
~~~~~

Each lane sends one sample per ``smp_clk`` cycle, changing at the falling edge of
its ``fwd_clk`` and captured by the front end on the rising edge. A symbol is
``Ncp + 4096`` samples (4,384, or 4,640 for symbol 0 of every slot whose number is a
multiple of 4), with the prefix first. ``laneN_frame`` is high for the first sample
only. The first sample leaves on the sixth rising edge of ``smp_clk`` after the edge
that samples ``sym_strobe`` high, on every lane in the same cycle. Between symbols
data and frame are 0, and they are 0 from the first rising edge of ``smp_clk``
after either reset pin falls until the reset ends. In shift mode every ``fwd_clk`` is low, and every other
output that a register drives (``reg_rdata`` among them) carries the scan
chains' contents and is undefined.

Strobe rules
~~~~~~~~~~~~

``sym_strobe`` is high for one ``smp_clk`` cycle for each symbol. The strobe that
the block takes at edge ``E`` is one of three kinds.

.. list-table::
   :header-rows: 1

   * - kind
     - condition at ``E``
     - outcome
   * - accepted
     - the current symbol's last sample leaves on or before ``E + 5``, and every lane
       holds the first sample of the next symbol
     - that symbol leaves whole from ``E + 6`` on every lane, whatever the stream
       does
   * - early
     - a symbol's last sample leaves after ``E + 5``
     - ignored, ``EARLY_COUNT`` and ``STATUS.early``, the next symbol is dropped
   * - empty
     - not early, and a lane holds no next symbol or a strobe at ``E - 1`` or
       ``E - 2`` dropped one
     - idle on every lane. After the first accepted strobe since a reset:
       ``UNDERRUN_COUNT``, ``STATUS.underrun`` and the next symbol is dropped

So strobes exactly one symbol length apart give back-to-back symbols. The host
writes ``CTRL.enable`` once ``core_rst_n`` is released. The first accepted strobe
after that write carries slot 0, symbol 0, and from there strobe ``n`` carries
symbol ``n`` or is idle. This holds also for a write made while ``smp_rst_n`` is
still low, which is any write whose ``reg_req`` rises before ``smp_rst_n`` rises
at the pin, because the readers start no symbol until both resets have been
released for four ``core_clk`` cycles.

While ``STATUS.smp_reset`` is set, every strobe is ignored. None is accepted or
counted, no symbol is dropped, every lane stays idle and ``STATUS.locked`` reads 0.

Registers
---------

Each address holds one 32-bit register. Unused bits read 0. Addresses not listed
read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] enable: write 1 to start; reads 1 once started; a write of 0, or of 1
       after the start, changes nothing
   * - 0x001
     - ``COMMIT``
     - RW
     - 0
     - [0] write 1 to arm the swap at the next slot boundary; reads 1 while armed;
       a write of 0 is ignored
   * - 0x002
     - ``STATUS``
     - RW1C
     - 0
     - [0] shadow_dropped, [1] late, [2] early, [3] underrun, [4] framing (each
       sticky, cleared by writing 1); [5] smp_reset (sticky, cleared only by a
       core reset); [8] locked and [9] enabled (read only)
   * - 0x003
     - ``LATE_COUNT``
     - RO
     - 0
     - [15:0] symbols sent as zeros because the writer had not finished them,
       saturating
   * - 0x004
     - ``EARLY_COUNT``
     - RO
     - 0
     - [15:0] early strobes, saturating
   * - 0x005
     - ``UNDERRUN_COUNT``
     - RO
     - 0
     - [15:0] empty strobes after the first accepted one, saturating
   * - 0x006
     - ``POSITION``
     - RO
     - 0
     - [6:0] slot number and [11:8] symbol index that the writer is on
   * - 0x007
     - ``REVISION``
     - RO
     - 0x0000_0200
     - [7:0] metal revision, [15:8] base revision
   * - 0x010
     - ``MODULATION``
     - shadow
     - 0
     - [1:0] 0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM
   * - 0x011
     - ``LAYERS``
     - shadow
     - 1
     - [2:0] 1 to 4; 0 is taken as 1 and 5 to 7 as 4; reads back as written
   * - 0x012
     - ``RNTI``
     - shadow
     - 0
     - [15:0] n_RNTI
   * - 0x013
     - ``DATA_ID``
     - shadow
     - 0
     - [9:0] n_ID of the data scrambling
   * - 0x014
     - ``DMRS_ID``
     - shadow
     - 0
     - [15:0] N_ID of the DMRS sequence, [16] n_SCID
   * - 0x015
     - ``ALLOC``
     - shadow
     - 0
     - [8:0] rb_start, [24:16] n_rb; ``rb_start + n_rb`` must not exceed 264
   * - 0x016
     - ``DMRS_MAP``
     - shadow
     - 0
     - [13:0] bit ``l`` set makes symbol ``l`` of the slot a DMRS symbol
   * - 0x020 to 0x02F
     - ``PRECODER``
     - shadow
     - 0
     - ``W[p][l]`` at 0x020 + 4p + l: [15:0] real, [31:16] imaginary, each two's
       complement, 1.0 = 16384

A write to a read-only register (RO) is acknowledged as usual and changes nothing.
``REVISION`` is set by tie cells and holds no state, so every read returns the
value in the table, which is that of release 1.2.

A write and a read of a shadow register use the shadow copy. The active copy can't
be read. ``STATUS`` bits 0 to 4 are set by their events and cleared by writing 1. An
event in the same cycle as the clearing write sets the bit again. The counters
clear only by reset. ``STATUS`` and the counters show an early or empty strobe
within four ``core_clk`` cycles of its edge ``E + 1``, and any other event in the
``core_clk`` cycle after it. A read returns the values of the cycle in which the
block takes the access, at least two ``core_clk`` cycles after ``reg_req`` rises
at the pin.

``STATUS.smp_reset`` is set when an ``smp_rst_n`` assertion begins while the core
domain is out of reset. The specification's section on resets gives the exact
rule. It is not set at power-on with both resets asserted together, nor when
``smp_rst_n`` is released after ``core_rst_n``. Writing ``STATUS`` leaves it
unchanged, whatever the written value, and only a core reset clears it. While it
is set no strobe is accepted or counted, so the lanes stay idle until the host
asserts ``core_rst_n`` and writes ``CTRL`` again.

Where accesses meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - shadow write while ``COMMIT`` reads 1, or in the cycle of the swap
     - acknowledged at once, discarded, ``STATUS.shadow_dropped`` set
   * - ``COMMIT`` write in the cycle of the swap
     - the swap happens and the next slot boundary is armed again
   * - ``COMMIT`` write while armed
     - no change
   * - register access and core reset
     - ``reg_ack`` falls with the reset pin; the access may or may not have taken
       place, and the host must repeat it after writing ``CTRL``
   * - register access and ``smp_clk`` reset
     - served as usual. An ``smp_clk`` reset that begins while the core domain
       runs also sets ``STATUS.smp_reset``.
   * - grid read and write on one bank
     - the read goes first and the write waits in its buffer
   * - strobe during a symbol
     - as in the strobe rules
   * - strobe and ``smp_clk`` reset
     - not accepted while the top's or a channel's ``smp_clk`` logic is in reset,
       nor afterwards while ``STATUS.smp_reset`` is set. An early or empty strobe
       whose edge ``E + 1`` comes less than three ``core_clk`` cycles before
       ``smp_rst_n`` falls may or may not be counted.
   * - ``STATUS`` write and ``smp_clk`` reset
     - the write clears bits 0 to 4 as written and never bit 5, which the reset
       sets in the same cycle or later
   * - stream beat and core reset
     - ``s_axis_tready`` falls with the reset pin, so no beat is taken

Channel ports
-------------

The channel's ports face south. Core-side ports are at the west end and lane
ports at the east end.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``, ``smp_clk``
     - in
     - 1
     -
     - clocks from the top's clock muxes
   * - ``core_rst_n``, ``smp_rst_n``
     - in
     - 1
     - async
     - the top's reset pins
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - ``scan_clk``
     - three ``core_clk`` chains (0 to 2) and one ``smp_clk`` chain (3)
   * - ``gin_data``
     - in
     - 32
     - ``core_clk``
     - grid word, I in 15:0
   * - ``gin_first``
     - in
     - 1
     - ``core_clk``
     - with ``gin_valid``, position 0 of a symbol; without it, a restart mark
   * - ``gin_long_cp``
     - in
     - 1
     - ``core_clk``
     - the word's symbol has a 544-sample prefix
   * - ``gin_valid``
     - in
     - 1
     - ``core_clk``
     - a word is on the bus
   * - ``gin_credit``
     - out
     - 1
     - ``core_clk``
     - one pulse for each word taken from the input buffer
   * - ``sym_strobe``
     - in
     - 1
     - ``smp_clk``
     - start the next symbol, from edge ``E + 1`` of the top's strobe control
   * - ``sym_skip``
     - in
     - 1
     - ``smp_clk``
     - drop one symbol
   * - ``lane_busy``
     - out
     - 1
     - ``smp_clk``
     - the current symbol's last sample leaves after ``E + 5``
   * - ``lane_ready``
     - out
     - 1
     - ``smp_clk``
     - not busy, and the next symbol's first word can leave on ``E + 6``
   * - ``lane_data``
     - out
     - 32
     - ``smp_clk``
     - sample, to the top's lane port, one edge ahead of the top's pins
   * - ``lane_frame``
     - out
     - 1
     - ``smp_clk``
     - first sample of a symbol, to the top's lane port

The reader sends at most eight words beyond the credits that it has received,
counting from reset. The read bus has one register at the grid macro and one at
the channel pin.

The read bus also carries the restart marks of the specification (sections
Restart and Crossing FIFO). A mark takes no credit.

The channel's ``lane_data`` and ``lane_frame`` come from its lane register, which
loads the first prefix sample of a symbol on edge ``E + 5``. The top's lane port
registers them once more, so the sample leaves the top's pins on edge ``E + 6``.
``lane_busy`` and ``lane_ready`` refer to the top's pins, as the specification's
lane transmitter gives them.
