Top shift mode, lane pins
=========================

In shift mode ``test_mode`` holds every ``fwd_clk`` low through its lane port's
gate, so the radio captures nothing on the lane pins. The top's shift
constraints still gave the lane data and frame pins the ``scan_clk`` output
budget of the chain pins, so sign-off timed their hold against a capture that
never happens. They now carry the shift-mode exception of the channel's lane
outputs: bounded to 800 ps from their flops, with no output budget and no hold
check. The ``fwd_clk`` pins get no budget, because the gate makes them a
constant. ``make check-shift-exceptions`` proves both on the top's netlist.
Every ``fwd_clk`` pin must be constant 0 under the shift constraints, and each
lane's data and frame pins, traced back through combinational cells, must be
driven only by flops of that lane's own port.

The constraints of commit 80aad62 were judged on the fourth pass's routed top
(``top_route_4``, the databases of ``runs/top_signoff_4.rst``), read-only, with
``signoff run signoff/ultx_top.toml -j 3 --only
slack,clocks,sdc,constrained,exceptions``, from 08:13 for six minutes. The run
before is that of ``runs/top_signoff_4.rst`` on the same databases.

.. code-block:: text

   before (top_signoff_4)
   fail output_hold/shift/SS: -0.15796 ns, u_lane_port3/lane_data[16] to lane3_data[16]; 132 of 153 endpoints miss
   fail port_skew/shift/SS/scan_clk: 0.29207 ns (at most 0.25), scan_lockup_out_19/CLK at 0.3499, mean 0.6419; 122 of 285 port registers over

   after
   fail pending/output_hold/shift/*: nothing fails under the pending row ultx_top:slack:output_hold/shift/*: remove the row
   fail port_skew/shift/SS/scan_clk: 0.29207 ns (at most 0.25), scan_lockup_out_19/CLK at 0.3499, mean 0.6419; 1 of 153 port registers over
   PASS  constrained  19 of 19 items passed, 374 s
   PASS  sdc          23 of 23 items passed, 375 s
   PASS  exceptions   3 of 3 items passed, 375 s
   figures: period_ns=0.941 setup_slack_ns=-0.074025 hold_slack_ns=-0.008878 timed_endpoints=18232 exceptions=25 excepted_endpoints=883 max_delays_ns=0.8 multicycles=-1

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - shift output hold, slow
     - -158.0 ps at ``lane3_data[16]``, 132 of 153 endpoints
     - +195.8 ps at ``s_axis_tready``
   * - shift output hold, typical and fast
     - -129.0 and -112.5 ps at ``lane3_data[16]``
     - +139.9 and +106.1 ps at ``s_axis_tready``
   * - lane pins against their 800 ps bound
     - (output budget)
     - +691.5 ps slow (``lane1_frame``), +743.2 ps fast, all 132 pins
   * - shift port skew, slow
     - 292.1 ps, 122 of 285 port registers over
     - 292.1 ps, 1 of 153 over (``scan_lockup_out_19``)
   * - shift port skew, typical and fast
     - 215.6 and 172.7 ps, met
     - unchanged
   * - exceptions and the endpoints they cover
     - 23 and 619
     - 25 and 883
   * - functional mode, every item
     - as in ``runs/top_signoff_4.rst``
     - unchanged

The other failures of the run are the open rows of the fourth pass, unchanged:
setup at the gearbox (-74.0 ps), hold at the grid memory inputs (-8.9 ps fast, in
both modes) and clock pin slew at ``u_halt_sync`` (355 ps).

The proof, ``make check-shift-exceptions``, passes on the fourth pass's
netlists, with 281 items at the top: the 5 synchronizer first stages, the 4
``fwd_clk`` pins (each constant 0), the 132 lane pins (each driven by exactly
one flop, its own bit's in its own lane port) and the 140 channel outputs. Its
selftest, ``make check-shift-exceptions-selftest``, passes. The proof fails, as
it must, on each bad input below and passes everywhere else on it.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - shift constraints with ``test_mode`` at 0
     - ``FAIL fwd_clk0: X in shift mode, not held at 0``, and the same for the
       other three
   * - top netlist whose lane 0 gate is an XOR, which ignores ``test_mode``
     - ``FAIL fwd_clk0: X in shift mode, not held at 0`` only
   * - top netlist whose ``lane0_frame`` port buffer takes ``sym_strobe``
     - ``FAIL lane0_frame: launched by port sym_strobe, not only by u_lane_port0 flops`` only
   * - the shift constraints of the fourth pass, which name no lane pins
     - ``FAIL ... sets no forwarded_clocks`` (run by hand, not in the selftest)

What remains. The port skew miss was only partly the lane ports. Their 132
flops were port registers in shift mode because the lane pins had a
``scan_clk`` output budget, and 121 of the 122 registers over the limit were
among them. Without the budget they are no port registers, and one remains:
``scan_lockup_out_19``, the output lockup latch of the top's ``smp_clk`` chain,
which drives ``scan_out[19]``. The mean is taken over all of ``scan_clk``'s
registers, so it stays at 641.9 ps. The latch is clocked from
``smp_clk_root_net``, directly behind the ``smp_clk`` mux's root buffer, as are
the chain's other two lockup latches and the ``smp_clk`` reset and halt
synchronizers. Its clock pin sees ``scan_clk`` at 349.9 ps at the slow corner,
while most of the registers lie on the ``core_clk`` tree, whose insertion the
fourth pass measured at 677.8 ps from its pin in functional mode
(``runs/checks_4.rst``). The latch is 42 ps over the 250 ps limit, at the slow
corner only. The fix lies in the tree and the chain, not in the constraints:
clock the latch from a point of the ``smp_clk`` tree nearer the mean, or bring
the ``core_clk`` tree down toward its 500 ps budget, which moves the mean toward
the root.

The project's flat timing reads the same shift constraints. ``make
check-timing CHECKS_THREADS=3`` on both levels' final netlists and SPEF of the
fourth pass, after the sign-off run, gave these lines.

.. code-block:: text

   FAIL hold shift slow: WNS -16.8 ps, TNS -16.8 ps, 1 endpoints below zero
   FAIL hold shift fast: WNS -34.9 ps, TNS -2041.0 ps, 73 endpoints below zero
   PASS setup shift slow: WNS 0.0 ps, TNS 0.0 ps, 0 endpoints below zero
   PASS setup shift fast: WNS 0.0 ps, TNS 0.0 ps, 0 endpoints below zero

Flat shift hold was -107.1 ps (slow, 133 endpoints) and -83.1 ps (fast, 205
endpoints) at the lane pins in ``runs/checks_4.rst``. No lane pin is among the
misses now. What is left is the stream input registers of the gearbox
(``u_frontend/u_gearbox/framing_error`` slow, ``stage_beat[12]`` fast), timed
against the mean arrival of all registers, as in functional mode (-16.9 and
-42.2 ps). The functional lines of this run equal those of the fourth pass.

Not run here: the checks outside timing, which these constraints do not touch.
The ``record`` check will see the exceptions figures move from 23 to 25 and the
excepted endpoints from 619 to 883.
