ECO stage on the routed top, fifth pass
=======================================

The fifth pass's top (``top_route_5``) missed sign-off by 11.1 ps of setup at 14
precoder endpoints and by two slew pins (runs/top_signoff_5.rst). The ECO stage
(``flow/common/eco.tcl``, ``make top-eco``) was made a bounded stage of the make
chain on that database: it reads ``5_3_fillcell.odb``, extracts the routed wires
once and reads them into both corners, repairs, legalizes only the changed cells,
routes and writes ``5_4_eco.odb``, which replaces ``5_route.odb`` for the final
stage. Every trial ran on a copy of the fifth pass's top, with the fifth pass's
channel views, at commit d52530e or c008c8d.

What the stage read before repairing, in each trial:

.. code-block:: text

   worst slack max -11.08
   worst slack min 3.72          (functional and shift paths together, scan_en free)
   u_frontend/u_precoder/g_antenna[0].u_tree_im/_1875_/A  320.00  396.47  -76.47 (VIOLATED)
   u_frontend/u_precoder/g_antenna[1].u_tree_re/_1875_/A  320.00  370.26  -50.26 (VIOLATED)

These are sign-off's figures to the digit.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - what
     - result
   * - eco_top_1
     - repair_design, hold repair at 5 ps, setup repair at 5 ps; wires of the 95
       nets that reach a changed cell destroyed, the others kept; detailed route
     - the router's first pass ended at 1.3 million violations and the run
       stopped: ``Error: checkConnectivity break, net scan_in[0]``, then a
       segmentation fault
   * - eco_top_2
     - as eco_top_1, but every signal wire destroyed and routed again from its
       guide (the changed nets get new guides from the incremental global route)
     - routed to 0 violations in 23 minutes (9,569, 1,054, 461, 3, 0 in its five
       iterations; the flow's own route had 9,333, 1,123, 518, 11, 0); the run
       then stopped before writing its database, because the script was edited
       while openroad was still reading it
   * - eco_top_3
     - eco_top_2 again
     - written. After the round, setup -104.8 ps and four new slew pins up to
       618.8 ps behind two new buffers in ``g_antenna[3].u_grid_reader``; the two
       precoder pins still at 393.8 and 373.3 ps
   * - eco_top_4
     - repairs only, with the causes below mended, no routing
     - see below
   * - eco_top_5
     - the stage as committed at c008c8d, whole, five threads
     - 20 cells resized, none added; routed to 0 violations (9,312, 1,089, 506,
       5, 1, 1, 0); after the route setup -4.57 ps at one endpoint, hold
       3.65 ps, no slew or load violation
   * - eco_top_6
     - the stage as committed at 338450a: 15 ps of setup margin, and a second
       round of sizing and routing if the first leaves a miss; four threads
     - 63 cells resized, none added: the two slew drivers and 61 cells on
       setup paths, for which the repair reports 40 size steps and 31
       threshold-voltage moves; routed to 0 violations (9,340, 1,063, 492, 2, 0) in 45 minutes;
       after the route setup +6.11 ps, hold 3.92 ps, no slew or load violation,
       so no second round ran
   * - eco_top_7
     - the same stage in the clean-clone run of runs/make_signoff_4.rst, on
       that run's routed top (equal to the fifth pass's to the digit), ten
       threads
     - the same figures as eco_top_6; sign-off then failed ``routing`` with
       about 28,000 markers (21,513 of minimum area on M2, 2,979 of corner
       spacing on M3, others on M2 to M6) and ``lvs`` with 9 database wires
       missing from the GDS, although the router had counted none
   * - eco_top_8
     - the stage at c0b598a: the route in a session of its own, which loads
       the repaired, legalized database with its new guides and no signal
       wire; one round
     - the same repairs and the same router iterations (9,340, 1,063, 492, 2,
       0); setup +6.11 ps, hold 3.92 ps, no slew or load violation; sign-off's
       ``routing`` and ``lvs`` pass (``--only routing,lvs``, 362 s)

Causes of eco_top_3, read from its change list and log:

- The session never applied the flow's don't-use list, so repair used
  ``HB1xp67`` and ``HB4xp67`` delay cells as buffers.
- ``repair_design`` timed the buffers it inserted without wire (EST-0027: a new
  net has no parasitics until it is routed) and put 28 of them on long nets,
  which the routed wires then slowed to 619 ps.
- ``repair_design`` could not buffer the precoder's two nets (RSZ-0075 on the
  driver), so they were left as they were. Each is one XNOR2x1 driving a single
  carry-save input across 195 um and 146 um of wire.

The stage now applies ``DONT_USE_CELLS``, changes cell sizes only, and adds no
cell: the driver of each net over its slew or load limit is stepped up one
size of its family and threshold voltage, by the drive strength in its name
(XNOR2x2 is smaller than XNOR2x1, so area does not order them), and setup repair
runs with ``-skip_buffering -skip_gate_cloning -skip_buffer_removal``. The top's
hold margin is 0, since sign-off passes its hold (+9.7 ps, shift +5.0 ps) and
eco_top_1 added a buffer on a path that sign-off passes.

eco_top_4, the repairs of the committed stage on the routed wires, before
routing again:

.. code-block:: text

   [INFO FLW-0953] round 0: 2 drivers of nets over a limit, 2 stepped up
   [INFO FLW-0953] round 1: 0 drivers of nets over a limit, 0 stepped up
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0094] Found 25 endpoints with setup violations.
   [INFO RSZ-0051] Resized 19 instances: 14 up, 0 up match, 0 down, 5 VT
   [INFO RSZ-0043] Swapped pins on 4 instances.
   worst slack max 5.08
   worst slack min 3.72
   tns max 0.00

Both precoder drivers went from XNOR2x1 to XNOR2x2, and 19 cells on the
precoder's setup paths were sized up or moved to the lower threshold voltage.
No cell was added.

eco_top_5 shows the cost of routing every wire again: a path sized to +5 ps on
the old wires came out at -4.57 ps on the new ones. The stage therefore keeps
15 ps of setup margin, and repeats the sizing and the route once if the first
round leaves a miss.

eco_top_7 and eco_top_8 route the same database with the same router
iterations, so the wires differ in what the session did after the route. In
eco_top_7 the router ran in the session that had extracted the old wires,
destroyed them, opened and closed global route's incremental rounds, and
extracted again after the route before the database was written. The database
of eco_top_8 was written straight after the route and the fillers. Which of
those steps broke the written wires was not isolated. The databases of both
carry RC segments of the first extraction, where the flow's routed databases
carry none, and eco_top_8 passes with them.

