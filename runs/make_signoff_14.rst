make signoff with clock gates one level up
==========================================

``make signoff FLOW_CORES=14 SIGNOFF_RUN_JOBS=5 TOP_SIGNOFF_RUN_JOBS=11`` on a
clone with an empty ``build/``, from 00:59 on 31 December. The clone was made
at ffec26f and its channel flow started with ``make chan-final``; at 01:15,
during the channel's placement, it was moved to 4a090ea, which changes only
``flow/common/eco_clock.tcl`` (an input of the top's ECO stage alone) and
records, and ``make signoff`` was started at 01:44 once the channel's final
stage had ended. Every stage of both levels was built in this run, the
channel's at 14 threads, the top's at 14. It carries all five RTL mends
(3eee7b6, 9d46298). The channel's ``signoff run --release`` was run on the
same build at 02:45.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ultx_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ultx_chan (--release): 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  slack        37 of 42 items passed (ultx_top)
        fail setup/func/SS: -0.019289 ns (at least 0), u_grid_writer/g_antenna[0].u_buffer/_593_/QN to g_antenna[0].g_bank[0].u_grid_ram/u_macro/addr_in[7]; 7 of 8942 endpoints miss
        fail hold/func/FF: -0.024057 ns (at least 0), u_frontend/u_precoder/y[123]$_DFFE_PP_/QN to u_grid_writer/g_antenna[3].u_buffer/entry_data[1][27]$_DFFE_PP_/D; 182 of 8884 endpoints miss
        fail hold/func/TT: -0.011905 ns (at least 0), u_frontend/u_precoder/scaled_rows[57]$_DFFE_PP_/QN to u_read_control/phase[4]$_SDFFE_PN1P_/SI; 26 of 8884 endpoints miss

The channel's figures equal those of runs/make_signoff_13.rst (setup
+19.5 ps slow, hold +2.1 ps fast in shift mode, +3.3 ps in the functional
mode): every channel input is the same. The top's run ended with
``SIGNOFF FAIL ultx_top (not signed off): 28 passed; failed: slack``; DRC,
LVS, levels and goals among the 28. ``make signoff`` ended at 04:17 with
status 2.

Project checks
--------------

.. code-block:: text

   FAIL setup func slow: WNS -19.3 ps, TNS -75.6 ps, 7 endpoints below zero
   FAIL hold func fast: WNS -24.1 ps, TNS -2025.3 ps, 182 endpoints below zero
   FAIL hold shift fast: WNS -8.1 ps, TNS -18.0 ps, 5 endpoints below zero
   core_clk at the slow corner, 26456 leaves
     level       leaves  earliest    latest
     top           4140     410.2     543.5
     u_chan0       5579     407.4     512.9
     u_chan1       5579     405.7     511.3
   FAIL core_clk skew slow: 122.6 ps, u_grid_writer/g_antenna[2].u_buffer/entry_index[1][0]$_DFFE_PP_/CLK late against u_chan1/u_ifft/g_pair[3].u_first/g_line.u_line/cells[1][50]$_DFFE_PP_/CLK early, limit 100 ps
   PASS core_clk skew fast: 96.6 ps, limit 100 ps
   PASS smp_clk skew, every channel: 48.4 ps slow, 28.9 ps fast, limit 80 ps
   PASS fwd_clk spread slow: 29.8 ps, fast 14.4 ps, limit 150 ps

Lanes, shift exceptions, the model check, SLVT, floorplan targets and spares
passed, and so did ``make scan-shift`` and ``make xcheck`` (20,147 cycles).

What the ECO stage did
----------------------

The ECO session moved four clock gates of the top's ``core_clk`` tree
from ``core_clk_tree_group_6`` to its input net, the output of
``core_clk_tree_1_1``, two of them behind a delay cell, and predicted the
top's registers at 440.8 to 502.4 ps. The routed result is 475.6 to
543.5 ps. The gates' registers did come earlier (``_591_`` of the first grid
buffer from 542 to 561 ps in runs/make_signoff_13.rst to 518 to 532 ps), but
everything else below ``core_clk_tree_group_6`` came later.

The cause, read from the routed databases before and after the ECO (the
pre-ECO database extracted again and the session's resizes applied, against
the flat dump of this run): ``core_clk_tree_1_1`` stands at x = 293 um and
``core_clk_tree_group_6`` at x = 218 um, beside the gates. The four gates'
new pins on the net of ``core_clk_tree_1_1`` made the router carry that net
to them, and its wire delay to ``core_clk_tree_group_6`` rose from 15.0 to
36.4 ps, with 6.4 ps more in that buffer from the slower edge. The session
had no wire for the new pins and, as runs/top_eco_4.rst shows, dropped the
extracted network of the nets whose pins changed, so it saw none of this, and its hold
repair, which judged the grid buffers' registers about 28 ps earlier than
they are, left 182 hold misses at the fast corner (``u_grid_writer``'s
``g_antenna[3].u_buffer``, clocked 92 ps after the precoder at the fast
corner).

The step is replaced after this run by a tap of its own for each late gate
(runs/top_eco_4.rst).

Not run
-------

``make handoff``, ``make flow-images`` and the top's ``signoff run
--release``, since the layout fails.
