Channel timing model with scan arcs, fifth pass
===============================================

The fifth pass's ``make check-model`` (runs/checks_5.rst) passed functional mode
at all 616 figures and failed shift mode, because the channel's views were
written from the functional constraints, which hold ``scan_en`` and
``scan_in[*]`` at 0: the views had no arc from a scan input, and 32 figures were
found only flat.

Change 1 (commit d52530e, ``flow/common/abstract.tcl``): each view is written
from the functional constraints without their driving cells and without the
case analysis on ``scan_en`` and ``scan_in``. The fifth pass's routed channel
(``chan_route_5``) was written again, one openroad session a corner, into a copy
of its results. The slow view has 130 timing groups with a related pin against
118 before: setup and hold of the four ``scan_in`` pins and of ``scan_en``.

With those views the check failed in a new way, 16 figures a corner in shift
mode:

.. code-block:: text

   FAIL shift slow u_chan2/scan_in[2] setup slack: model 3192.4 ps, flat 0.0 ps, difference +3192.4 ps, tolerance 190.7 ps

Cause, read from ``report_checks -through u_chan0/scan_in_buffer_2/A`` in the
flat session: each chain enters the channel through its input lockup latch
(``scan_lockup_in_N``, a DHLx1 open while the clock is high). The path from the
port arrives at 2289.8 ps, after the latch has opened, and borrows 1829.9 ps, so
flat timing ends it at the latch's D with a slack of 0.0 and starts the next
path at its output. The model's arc runs through the latch to the first scan
flop. Flat, the path from the latch's output to
``u_ifft/g_pair[2].g_twiddle.u_twiddle/position[0]/SI`` has 3097.5 ps of slack
against the model's 3180.8 ps.

Change 2 (commit d52530e, ``scripts/check_model.tcl``): in the flat session, an
input whose worst path is a latch check is judged at that latch's output pins,
for setup; hold is still judged at the latch's D.

.. code-block:: text

   PASS func slow: largest difference +79.6 ps at u_chan0/gin_data[31] setup slack (model 460.5, flat 380.9, tolerance 190.7 ps), largest share of its tolerance 42% at u_chan0/gin_data[31] setup slack, 616 figures compared, 0 beyond
   PASS func fast: largest difference +40.5 ps at u_chan0/gin_data[11] setup slack (model 679.6, flat 639.1, tolerance 125.7 ps), largest share of its tolerance 32% at u_chan0/gin_data[11] setup slack, 616 figures compared, 0 beyond
   PASS shift slow: largest difference +97.9 ps at u_chan0/scan_in[3] setup slack (model 3110.2, flat 3012.3, tolerance 110.6 ps), largest share of its tolerance 89% at u_chan0/scan_in[3] setup slack, 392 figures compared, 0 beyond
   PASS shift fast: largest difference +47.9 ps at u_chan0/scan_in[3] setup slack (model 3272.0, flat 3224.1, tolerance 66.5 ps), largest share of its tolerance 72% at u_chan0/scan_in[3] setup slack, 392 figures compared, 0 beyond
   left out: core_rst_n smp_rst_n
   MODEL CHECK PASS

The run used the fifth pass's routed top (``top_route_5``), which was built on
the views without scan arcs; the check compares the view with the channel's
own netlist and SPEF inside that top, so the top's history does not enter it.
Functional figures are unchanged to the last digit. The closest figure is the
``smp_clk`` chain's input (``scan_in[3]``) at the slow corner, at 89% of its
tolerance, which is the spread of the channel's ``smp_clk`` tree plus the edge
allowance.

Not run here: ``make check-model-selftest`` with the new script; the release run
runs the check on its own layout.
