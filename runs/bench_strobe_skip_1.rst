Strobe on an edge of a skip in flight: bench runs
=================================================

``ultx_strobe`` decides each strobe from the channels' ``lane_busy`` and
``lane_ready`` flops. A skip decided after edge ``E`` reaches each channel's
``sym_skip`` pin register on ``E + 2`` and clears ``lane_ready`` only from
``E + 3``, so a strobe on ``E + 1`` or ``E + 2`` that found every lane ready was
accepted and carried the symbol that the skip was to drop, or zeros. Two runs of
the second bench now reach the case at the ports of ``ultx_top`` with
``core_clk`` at 941 ps and ``smp_clk`` at 2,034 ps, on the ``strobes`` case
(one armed slot, so every symbol is known by its data).

.. list-table::
   :header-rows: 1

   * - run
     - strobes
     - rule
   * - ``early_before_own``
     - symbols 0 to 3 one length apart, an early strobe two edges before the
       next strobe of that spacing (strobe 5)
     - strobe 5 is idle or carries symbol 5
   * - ``empty_then_ready``
     - symbols 0 and 1, an early strobe that drops symbol 2, then an empty
       strobe 3 one edge before every lane first shows symbol 3 ready (7,689
       edges after strobe 1) and strobe 4 on that edge
     - strobe 4 is idle or carries symbol 4

Both runs then send four more strobes, of which the last two must carry their
own symbols whole, and check ``EARLY_COUNT``, ``UNDERRUN_COUNT`` and
``LATE_COUNT``. ``skip_then_ready`` is the same as ``empty_then_ready`` with
strobe 3 two edges before the ready edge.

The runs were built with ``ULTX_BENCH_PROBES`` and run on the RTL of 279115d
and on the same tree with the strobe control that takes a strobe on either
edge after a skip as empty. The mended tree ran through the script, and the
279115d tree was built in a copy with the script's Verilator options at one
job and run with its plusargs::

    BENCH_OUT=build/bench_mended bash scripts/run_bench.sh early_before_own empty_then_ready skip_then_ready

.. list-table::
   :header-rows: 1

   * - run
     - 279115d
     - mended strobe control
   * - ``early_before_own``
     - BENCH FAIL strobe 5 carries symbol 4 (slot 0, l 4), not symbol 5 (slot 0, l 5)
     - BENCH PASS
   * - ``empty_then_ready``
     - BENCH FAIL strobe 4 carries symbol 3 (slot 0, l 3), not symbol 4 (slot 0, l 4)
     - BENCH PASS
   * - ``skip_then_ready``
     - BENCH FAIL strobe 4 starts no symbol of the case, not symbol 4 (slot 0, l 4)
     - BENCH PASS

Lines of the passing runs::

    early_before_own: - strobe 5 at edge 24228 was empty
                      - strobe 6 at edge 37380 carried symbol 6 (slot 0, l 6) as zeros
                      - strobe 7 at edge 41764 carried symbol 7 (slot 0, l 7) as zeros
    empty_then_ready: - strobe 4 at edge 18765 was empty
                      - strobe 5 at edge 31917 carried symbol 5 (slot 0, l 5) as zeros
                      - strobe 6 at edge 36301 carried symbol 6 (slot 0, l 6) as zeros

The first pass on the mended strobe control failed all three runs at the first
strobe after the drops (``lane 0 sample 0 of symbol 6 is 0x00000000``, and
``strobe 6 starts no symbol of the case`` in ``skip_then_ready``). The empty
strobe locks the lanes, the readers run ahead of the writer through the
dropped symbols, and the next symbols are late and sent as zeros, as the
specification's readers rule states. The runs now allow a late symbol after
the strobe that follows the skip and require ``LATE_COUNT`` to be at least the
number of symbols seen as zeros. A late symbol that is then dropped also
counts, so the register is not held to an exact value. Zeros on the strobe
right after the skip still fail, because the lane heads then hold only the
symbol that the skip drops. With zeros allowed there as well,
``skip_then_ready`` passed on 279115d, where that strobe's symbol is dropped
in the cycle before its start.

With the mended strobe control in place, ``signoff run signoff/ultx_top.toml
--only bench -j 3`` passed (16 of 16 items, the runs 57 s in all). Its bench
check runs only the design's twelve runs, and the second bench, which now holds
the three runs, is simulated only by the coverage and mutant checks. Those were
not run, nor were the netlists or a copy with channel mutant 6. The ready edge
of ``empty_then_ready`` is checked against the lane flops only in the probe
build, and that check has not yet been seen to fail.
