Top sign-off, fifth pass
========================

``signoff run signoff/ultx_top.toml -j 8 --only`` every check but ``drc``, and
beside it ``--only drc`` with ``-j 3`` into a folder of its own, on the fifth
pass's routed top (runs/top_route_5.rst), in the clean clone of
runs/make_signoff_3.rst at commit 8070d32. The checks were split so that the
run could end within the session; the run was not recorded (no ``--record``),
and it was judged against the pending rows of commit 763db3d.

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_frontend/u_precoder/g_antenna[0].u_tree_im/_1875_/A 0.3965 ns (at most 0.32), u_frontend/u_precoder/g_antenna[1].u_tree_re/_1875_/A 0.3703 ns (at most 0.32)
   fail setup/func/SS: -0.011079 ns (at least 0), u_frontend/u_precoder/digit_re[12]$_DFFE_PP_/QN to u_frontend/u_precoder/sum_rows[81]$_DFFE_PP_/D; 14 of 8932 endpoints miss, by 0.05962 ns in all
   fail pending/port_skew/*: nothing fails under the pending row ultx_top:clocks:port_skew/*: remove the row
   SIGNOFF FAIL ultx_top (not signed off): 24 passed; failed: slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults; not run: drc
   figures: synth_cells=36043 die_area_um2=1.7939e+05 cell_area_um2=5835.9 wire_length_um=3.627e+05 power_mw=347.96 setup_slack_ns=-0.011079 hold_slack_ns=0.004993 exceptions=27 ir_drop_pct=1.40

``clocks`` failed only on the pending row of the shift-mode port skew, which
nothing fails now (port skew 158.3 ps against 250 ps), and ``record`` on the
figures recorded from the third pass. ``levels`` passed, since the channel's own
run gives SIGNOFF PASS. The DRC run passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1309 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39
           note: the deck ran on 360 of the die's 1800 windows; --seed draws others
           note: 148261 markers lie in 18 rules that stock blocks break too, and are not judged

A first DRC run with three jobs was stopped at 97 of its 360 windows and started
again with 13, so that it ended within the session.

.. list-table::
   :header-rows: 1

   * - item, slow corner unless marked
     - fourth pass (and its reruns)
     - fifth pass
   * - functional setup
     - -74.0 ps, 7 gearbox endpoints (-9.1 ps with the gearbox's two cycles)
     - -11.1 ps, 14 precoder endpoints; fast +10.6 ps
   * - functional hold
     - -8.9 ps (fast), 21 grid memory inputs
     - +9.7 ps (fast)
   * - shift-mode hold
     - -158 ps at the lane pins (+195.8 ps with their exception)
     - +5.0 ps (fast)
   * - lane output setup and hold
     - met
     - met
   * - clock pin slew, typical
     - 355 ps at ``u_halt_sync/stage1``
     - at most 32.4 ps
   * - data slew
     - 12 pins, worst 358 ps
     - 2 pins, worst 396.5 ps
   * - shift-mode port skew
     - 292 ps against 250 ps
     - 158.3 ps
   * - routing
     - 30 rectangle-only violations on M5
     - passes
   * - static IR drop
     - 1.41%
     - 1.40%
   * - LVS, equivalence, crossings, gate-level bench, coverage, mutants
     - pass (bench, coverage and mutants not run then)
     - pass; mutants 27 of 30 and 19 of 20, coverage 99.7% and 99.6%

Causes, as read from the paths. The setup miss is clock skew between two gated
branches of the precoder: the launching register's branch (``branch_49``) carries
three BUFx4 delay stages that the balancing rounds put ahead of its early head,
and reaches its register at 522 ps, while the capturing branch (``branch_47``)
reaches its register at 426 ps, so 96 ps of the period go to skew. Global route's
repair, with no setup margin, read the path as met. The two slew pins are inputs
of the precoder's carry-save trees that global route's repair had met; the routed
wires are longer. Neither was repaired after routing, because the ECO stage is
not yet bounded in time (runs/chan_eco_3.rst).
