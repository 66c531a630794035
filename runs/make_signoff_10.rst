make signoff with spares, REVISION and the new top outline
==========================================================

``make signoff FLOW_CORES=10``, ``make handoff`` and ``make flow-images`` on a
fresh clone of commit 9c4c7ad with an empty ``build/``. It is the first whole
run of release 1.2's sources: spare groups at both levels
(runs/spares_1.rst), the ``REVISION`` register (runs/top_synth_3.rst) and the
top outline of arrangement A, 490.698 x 365.58 um (runs/top_outline_1.rst).
It is a candidate, not a release. ``make signoff`` ended with status 2.

.. code-block:: text

   SIGNOFF FAIL ultx_chan (not signed off): 27 passed; failed: slack
     fail hold/func/FF: -0.000755 ns, u_ifft/g_pair[6].g_twiddle.u_twiddle/u_multiply/out_sample[30]$_DFFE_PP_/QN
       to u_ifft/g_pair[6].u_second/g_line.u_line/capture[10]$_DFFE_PP_/SI; 1 of 12326 endpoints
   SIGNOFF FAIL ultx_top (not signed off): 27 passed; failed: clocks, levels
   checks: make[1]: *** [flow/checks.mk:82: checks] Error 1

The top's tree step had already shown the cause of its clock failure::

   [INFO FLW-0961] 66 spare flops on the nearest ungated leaf, the farthest 194.8 um from its register
   [INFO FLW-0973] core_clk: 4131 pins, mean 533.6 ps, 516.0 to 682.0 ps, skew with the derates 215.1 ps
   [INFO FLW-0975] core_clk partition pins: 228.6 to 229.0 ps, 0.3 apart, their registers at 510.8 ps by the view

The top's spare groups in the corridor east of the top logic (x = 316 to
440 um) have no register of either clock within 30 um, and 34 to 105 um lie
between their flops and the nearest ungated ``core_clk`` register. Each was
hung on that register's leaf after the balance, so its clock pin arrived late
and set the range. Commit 754cb4f keeps any spare flop with no plain sink
within 30 um among the tree's plain sinks, so that the tree builds and
balances a branch for it; that change has not been run. The levels failure
follows from the channel's own failure. The channel's hold miss, 0.8 ps on one
scan path at the fast corner, has not been traced.

Not read from this run: the project checks' figures one by one, the lanes and
the IR drop of the new outline. The channel's tree of this run predates the
tree step's changes of runs/tree_chan_37.rst.
