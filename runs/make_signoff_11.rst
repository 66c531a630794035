make signoff with the mended RTL
================================

``make signoff FLOW_CORES=8``, then ``make handoff`` and ``make flow-images``, on
a fresh clone of commit 3eee7b6 with an empty ``build/``. It is the first whole
run with the mended read control, strobe control, register port and lane
transmitter (runs/rtl_mend_1.rst), the constraints that time every spare in use
(runs/spare_timing_1.rst) and the top tree step of 754cb4f. It is a candidate,
not a release.

Channel
-------

The channel was routed and signed off in the run. Sign-off failed one check:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed
       fail slew/func/TT: 69.837 ps (at most 60), u_fifo/head_word[19]$_DFFE_PP_/CLK; 26 of 5741 pins over
       fail slew/shift/TT: 69.837 ps (at most 60), u_fifo/head_word[19]$_DFFE_PP_/CLK; 26 of 5741 pins over
   SIGNOFF FAIL ultx_chan (not signed off): 27 passed; failed: clocks

The 34 ``head_word`` registers of the crossing FIFO hang straight from one
``smp_clk`` clock gate (ICGx8DC), and were placed over 6 x 20 um, where the
earlier run of 9a0fe2d below had them within 6.4 x 6.2 um. Two more of the 26
pins, ``u_lane_tx/drop_count[2]`` and ``[4]``, hung on a builder's leaf 77 um
away. The tree step now puts leaf buffers below every such gate and moves a
register more than 40 um from its leaf to the nearest leaf at the same depth
(runs/tree_chan_42.rst: 13.5 ps of clock slew on the gate's registers at the
typical corner after global route, against 72.2 ps, and no ``smp_clk`` pin over
60 ps). These changes have not had a whole run.

Every other check passed, timing among them:

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - release 1.1 (runs/make_signoff_9.rst)
   * - setup, functional, slow
     - +42.5 ps
     - +15.6 ps
   * - hold, fast
     - +5.2 ps
     - +4.9 ps
   * - static drop
     - 1.22%
     - 1.22%
   * - wire
     - 235,594 um
     - 231,220 um
   * - synthesized cells
     - 51,859
     - 51,742

The tree stage's report::

   [INFO FLW-0999] 19 spare groups (18 on the grid, 10 LVT of them), 704 spare cells, 1.36% of 51798 logic cells
   [INFO FLW-0961] 34 spare flops on the nearest ungated leaf, the farthest 19.8 um from its register
   [INFO FLW-0973] core_clk: 5573 pins, mean 305.3 ps, 292.5 to 327.5 ps, skew with the derates 62.8 ps
   [INFO FLW-0973] smp_clk: 174 pins, mean 160.7 ps, 145.9 to 182.8 ps, skew with the derates 50.8 ps

Top
---

The top's tree stage, with spare flops that have no register within 30 um
kept among the tree's sinks (754cb4f), brought ``core_clk`` from 516.0 to
682.0 ps (runs/make_signoff_10.rst) to 495.8 to 533.8 ps::

   [INFO FLW-0999] 34 spare groups (31 on the grid, 12 LVT of them), 695 spare cells, 1.93% of 36073 logic cells
   [INFO FLW-0961] 42 spare flops on the nearest ungated leaf, the farthest 26.8 um from its register
   [INFO FLW-0973] core_clk: 4134 pins, mean 512.9 ps, 495.8 to 533.8 ps, skew with the derates 85.2 ps
   [INFO FLW-0973] smp_clk: 145 pins, mean 208.5 ps, 206.8 to 217.1 ps, skew with the derates 30.0 ps

The top's detailed route ended with no violation after 2,840 s
(``[INFO DRT-0199]   Number of violations = 0.``). The top's ECO stage and
sign-off, the project checks, the hand-off and the images had not ended when
this record was written, so none of their figures is given here.

Run of 9a0fe2d
--------------

The same targets ran on a fresh clone of 9a0fe2d (the sources before the RTL
mends and the spare constraints) with eight threads. Its channel gave SIGNOFF
PASS, 28 checks, with hold +1.5 ps at the fast corner. Its top tree stage gave
``core_clk`` 497.6 to 529.9 ps with 79.7 ps of skew with the derates, and its
partition pins 228.6 to 229.0 ps. That run was stopped in the top's ECO stage to
free the machine for the run above, so its top has no sign-off.
