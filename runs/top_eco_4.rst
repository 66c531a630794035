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

Not finished at the time of this record.
