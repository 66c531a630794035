make signoff from a clean checkout, fourth run
==============================================

``make signoff FLOW_CORES=10 SIGNOFF_RUN_JOBS=5 TOP_SIGNOFF_RUN_JOBS=11``,
followed by ``make handoff``, on a fresh clone with an empty ``build/`` and an
empty environment (``env -i`` with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``,
``PYTHON_EXE`` and an empty ``HOME``). The clone has no copy of the locked limits
beside it, so ``lock`` had nothing to compare there. The table gives every step.

.. list-table::
   :header-rows: 1

   * - time
     - clone at
     - step
   * - 15:08
     - d52530e
     - first start, stopped at 15:37 during the channel's route, because the ECO
       stage of that commit was found to break the top (eco_top_3 in
       runs/top_eco_1.rst)
   * - 15:43
     - c008c8d
     - second start, empty ``build/``
   * - 16:26
     - c008c8d
     - channel routed, GDS and views written (43 minutes); its sign-off run
       starts beside the top's flow
   * - 16:42
     - c008c8d
     - the top's tree stage ends with the fifth pass's figures to the digit
       (core_clk 4,065 pins, mean 508.8 ps, 443.4 to 530.3 ps)
   * - about 17:00
     - c008c8d
     - the channel's sign-off run ends: SIGNOFF PASS, every figure equal to the
       fifth pass's (runs/chan_signoff_5.rst)
   * - 17:29
     - 338450a
     - during the top's detailed route the clone was moved to 338450a, which
       differs from c008c8d outside ``doc/`` and ``runs/`` only in the ECO stage
       (``eco.tcl`` and the ECO margins in ``rules.mk``), which no earlier
       stage reads
   * - 17:40
     - 338450a
     - top routed, 0 violations; ECO stage: setup -11.08 ps before, 63 cells
       resized, +6.11 ps and no slew or load violation after its route
   * - 18:05
     - 338450a
     - final database and GDS; the top's sign-off run starts beside
       ``make checks``
   * - 18:29
     - 338450a
     - the top's run stopped after 26 checks: ``routing`` failed with about
       28,000 markers (minimum area on M2, corner spacing on M2 to M6, end of
       line) and ``lvs`` with 9 database wires missing from the GDS, although
       the ECO's router had counted none; ``slack``, ``electrical``,
       ``clocks``, ``ir``, ``equiv``, ``gatesim`` and ``rtl`` passed
   * - 18:31
     - c0b598a
     - the ECO stage routes in a session of its own; since ``rules.mk``, an
       input of both levels' synthesis stage, changed, ``make signoff`` would
       rebuild both levels, so the top's ECO, final stage and GDS were run as
       separate commands (``make top-orfs TARGET=do-ultx-eco``, ``do-finish``,
       ``do-gds``) over the routed database of this run
   * - 19:05
     - c0b598a
     - ECO: the same 63 cells resized and the same router iterations (9,340,
       1,063, 492, 2, 0), setup +6.11 ps; final database and GDS; a sign-off run
       with ``--only routing,lvs`` passes both; the top's whole sign-off run
       (``--record``, 11 jobs), ``make checks``, ``make scan-shift`` and
       ``make xcheck`` start with the signoff target's commands
   * - 19:38
     - c0b598a
     - the top's sign-off run ends: SIGNOFF PASS; ``make handoff``: HANDOFF PASS,
       32 views

The channel's sign-off run is the one that started at 16:26 at c008c8d. Its
inputs (the channel's layout, RTL, constraints and configuration) are the same
at c0b598a.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ultx_chan: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ultx_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: bench_lane_msps=491.64 bench_prefix_latency_cycles=6 synth_cells=36043 die_area_um2=1.7939e+05 core_area_um2=1.7754e+05 cell_area_um2=5836.7 wire_length_um=3.6275e+05 power_mw=347.97 period_ns=0.941 setup_slack_ns=0 hold_slack_ns=0.000473 timed_endpoints=18248 exceptions=27 excepted_endpoints=911 max_delays_ns=0.8 multicycles=2

The figures of the channel equal those of runs/chan_signoff_5.rst in every
digit. The top's items, slow corner (SS) unless marked:

.. list-table::
   :header-rows: 1

   * - item
     - fifth pass (runs/top_signoff_5.rst)
     - this run
   * - functional setup
     - -11.1 ps, 14 precoder endpoints
     - +6.1 ps, ``digit_im[14]`` to ``sum_rows[83]``; fast +258.6 ps
   * - functional hold
     - +9.7 ps (fast)
     - +32.4 ps; fast +7.6 ps
   * - shift hold
     - +5.0 ps (fast)
     - +0.5 ps (fast), ``s_axis_tvalid`` to ``u_gearbox/push``
   * - lane output setup and hold
     - met
     - +11.8 and +13.9 ps
   * - slew
     - 2 pins over 320 ps, worst 396.5 ps
     - 0 pins over; worst 315.4 ps at ``u_regs/_5525_/A``
   * - clock pin slew, typical
     - 32.4 ps
     - 32.4 ps
   * - shift-mode port skew
     - 158.3 ps against 250 ps
     - 158.6 ps
   * - static IR drop
     - 1.40%
     - VDD 1.40%, VSS 1.14%
   * - DRC
     - pass, 360 of 1,800 windows
     - pass, 360 of 1,800 windows; 148,797 markers in the 18 rules that stock
       blocks break too, not judged
   * - mutants, coverage
     - 27 of 30 and 19 of 20; 99.7% and 99.6%
     - 27 of 30 (one more proved equivalent), 19 of 20; coverage passes

``record`` was not applicable because the run wrote its figures
(``runs/signoff.csv``). Neither level was run with ``--release``, because the
project's flat timing and clock checks fail (runs/checks_6.rst).

What this run is not
--------------------

It is not one uninterrupted ``make signoff`` of one commit. The clone moved
twice, both times to commits that change only the ECO stage and documents, and
the ECO, final stage, GDS and the top's sign-off were run as separate commands
after the second move. The channel and the top up to its detailed route were
built once, from an empty ``build/``, and their figures equal the fifth pass's
to the digit at the same thread counts, which is the evidence that a clean run
of c0b598a would give the same databases. Release 1.0 needs that clean run.
