make signoff with the three skew steps
======================================

``make signoff``, ``make handoff`` and ``make flow-images`` on a fresh clone of
commit d315eb7 with an empty ``build/``, from 19:42 on 29 December (``FLOW_CORES=12``,
``SIGNOFF_RUN_JOBS=5``, ``TOP_SIGNOFF_RUN_JOBS=11``). It is the first whole run
with the strobe control of 9d46298 and the skew steps of a9018e8 to d315eb7
(runs/tree_chan_50.rst, runs/top_eco_3.rst).

The channel's flow reached its final stage. Its views then stopped with
STA-2200: the views' pattern for the chain's input lockup latches,
``scan_lockup_in_*``, also matched the latch's new leaf buffer
``scan_lockup_in_0_leaf``. The clone was moved to 9c6783a, which matches the
latches by their whole name and changes nothing else, and ``make signoff
FLOW_CORES=14`` was started again at 21:36. The stage keeper kept every channel
stage by content (9c6783a changes no stage input), and the views and every
stage of the top were built anew, so the channel's stages ran at 12 threads and
the top's at 14.

The run ended at about 01:11, when every process of the session was stopped.
By then:

- the channel's ``signoff run`` had ended with SIGNOFF PASS, 28 checks
  (setup +19.5 ps slow, hold +2.1 ps fast in shift mode and +3.3 ps in the
  functional mode);
- the top's flow had reached ``6_final`` at 00:37 and its ``signoff run`` had
  passed 21 checks, up to ``ir``, with ``rtl``, ``mutants``, ``drc``,
  ``levels`` and ``goals`` not yet run, so it gave no verdict;
- the project's flat timing had passed (setup +3.6 ps slow, +11.1 ps fast;
  hold +13.6 and +3.3 ps) and the clock check had failed; the lane check was
  running, and the model, SLVT, floorplan, spare, scan shift and xcheck checks
  had not started;
- ``make handoff`` and ``make flow-images`` had not started.

Clocks
------

.. code-block:: text

   core_clk at the slow corner, 26456 leaves
     level       leaves  earliest    latest
     top           4140     411.7     561.3
     u_chan0       5579     406.5     512.0
     u_chan1       5579     404.8     510.5
   FAIL core_clk skew slow: 141.4 ps, u_grid_writer/g_antenna[0].u_buffer/entry_data[0][0]$_DFFE_PP_/CLK late against u_chan1/u_ifft/g_pair[3].u_first/g_line.u_line/cells[1][50]$_DFFE_PP_/CLK early, limit 100 ps
   FAIL core_clk skew fast: 108.7 ps, (the same pair), limit 100 ps
   BUDGET u_chan0 skew with OCV: 73.6 ps, budget 50 ps, over
   BUDGET top pin to u_chan0 core_clk pin, late: 216.2 ps, budget 200 ps, over

The channel's part is mended: its latest leaves are 512 ps, where runs/make_signoff_12.rst
had the input lockup latches at 530.6 ps, its skew with OCV is 73.6 to
73.8 ps (87.1 ps there), and the worst pair between two channels, or between a
channel's late leaf and a top register, is 85.3 ps.

The top's own tree is not. Its leaves lie at 470 to 561 ps, mean 489.4 ps,
and every one after 515 ps is behind one of three clock gates that stand far
from their registers (read from the flat dump and the routed database):

- ``u_grid_writer/g_antenna[0].u_buffer/_591_`` (44 registers, 542 to
  561 ps). The gate stands at x = 208.6 um, its middle buffer at the centre
  of its four leaves at x = 90.6 um, three of the leaves at x = 28 to 73 um
  and one at x = 205 um beside the gate. The gate's 118 um output wire leaves
  133.7 ps of slew at the middle buffer, and the leaf beside the gate is
  reached through 114 um back from the middle buffer.
- ``g_antenna[1].u_grid_reader/_842_`` (43 registers, 518 to 535 ps), the same
  arrangement with 119 um from the gate to its middle buffer.
- ``u_grid_writer/g_antenna[0].u_buffer/_592_`` (506 to 525 ps), beside
  ``_591_``.

The ECO stage's sizing of the top's tree (runs/top_eco_3.rst) moved the top's
registers from 474.5 to 567.0 ps to 470.2 to 558.2 ps in this run: no size of
the gates' middle or leaf buffers, or of the cells above them, shortens those
wires, and the cells above also clock registers that were on time.

From the dump, a top leaf late at L passes against every channel leaf when L
is at most about 520 ps (404.8 ps early at a channel, 15.1 ps of common path)
and when its early arrival is at least about 397 ps (512.2 ps late at a
channel).

Not run
-------

The top's ``signoff run`` to its end, the remaining project checks,
``make handoff``, ``make flow-images`` and ``signoff run --release``.
