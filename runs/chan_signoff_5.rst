Channel sign-off, fifth pass
============================

``signoff run signoff/ultx_chan.toml -j 5 --record`` on the fifth pass's routed
channel (runs/chan_route_5.rst), from the clean clone of runs/make_signoff_3.rst,
started by ``make signoff`` beside the top's flow at commit cabc19d. The run took
29 minutes.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 569 s
   PASS  clocks       13 of 13 items passed, 827 s
   PASS  electrical   13 of 13 items passed, 569 s
   PASS  drc          3 of 3 items passed, 1636 s
   PASS  mutants      2 of 2 items passed, 1757 s
   SIGNOFF PASS ultx_chan: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_lane_msps=491.64 bench_prefix_latency_cycles=6 synth_cells=51742 die_area_um2=29086 core_area_um2=28348 cell_area_um2=7835.5 wire_length_um=2.3122e+05 power_mw=69.844 period_ns=0.941 setup_slack_ns=0 hold_slack_ns=0.00124 timed_endpoints=24770 exceptions=13 excepted_endpoints=137 max_delays_ns=0.8

The clone has no copy of the locked limits beside it, so ``lock`` had nothing to
compare. CI compares the locked limits on every landing.

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless marked)
     - fourth pass
     - fifth pass
   * - functional setup slack
     - met
     - +33.5 ps
   * - hold slack, both modes
     - -5.4 ps (shift, lane pins)
     - +1.2 ps (fast)
   * - clock pin slew, typical corner
     - 73 pins over 60 ps, worst 129.5 ps
     - worst 39.9 ps
   * - ``core_clk`` mean latency behind the pin
     - not recorded
     - 266.8 ps (slow), 172.2 ps (fast)
   * - clock skew at the registers
     - not recorded
     - 126.5 ps
   * - port register skew
     - not recorded
     - 79.2 ps
   * - static IR drop
     - passes
     - 1.22%
   * - power at the workload's activity
     - 70.5 mW
     - 69.8 mW (54.8 mW of it in the memories, typical-only views)
   * - mutants killed, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - DRC, LVS, equivalence, crossings, gate-level bench, coverage
     - pass
     - pass

An earlier run of the same layout in the clone (at commit dafcecd) failed only
on the pending row of the clock slew misses, which nothing failed any more; the
row was removed (commit 763db3d). A run before that, at commit e318a0c, failed
its design check on a bench probe that read names inside the top outside a
define (commit dafcecd guards it).

The channel is signed off. Its ``core_clk`` skew of 126.5 ps inside the channel
is within sign-off's limits but above the plan's own budget of 50 ps, which the
project's clock check judges for the whole hierarchy (runs/checks_5.rst).
