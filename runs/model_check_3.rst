Model check in shift mode: the path at ``scan_in[3]`` taken apart
===================================================================

``make check-model`` in the run of 9946e11 (runs/make_signoff_6.rst) failed in
shift mode at the slow corner at ``scan_in[3]`` of all four channels:

.. code-block:: text

   FAIL shift slow u_chan1/scan_in[3] setup slack: model 2902.6 ps, flat 2783.2 ps, difference +119.4 ps, tolerance 109.5 ps

Run ``model_trace_1``: the same two sessions as the check (the top with the
channel's slow view, and flat timing of both netlists), shift constraints, slow
corner, on that run's routed layouts, each with ``report_checks -path_delay max
-through [get_pins u_chan1/scan_in[3]] -format full_clock_expanded``; flat,
also the path that starts at the latch's output, which is where the check
judges an input whose worst path is a latch check. Nothing was changed.

The path
--------

Both sessions time the same path: ``scan_in[7]`` of the top (an input delay of
1500 ps against ``scan_clk``), five repeaters across the top, then inside the
channel an input buffer and two repeaters to ``scan_lockup_in_3`` (a DHLx1, open
while the clock is high), whose output feeds ``u_lane_tx/lane_data[9]/SI``.

.. list-table::
   :header-rows: 1

   * - figure
     - model session
     - flat session
   * - register that the input delay counts from, and its clock arrival
     - ``u_frontend/u_gearbox/offset[1]``, 563.7 ps
     - ``u_chan1/u_ifft/advance_q``, 582.6 ps
   * - arrival at the channel's pin
     - 2454.8 ps
     - 2473.7 ps
   * - inside the channel
     - the view's setup arc to ``smp_clk``: 56.4 ps
     - 205.4 ps to the latch's D, where it borrows 2134.5 ps; the latch's
       D to Q 35.3 ps, a hold buffer 26.1 ps, to the flop's SI at 2740.5 ps;
       the flop's clock at 5569.5 ps, 130.7 ps behind the channel's pin;
       setup 20.8 ps
   * - slack
     - 2902.6 ps
     - 2783.2 ps

Cause
-----

The 119.4 ps are two parts:

* 18.9 ps from the input delay's reference. The top's constraints count port
  budgets from the register nearest the mean clock arrival of the registers
  that a session sees (``at_mean_arrival``). The model session sees only the
  top's registers, whose mean stood 13 ps before the channels' in that run
  (runs/make_signoff_6.rst), and picks a top register; flat timing sees all of
  them and picks a channel register 18.9 ps later.
* 100.5 ps inside the channel. Flat, the channel's share of the setup check is
  the data path from the pin to the flop, plus the flop's setup, less the
  clock path from the pin to the flop: 266.8 + 20.8 − 130.7 = 156.9 ps. The
  view gives 56.4 ps. Ended at the latch's D instead, as if the latch were a
  register that captures on its opening edge, the same sum is
  205.4 − 7.3 − 130.7 = 67.4 ps, within 11 ps of the view (its session drives
  the pin with an ideal transition; in place the pin sees 74.9 ps). The view's
  arc therefore stops at the latch, and the 89.5 ps from the latch onwards
  (its D to Q, the hold buffer, and the flop's setup against the latch's
  −7.3 ps) are not in it.

The second part is how ``write_timing_model`` folds a latch that borrows; the
shift-mode slack there is about 2,800 ps in both sessions, so the view's
optimism hides no miss at the top. In release 1.0 the same path differed by
97.1 ps, within its tolerance of 110.6 ps; the first part has grown since, as
the top's registers moved earlier relative to the channels'.

What was done
-------------

Commit dca7e92 gives the top's tree the channel's latency as a late figure
(runs/tree_top_46.rst), which aims the top's registers at the channels' mean.
That is expected to bring the two sessions' reference registers closer and so
shrink the first part; the second part stays. The check, its tolerance and the
views' arcs are unchanged. The outcome is in the record of the next whole run.

Outcome (runs/make_signoff_7.rst): in the run of dca7e92 the difference is
116.9 to 120.5 ps. The first part did not shrink: the two sessions' reference
registers lie 19.5 ps apart (``g_antenna[0].u_grid_reader/reader_position[4]``
at 564.8 ps in the model session, ``u_chan2/u_ifft/g_pair[5].u_first/position[6]``
at 584.3 ps flat), and the view's arc is 58.2 ps.

Why the first part stays
------------------------

Run ``model_ref_1``: the shift-mode slow sessions of the check, each with the
constraint helper's own measure of ``scan_clk`` (``::clock_arrival::measure``,
midway between early and late, at each register's active edge), printed by
group of registers, on the routed layouts of 9946e11 and of dca7e92 (model
session on both, flat session on dca7e92). Nothing was changed.

* The model session measures 1,368 clock pins and the flat session 3,484. The
  model session's set is the top's own registers (1,360 of the flat set's
  top registers, at 529.5 ps) and, since its timer has no layout database from
  which to name the channel views as blocks, the eight clock pins of the four
  views, at 280.4 to 471.0 ps. The flat session adds 2,124 of the channels'
  registers at a mean of 556.3 ps: in shift mode the channels' ``smp_clk``
  side takes ``scan_clk`` through the branch to the far mux, so their lane
  transmitters (603 to 609 ps), output lockup latches (659 ps) and FIFO
  (550 to 609 ps) lie well after the top's registers.
* The means are 528.6 ps (model) and 545.8 ps (flat), 17.2 ps apart, which
  the chosen reference registers round to 19.5 ps. The model session cannot
  see the channels' registers, so the gap follows from the channels' shift
  tree and not from the top's aim.
* From 9946e11 to dca7e92 the model session's mean moved 2.7 ps (525.9 to
  528.6 ps), not the 6.2 ps of the top's functional ``core_clk`` mean: in
  shift mode the groups moved apart, the precoder and frontend +4.5 ps, the
  register block +5.1 ps, the grid readers +1.1 ps, the grid writer
  −1.6 ps, the sequencer −10.8 ps, the lane port flops −2.9 ps.

Moving the top's tree later narrows the first part by about the share of the
top's registers in the flat mean, so a move of 7 ps narrows it by about 6 ps
in the model session and widens the flat mean by about 2.7 ps (1,360 of
3,484), about 4 ps in all; the first part would still be about 15 ps, and
with the second part's 100 ps the difference stays above the tolerance.
That the check compares slacks whose input delays count from different
registers in its two sessions is listed as a weakness of the check itself:
part of each difference at an input comes from the sessions' reference
registers and not from the view.

Outcome (runs/make_signoff_8.rst): with the top's tree 6.9 ps later (e83a004)
the sessions' ``scan_clk`` means moved to 536.2 ps (model, +7.6 ps) and
550.0 ps (flat, +4.2 ps), and the reference registers to 14.7 ps apart; the
difference at ``u_chan1/scan_in[3]`` is 118.9 ps, the view's part 104.2 ps.

Outcome of the second part (runs/model_view_1.rst, runs/make_signoff_9.rst):
commit b5188d7 writes each scan input's setup arc through the input lockup
latch to the register behind it. In the whole run of b5188d7 the difference at
``u_chan1/scan_in[3]`` is +47.0 ps at the slow corner and +33.6 ps at the
fast corner, and the model check passes in both modes at both corners. The
first part, about 15 ps, stays as described above.
