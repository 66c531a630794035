make signoff from an empty build with threshold-voltage swaps after the ECO's reroute
=====================================================================================

A clean clone of 406a236 with an empty ``build/``, from 14:26 on 1 January:
``make chan-views FLOW_CORES=10`` beside ``make top-synth FLOW_CORES=4``,
then ``make signoff FLOW_CORES=14 SIGNOFF_RUN_JOBS=5
TOP_SIGNOFF_RUN_JOBS=11`` from 16:16. Before the top's ECO stage began
(18:40) the clone was moved to 767f6c2, which changes only the ECO stage's
scripts (``flow/common/eco*.tcl``) and documents, so every stage through the
top's detailed route has the same inputs at 406a236 and 767f6c2, and the ECO
and final stages were built at 767f6c2. The channel's ``--release`` run
followed its record run, in a run of its own.

What 767f6c2 changes against make_signoff_16: at the end of the ECO stage's
reroute session, cells are swapped between the LVT and RVT versions of one
cell, which share outline and pins, on the rerouted wires
(``flow/common/eco_vt.tcl``): the top's ``core_clk`` tree cells from the root
down where that centres their registers on the aim within the span they had,
then data-path cells on paths with less than 5 ps of setup or 2 ps of hold.
The ECO session writes each register's clock arrival as it reads it, and the
swap step writes it as read on the rerouted wires, before and after the swaps
(``5_4_eco_clock_*.txt`` in the top's reports).

Top flow
--------

The ECO session read and did what it did in make_signoff_16, line for line:
the top's registers at 474.5 to 567.0 ps against an aim of 485.3 ps, the same
four taps, and 438.4 to 512.4 ps after the root and the sizing passes. The
reroute ended with 0 violations after 37 minutes. The swap step then read:

.. code-block:: text

   core_clk rerouted: 4140 registers at 428.7 to 504.7 ps, mean 476.9, against 488.3
   core_clk threshold pass 0, 101 cells swapped: 4140 registers at 438.5 to 504.3 ps, mean 491.3, against 488.3
   setup round 0: 0 endpoints below 5 ps, 0 cells swapped
   hold round 0: 26 endpoints below 2 ps, 0 cells swapped

All 101 swaps are tree cells from LVT to RVT: 49 leaf, 22 delay and 14
middle buffers, 8 clock gates of the grid buffers and readers, 5 stand-ins,
two group buffers and the root. The gate
``g_antenna[0].u_buffer/_592_`` and the buffers below it kept LVT, and its
registers rose only from 428.7 to 438.5 ps. On the database before the ECO
that gate's 132 um output wire read 67 ps of slew at its far end, over the
45 ps that a swap may leave, which would bar the swap; this was not read on
the rerouted database.
The hold step swapped no cell; why was not examined. The session's own slack
report after the swaps read setup -657.94 ps (TNS -39,637.7 ps) and hold
-4.05 ps, while the same database loaded afresh and extracted the same way
reads setup +9.80 ps: the session's incremental timing after the swaps is
stale, so its last report is not to be trusted.

In the session's reading, the registers behind gate
``g_antenna[0].u_buffer/_592_`` moved from 438.4 ps (after the ECO session)
to 428.7 ps after the reroute; flat timing read the earliest of them at
371.4 ps in make_signoff_16. A trace of the clock path of
``g_antenna[0].u_buffer/entry_data[1][6]`` on the routed database before the
ECO shows why the tap counts: ``core_clk_tree_1`` (x 217.8 um) feeds
``core_clk_tree_1_1`` 76 um to the east, which feeds ``core_clk_tree_group_6``
back at x 218.4 um, which feeds the gate, so the tap beside
``core_clk_tree_1`` skips about 300 um of wire. Replaying that one tap on the
same database, the session puts the gate's clock pin at 311.9 ps (383.3 ps
before) and leaves the other loads of ``core_clk_tree_group_6`` where they
were, since the extraction keeps that net's wire to the gate's old pin.

Project checks (``make checks``, flat timing)
---------------------------------------------

.. code-block:: text

   PASS setup func slow: WNS 9.8 ps;  PASS hold func slow: WNS 10.8 ps
   PASS setup func fast: WNS 11.1 ps
   FAIL hold func fast: WNS -1.1 ps, TNS -1.7 ps, 2 endpoints below zero
        u_frontend/u_precoder/y[14]$_DFFE_PP_/SI  -1.05 ps
        u_frontend/u_precoder/y[11]$_DFFE_PP_/SI  -0.65 ps
   PASS hold shift slow: WNS 26.7 ps; PASS hold shift fast: WNS 4.3 ps

.. code-block:: text

   core_clk at the slow corner, 26456 leaves
     level       leaves  earliest    latest
     top           4140     379.9     504.4
     u_chan0       5579     409.6     516.0
     u_chan1       5579     404.9     510.8
     u_chan2       5579     409.7     516.1
     u_chan3       5579     404.9     510.8
   PASS core_clk insertion slow: 516.1 ps at u_chan2/scan_lockup_in_0/CLK, limit 600 ps
   FAIL core_clk skew slow: 121.0 ps, u_chan2/scan_lockup_in_0/CLK late against u_grid_writer/g_antenna[0].u_buffer/entry_data[1][6]$_DFFE_PP_/CLK early, limit 100 ps

The fast corner of the clock check and the checks after it had not ended
when this record was written. The 379.9 ps of
``g_antenna[0].u_buffer/entry_data[1][6]`` is its early arrival, with the
derate; the clock check's dump (``build/checks/clocks/slow.txt``) gives its
late arrival as 438.50 ps, the figure that the threshold step read, so flat
timing and the step agree on that register. It stays about 50 ps before the
aim because the swap step left the tap, the gate and the middle buffer above
it in LVT (make_signoff_18 reads why).

The setup miss of make_signoff_16 (-9.3 ps at ``u_precoder/pair_sum[116]``)
is gone: that path now has +10.2 ps. The hold miss stays, on the same scan
path from ``g_antenna[0].u_buffer/entry_data[1][21]`` (-1.05 ps, was -1.25).

Sign-off
--------

The channel: ``SIGNOFF PASS ultx_chan: 28 passed`` (17:46) in the record
run, and ``SIGNOFF PASS ultx_chan: 29 passed`` with ``--release`` (19:30).

The top's run started at 19:58. When this record was written it had failed
``slack`` and passed every other check it had reached (lock, design, size,
placement, structure, parasitics, electrical, corners, grid, equiv, clocks,
constrained, sdc, exceptions, crossings):

.. code-block:: text

   FAIL  slack        40 of 42 items passed
     fail hold/func/FF: -0.00105 ns, u_grid_writer/g_antenna[0].u_buffer/entry_data[1][21]$_DFFE_PP_/QN to u_frontend/u_precoder/y[14]$_DFFE_PP_/SI; 2 of 8884 endpoints miss, by 0.0017 ns in all
     fail hold/shift/FF: -0.00105 ns, the same path

Setup passes in both modes at both corners. The top's DRC, LVS, bench and
power had not ended, so this record has no verdict of the top's run.

Not run
-------

``make handoff``, ``make flow-images`` and the top's ``--release`` run.
