Channel views: scan-input setup arcs through the input lockup latch
===================================================================

The model check failed in shift mode at the slow corner in the run of e83a004
(runs/make_signoff_8.rst): the channel view's setup slack at ``scan_in[3]`` of
all four copies was 112.3 to 118.9 ps above flat timing's, against a tolerance
of 109.3 to 109.4 ps. runs/model_check_3.rst traced the difference: about
15 ps between the two sessions' reference registers, and about 100 ps because
``write_timing_model`` ends the view's setup arc at the chain's input lockup
latch.

Cause
-----

A chain's input lockup latch (``scan_lockup_in_N``, a DHLx1) opens on the
rising edge of its tree, the same edge as the register behind it. In place the
shift data arrive while it is open: flat timing lets them borrow and judges
them at the register (``u_lane_tx/lane_data[9]`` for ``scan_in[3]``), after
the latch's D to Q, a hold buffer, the register's setup and the clock between
the two pins. ``write_timing_model`` takes each setup arc's margin as the data
delay less the clock latency at the capturing pin plus the check's margin, at
the path's end, and for a latch that end is its D: the arc is written as if the
latch captured there on the rising edge. For ``scan_in[3]`` at the slow corner
that is 58.2 ps (rise) where the same measure to the register is 130.1 ps.

What was tried first
--------------------

Holding the latches open in the view's session (``set_case_analysis 1`` on
their clock pins, before ``write_timing_model``) gave a view with no arcs at
all at the four scan inputs: the timing model's own search starts from an
input delay without a clock, and such an arrival is not carried through a
latch that a constant holds open (a report from an input delay without a clock
ended at the latch's D; with ``-clock smp_clk`` it reached the register). That
view was not kept.

Change (b5188d7)
----------------

``flow/common/abstract.tcl`` now writes each scan input's setup arc again
after ``write_timing_model``:

* The stage finds each input lockup latch, its scan input and the clock of
  its tree, and stops unless there is one latch for each chain.
* It measures, with an input delay of 0 against that clock and without the
  SDC's derates (the timing model moves them aside too), the margin that
  ``write_timing_model`` takes, for a rising and a falling input. With the
  latch left alone, every path must end at the latch's D and the margin must
  equal the view's arc within 0.05 ps, or the stage stops. It then holds the
  latches open and measures again. No path may then end at a latch's D. The
  view's two setup values for that input are replaced by the new ones.
* Hold arcs stay as written: a hold path ends at the latch, and the check's
  hold figures at these pins agree within 8.6 ps.
* The view still has no check at the latch's closing edge. Flat timing makes
  that check as the latch's borrow limit. At the slow corner in shift mode,
  flat timing has 380 ps of borrow left at ``u_chan1/scan_lockup_in_3``
  (2,158.2 of 2,538.1 ps; run ``model_trace_3``, on the layouts of e83a004).
  This is listed as a limit of the view.

The self-check was seen to fail. In the first version the stage measured with
the SDC's derates left in, and it stopped with ``scan_in[1]: the setup margin
measured to the latch is -125.6 ps, the view has -140.9 ps``.

Run ``model_view_1``
--------------------

Run: the views of all three corners written with the change, from the routed
channel of the run of e83a004 (a copy of that run's build, layouts unchanged),
then ``make check-model`` against that run's top. The flat sessions' figures
are that run's, since they do not read the views.

Arcs written at the slow corner (rise/fall, ps):

.. list-table::
   :header-rows: 1

   * - input
     - clock
     - at the latch (``write_timing_model``)
     - through the latch
   * - ``scan_in[0]``
     - ``core_clk``
     - −221.8 / −202.4
     - −148.7 / −145.8
   * - ``scan_in[1]``
     - ``core_clk``
     - −140.9 / −128.6
     - −72.0 / −68.0
   * - ``scan_in[2]``
     - ``core_clk``
     - −222.5 / −203.0
     - −149.1 / −146.0
   * - ``scan_in[3]``
     - ``smp_clk``
     - 58.2 / 62.7
     - 130.1 / 121.7

Model check, shift mode, setup difference (model less flat) at the scan inputs:

.. list-table::
   :header-rows: 1

   * - figure
     - before (make_signoff_8)
     - with the change
   * - slow, largest (``u_chan1/scan_in[3]``)
     - +118.9 ps
     - +47.0 ps
   * - slow, range over the 16 inputs
     - +97.0 to +118.9 ps
     - +37.3 to +48.5 ps
   * - fast, largest (``u_chan1/scan_in[3]``)
     - +64.5 ps
     - +33.6 ps
   * - fast, range over the 16 inputs
     - +53.2 to +64.5 ps
     - +25.7 to +33.6 ps
   * - hold difference, both corners
     - −8.6 to +1.6 ps
     - unchanged

.. code-block:: text

   PASS func slow: largest difference +74.8 ps at u_chan0/gin_data[0] setup slack (model 460.8, flat 386.0, tolerance 169.1 ps), largest share of its tolerance 44% at u_chan0/gin_data[0] setup slack, 616 figures compared, 0 beyond
   PASS func fast: largest difference +37.1 ps at u_chan0/gin_data[11] setup slack (model 705.8, flat 668.7, tolerance 111.6 ps), largest share of its tolerance 33% at u_chan0/gin_data[11] setup slack, 616 figures compared, 0 beyond
   PASS shift slow: largest difference +59.3 ps at u_chan1/gin_first setup slack (model 4646.7, flat 4587.4, tolerance 169.3 ps), largest share of its tolerance 43% at u_chan1/scan_in[3] setup slack, 392 figures compared, 0 beyond
   PASS shift fast: largest difference +33.6 ps at u_chan1/scan_in[3] setup slack (model 3117.0, flat 3083.4, tolerance 65.4 ps), largest share of its tolerance 51% at u_chan1/scan_in[3] setup slack, 392 figures compared, 0 beyond
   MODEL CHECK PASS

What is left at these inputs is about 15 ps between the sessions' reference
registers (runs/model_check_3.rst) and the derates, which a view's scalar arc
does not carry and flat timing applies to the channel's data and clock paths.

The top's own view (``make handoff``) is not changed. Its functional SDC holds
the top's scan inputs, so it has no arcs there.

This run used a copy of the layouts of e83a004. The change also reaches the
top's flow, which reads the views, so the whole run of b5188d7 decides.

Outcome: in the whole run of b5188d7 (runs/make_signoff_9.rst) the channel's
views equal this run's, byte for byte, and so does the top's layout, so the
model check gives the figures above and passes.
