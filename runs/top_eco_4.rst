The top's ECO stage with a tap for each late clock gate
=======================================================

Trials of the top's ECO stage (``make top-final FLOW_CORES=14``, which kept
every stage through detailed route by content and rebuilt the ECO and final
stages) on a copy of the build of runs/make_signoff_14.rst, each followed by
``make check-clocks`` and ``make check-timing``. The stages through route are
those of 4a090ea, whose inputs to them are the same as every later commit's.

Trial 1: taps
-------------

``eco_clock.tcl`` as at 4a090ea, with its gate step replaced: a late gate is
taken off its driver and fed by a new buffer (a tap) beside the driver of a
net higher up within 60 um of the gate, through buffers only. The session
tapped one gate, ``u_grid_writer/g_antenna[0].u_buffer/_591_``, with a
``BUFx4`` beside ``core_clk_tree_1``, and predicted the top's registers at
455.2 to 506.6 ps.

.. code-block:: text

   core_clk at the slow corner
     level       leaves  earliest    latest
     top           4140     412.0     524.5
     u_chan1       5579     406.1     511.7
   FAIL core_clk skew slow: 103.2 ps, u_grid_writer/g_antenna[0].u_buffer/entry_index[1][1]$_DFFE_PP_/CLK late against u_chan1/u_ifft/g_pair[3].u_first/g_line.u_line/cells[2][18]$_DFFE_PP_/CLK early, limit 100 ps
   PASS core_clk skew fast: 77.4 ps, limit 100 ps
   FAIL setup func slow: WNS -6.8 ps, TNS -6.8 ps, 1 endpoints below zero
   PASS hold func slow: WNS 13.6 ps;  PASS setup func fast: WNS 11.0 ps;  PASS hold func fast: WNS 3.3 ps
   PASS hold shift slow: WNS 33.0 ps; PASS hold shift fast: WNS 4.3 ps

The one setup miss is the path from ``g_antenna[0].u_buffer/_593_`` to the
first grid bank's ``addr_in[7]`` (launch at 506.8 ps), the same path as in
runs/make_signoff_14.rst.

The latest registers are those of ``g_antenna[0].u_buffer/_592_``, untapped,
at 524.5 ps, where the session had put them at 501.3 ps. The session was
replayed outside the flow on the pre-ECO database, extracted again, with the
same script: it gave the same figures as the flow's session, and
``report_net`` then showed ``core_clk_tree_group_6_net``, which the tapped
gate had left, with 7.8 fF of wire at one corner and none at the other.
Read again from the extraction (``read_spef`` for each corner, 31 s), the net
had 25.3 to 27.6 fF, and ``branch_45_leaf_3/Y`` came to 522.9 ps, against
522.5 ps in the routed layout. Applying the ECO's final cell sizes to the
freshly extracted pre-ECO database, with no pin moved, also gave the routed
figures within 0.5 ps. So sizing alone is timed right in the session, and a
change of pins loses the network of the net it touches.

Trial 2: taps, with the extraction read again after every change of pins
-----------------------------------------------------------------------

``eco_clock.tcl`` as at da23b96, from 05:33. The session tapped the same gate
and, on the extraction read again, saw the top's registers at 463.7 to
547.3 ps after the tap and 455.2 to 536.6 ps after the sizing passes: the
other late gates (``g_antenna[0].u_buffer/_592_``, ``g_antenna[1].u_grid_reader/_842_``)
were tried and not tapped, since a tap beside ``core_clk_tree_1`` skips two
stages and brings their registers too early. The routed result:

.. code-block:: text

   core_clk at the slow corner
     level       leaves  earliest    latest
     top           4140     402.6     526.3
     u_chan1       5579     404.8     510.5
   FAIL core_clk skew slow: 106.4 ps, u_grid_writer/g_antenna[0].u_buffer/entry_index[1][1]$_DFFE_PP_/CLK late against u_chan1/u_ifft/g_pair[3].u_first/g_line.u_line/cells[1][50]$_DFFE_PP_/CLK early, limit 100 ps
   PASS core_clk skew fast: 79.6 ps, limit 100 ps
   PASS setup func slow: WNS 3.7 ps;  PASS hold func slow: WNS 13.6 ps
   PASS setup func fast: WNS 11.1 ps; PASS hold func fast: WNS 3.3 ps
   PASS hold shift slow: WNS 33.0 ps; PASS hold shift fast: WNS 4.3 ps

Flat timing passes. The session's latest register, 536.6 ps, came out at
526.3 ps: a net that a gate leaves keeps the wire to the gate's old pin in
the extraction read again, so the session now errs late. Only 39 of the
top's registers are later than 512 ps: 13 behind ``branch_45_middle_0``
(gate ``g_antenna[0].u_buffer/_592_``, 525.0 to 526.3 ps) and 26 behind
``branch_68_middle_0`` (516.7 to 521.5 ps). From the channels' earliest
leaf (404.8 ps) and the common path, the top's latest may be about 520 ps,
so the 13 registers of ``_592_`` need about 6 ps more. A tap that skips one
stage (beside ``core_clk_tree_1_1``, 80 um from the gate, out of the step's
reach) or a tap with a delay cell would serve them; neither was tried.
