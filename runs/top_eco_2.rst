ECO stage on the routed top: the flat shift-mode hold miss
===========================================================

The clean-clone run of runs/make_signoff_4.rst signed the top off with shift
hold at +0.5 ps at the fast corner, while the project's flat timing check read
the same path at -0.8 ps (runs/checks_6.rst):

.. code-block:: text

   Startpoint: s_axis_tvalid (input port clocked by scan_clk)
   Endpoint: u_frontend/u_gearbox/push$_SDFF_PP0_
                         320.7  320.7   clock network delay (propagated)
                           0.0  320.7 v input external delay
     ... input1817, _2433_, _2434_, _2401_ ...   393.5   data arrival time
                         381.3  381.3   clock network delay (propagated)
                           5.0  394.3   library hold time
                                 -0.8   slack (VIOLATED)

The stream's budgets count from the mean register arrival (``at_mean_arrival``
in the SDC). Flat, that mean is taken over every register of the hierarchy,
and ``push`` is clocked 60 ps after it. Through the channels' timing views the
top reads the same path at +8.7 ps in functional mode and +0.5 ps in shift mode.
Flat timing reads +0.1 and -0.8 ps. A probe of every stream input (flat, fast
corner, both modes) found no other input below +11.7 ps.

Both trials ran the stage (``make top-orfs TARGET=do-ultx-eco``, ten threads)
on a copy of that run's routed top, with that run's channel views. The copy's
``5_route.odb`` was equal to the run's, byte for byte.

.. list-table::
   :header-rows: 1

   * - trial
     - what
     - result
   * - eco_top_9
     - the stage of ed976a9: hold repaired to a 10 ps margin at the top
     - Hold repair found 7 endpoints below 10 ps, the worst at
       ``g_antenna[0].g_bank[0].u_grid_ram/u_macro/wd_in[7]`` (3.72 ps), and
       inserted 7 buffers: six on the grid writer's and readers' memory inputs,
       one after ``u_frontend/in_alloc``. None went on the stream path, which the
       stage's session, in functional mode, reads above 10 ps. The run was
       stopped in its route.
   * - eco_top_10
     - the stage of fba50ec: no hold margin, and one ``BUFx2_ASAP7_75t_R`` ahead
       of ``u_frontend/u_gearbox/push``'s D pin (``ULTX_ECO_DELAY_PINS``), added
       after the repairs and legalized with the resized cells
     - See below.

eco_top_10, in the stage's log and change list:

.. code-block:: text

   [INFO FLW-0953] step 0: 2 drivers of nets over a limit, 2 stepped up
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0051] Resized 71 instances: 40 up, 0 up match, 0 down, 31 VT
   [INFO FLW-0955] 1 delay cells ahead of flat timing's hold pins
   [INFO FLW-0950] 64 cells added or resized
   added   eco_delay_09324 BUFx2_ASAP7_75t_R
   router: 9,517, 1,086, 509, 3, 0 violations
   after   worst slack max 3.63, worst slack min 3.85, tns max 0.00

The new cell changes the guides of its nets, so the route differs from the
first iteration on (eco_top_8 had 9,340, 1,063, 492, 2, 0), and setup came out
2.5 ps lower.

Sign-off's timing on that database (``signoff run signoff/ultx_top.toml --only
timing -j 4``, 214 s: electrical, parasitics, slack, corners, clocks,
constrained, sdc and exceptions pass) and the project's flat timing
(``make check-timing``), both against the run before:

.. list-table::
   :header-rows: 1

   * - figure
     - make_signoff_4 and checks_6
     - eco_top_10
   * - top setup, slow and fast
     - +6.1, +10.5 ps
     - +3.6, +9.5 ps
   * - top hold, slow and fast
     - +13.9, +7.6 ps
     - +14.6, +5.4 ps
   * - top shift hold, slow and fast
     - +30.6, +0.5 ps
     - +32.3, +5.4 ps
   * - flat setup, slow and fast
     - +6.1, +10.5 ps
     - +3.6, +9.5 ps
   * - flat hold, slow and fast
     - +8.5, +0.1 ps
     - +8.5, +1.2 ps
   * - flat shift hold, slow and fast
     - +25.8, -0.8 ps (FAIL)
     - +32.3, +5.9 ps (PASS)

The stage is unchanged at a5c22f9, the commit of the run from an empty
``build/`` in runs/make_signoff_5.rst.
