Four faults of the RTL and their bench runs
===========================================

Four faults were reproduced at the ports of ``ultx_top`` with ``core_clk`` at
941 ps and ``smp_clk`` at 2,034 ps. Each now has a run of the second bench
(``scripts/run_bench.sh``, ``[[extra_bench]]`` of the top's sign-off
configuration), written from the interface and the specification. Each run was
first run on the RTL of 9a0fe2d, where it fails, and then on the mended RTL of
3eee7b6, where it passes.

.. list-table::
   :header-rows: 1

   * - run
     - fault
     - 9a0fe2d
     - 3eee7b6
   * - ``ctrl_restart``
     - a ``CTRL`` write that takes effect inside the 4 cycles before the restart
       is armed lets the readers decide symbol 0 without the mark, so every
       channel discards it and strobe ``n`` carries symbol ``n + 1``
     - fails: "CTRL requested 0.6 ns before core_rst_n rose: the strobe 4400
       edges after the first accepted one started a symbol" (and in all six
       ``smp_rst_n`` trials)
     - passes
   * - ``skip_count``
     - the lane transmitter's 3-bit count of symbols to drop stops at 7
     - fails: "strobe 16 carries symbol 12 (slot 0, l 12), not symbol 16"
     - passes
   * - ``held_request``
     - a request held across a core reset is served again after it, with the
       bus value that the host put up after the acknowledge
     - fails: "CTRL reads 0x00000001 after a core reset across a held request"
     - passes
   * - ``early_flush``
     - an early strobe unlocks the lanes while a symbol is on them, the readers
       wait for the writer, and the IFFT keeps back the symbol's tail, so the
       FIFO runs dry
     - fails: "symbol 0 is zero on every lane from sample 4064 of 4640"
     - passes

Mends
-----

- ``ultx_read_control`` takes no decision while a restart is pending and not
  yet armed, so the first symbol decided after any reset carries the mark.
- ``ultx_strobe`` keeps the lanes locked after an empty strobe once a strobe has
  been accepted, and an early strobe unlocks them only once no lane is busy.
  ``ultx_read_control``'s count of late symbols falls by one frame (1,120
  symbols) when it would pass 1,148, in place of making the readers wait, and
  ``ultx_lane_tx`` counts up to 65,535 symbols to drop. So a stream pause of any
  length adds at most one skip.
- ``ultx_regs``' request synchronizer keeps its previous value through a core
  reset (the flop has no reset), so a request still high when the reset ends
  is acknowledged without an access.

The interface and the specification state the new rules (interface, sections
Register port and Strobe rules; specification, sections Register block, Grid
buffers, writer and readers, Restart, Strobe control and Lane transmitter).
Five existing runs encoded the old rules and changed with them: ``restart``
(no decision while ``smp_rst_n`` is held), ``strobes`` (symbol 13 now leaves as
zeros, counted late, where it used to wait for the writer), ``registers``,
``reset_core`` and ``reset_sweep`` (a read held across a core reset returns the
reset value of ``reg_rdata``) and ``drain`` (symbol 1 must now leave whole). On
9a0fe2d, ``restart``, ``drain``, ``strobes`` and ``registers`` fail as changed.

All 19 runs of ``bash scripts/run_bench.sh`` pass on 3eee7b6 (``lane_msps``
491.64, prefix latency 6 edges, lowest ratio 1.125 in ``ratio``).

Not covered
-----------

- The skip count still saturates: more than 65,535 early and empty strobes that
  wait for their symbols at one time lose skips, as the specification states.
  No run reaches that count.
- A ``COMMIT`` written while the writer catches up after a frame has been taken
  off the count can arm a slot whose data then leaves in the readers' slot of
  the same number rather than being dropped. No run covers it.
- The window around the release of ``core_rst_n`` in which a rising request may
  be taken either way (2.7 ns before to 1.8 ns after, at the pins) is not
  reached in RTL simulation, which has no metastability.
