make signoff from an empty build with the trunk rule at M7's minimum width
==========================================================================

A clean clone of e9f76db with an empty ``build/``, from 16:03 on 31
December: ``make chan-views FLOW_CORES=14`` and ``make top-synth``, then
``make top-route FLOW_CORES=14``. During the top's placement the clone was
moved to 64215b4, which changes only the ECO stage's scripts
(``flow/common/eco*.tcl``) and documents; the stages through the top's
detailed route have the same inputs at every commit from e9f76db to
c9bc611. ``make signoff FLOW_CORES=14 SIGNOFF_RUN_JOBS=5
TOP_SIGNOFF_RUN_JOBS=11`` first ran at 1ae2713 (19:11), where the top's ECO
session stopped at its first tap (``FLW-0960``: the extraction's name map
carries escaped names, and the lookup stripped the escapes on one side only),
and again at c9bc611 (19:33), which mends that. The stage keeper kept every
stage by content, so the result is that of c9bc611's inputs from an empty
``build/``; the ECO and final stages were built in the second run.

What e9f76db changes against the layouts before: the ``ultx_trunk`` rule at
M7's minimum width (0.032 um) with double spacing, so that no double-width
jog can break M7.W.3, and ``make signoff`` starts the top's sign-off run only
once the channel's has ended. c9bc611's ECO step reaches taps within 110 um
and times each tap's own wire in its session.

Top flow
--------

The tree step read the top's registers at 484.6 to 526.0 ps on placement
wires. On the routed wires the ECO session read them at 474.5 to 567.0 ps
against an aim of 485.3 ps, tapped four of five late gates:

.. code-block:: text

   u_grid_writer/g_antenna[0].u_buffer/_591_  BUFx4 tap beside core_clk_tree_1
   g_antenna[1].u_grid_reader/_842_           BUFx6f tap beside core_clk_tree_1_1
   u_grid_writer/g_antenna[0].u_buffer/_592_  BUFx4 tap beside core_clk_tree_1
   u_grid_writer/g_antenna[2].u_buffer/_592_  BUFx24 tap beside core_clk_tree_1_1

and after the root and the sizing passes read them at 438.4 to 512.4 ps.
The reroute ended with 0 violations after 41 minutes.

Sign-off
--------

The channel: ``SIGNOFF PASS ultx_chan: 28 passed`` (21:07). Its
``--release`` run (``-j 4``, from 21:07) was stopped at 21:36, before its
end, to leave the machine to the top's run; it has no verdict.

The top's run started at 21:07, once the channel's had ended. At 21:34 it
had failed ``slack`` and passed every other check it had reached (lock,
design, size, placement, structure, grid, equiv, parasitics, electrical,
corners, crossings, clocks, constrained, sdc, exceptions, bench 16 of 16,
coverage, lvs, power); ``drc`` was still running, so this record has no
verdict of the top's run and nothing on the M7.W.3 markers.

.. code-block:: text

   FAIL  slack        39 of 42 items passed
     fail setup/func/SS: -0.00926 ns, u_frontend/phase_pending$_SDFFE_PP0P_/QN to u_frontend/u_precoder/pair_sum[116]$_SDFFE_PP0P_/D; 2 of 8942 endpoints miss
     fail hold/func/FF: -0.001254 ns, u_grid_writer/g_antenna[0].u_buffer/entry_data[1][21]$_DFFE_PP_/QN to u_frontend/u_precoder/y[14]$_DFFE_PP_/SI; 2 of 8884 endpoints miss
     fail hold/shift/FF: -0.001254 ns, the same path

Project checks (``make checks``, read at 21:34)
-----------------------------------------------

.. code-block:: text

   FAIL setup func slow: WNS -9.3 ps, TNS -13.2 ps, 2 endpoints below zero
   PASS hold func slow: WNS 13.6 ps;  PASS setup func fast: WNS 11.1 ps
   FAIL hold func fast: WNS -1.3 ps, TNS -2.2 ps, 2 endpoints below zero
   PASS hold shift slow: WNS 20.6 ps; PASS hold shift fast: WNS 2.8 ps
   core_clk at the slow corner, 26456 leaves
     level       leaves  earliest    latest
     top           4140     371.4     504.7
     u_chan0       5579     409.6     516.0
     u_chan1       5579     404.9     510.8
     u_chan2       5579     409.7     516.1
     u_chan3       5579     404.9     510.8
   PASS core_clk insertion slow: 516.1 ps, limit 600 ps
   FAIL core_clk skew slow: 129.5 ps, u_chan2/scan_lockup_in_0/CLK late against u_grid_writer/g_antenna[0].u_buffer/entry_data[1][6]$_DFFE_PP_/CLK early, limit 100 ps
   PASS core_clk skew fast: 92.9 ps, limit 100 ps
   PASS smp_clk insertion slow: 369.3 ps; smp_clk skew 48.3 to 48.4 ps slow, 28.6 to 28.7 ps fast, limit 80 ps

The setup miss's capture clock reads 391.9 ps against 481.4 ps at its
launch, and the hold miss launches from ``g_antenna[0].u_buffer``, behind a
tapped gate. The top's latest register, 526.3 ps in make_signoff_15, is at
504.7 ps, and the failing skew pair is now the top's earliest register
against a channel's latest. The earliest register, ``g_antenna[0].u_buffer/entry_data[1][6]``, is
clocked through ``branch_45_leaf_2``, ``branch_45_middle_0`` (``BUFx24``) and
gate ``g_antenna[0].u_buffer/_592_``, which the ECO moved onto tap
``core_clk_eco_tap_2_1`` beside ``core_clk_tree_1`` (read on the final
database). Those are the registers that were the latest of make_signoff_15,
at 525.0 to 526.3 ps. The session put every register at 438.4 ps or later;
routed, the earliest came out at 371.4 ps. So the session reads the
registers behind a tap that skips two stages at least 67 ps late; the cause
was not examined. In make_signoff_15, with one such tap (gate ``_591_``), the
session put every register at 455.2 ps or later and the top's earliest came
out at 402.6 ps; that record does not say which registers those were.

Not run
-------

``make handoff`` and ``make flow-images`` had not run when this record was
written, nor had the top's ``--release`` run; the channel's ``--release`` run
was stopped (above).
