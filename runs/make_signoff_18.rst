The threshold step's three faults mended, and its database written with the router's patches
============================================================================================

On the build of make_signoff_17 (``/var/cache`` link of that clean clone), in
which every stage through the top's ECO session is kept by the content of its
inputs, from 22:45 on 1 January. Two commits change only
``flow/common/eco_vt.tcl``, the last step of the top's ECO stage:

- f274804: the clock pass may raise a load's slew to 80 ps (was 45 ps, the
  tree step's aim), the data passes map the timer's pins to database cells
  (a lookup by name found none under ``g_antenna[n]``, whose brackets the
  database escapes), and the extraction is read again before each data round
  and before the step's last report.
- 97c7537: the swaps are written into the routed database as
  ``eco_route.tcl`` wrote it ahead of the extraction, since
  ``extract_parasitics`` drops the router's patches.

Why the threshold step of make_signoff_17 left the misses
----------------------------------------------------------

Read on that run's rerouted database, in a scratch session that reverted its
101 swaps and ran the step again:

- The registers behind ``g_antenna[0].u_buffer/_592_`` hang on the ECO's tap
  ``core_clk_eco_tap_2_1``, the gate and ``branch_45_middle_0``, whose loads
  already read 60 to 72 ps of slew on the routed wires. The step kept every
  swap under 45 ps, so none of those three cells moved, and the registers
  stayed at 438.5 ps late against an aim of 488.3 ps. Swapping the three to
  RVT brings ``entry_data[1][6]`` to 480.2 ps.
- Make_signoff_17's clock check read that register at 379.9 ps; that is its
  early arrival, with the derate. Its late arrival in the same dump is
  438.50 ps, the figure the step read: flat timing and the step agree, and
  there was no gap between them.
- The hold pass found 26 endpoints below its 2 ps margin and tried no cell:
  every path ran through ``g_antenna[n]`` instances, which it looked up by the
  timer's plain names.
- The session's incremental timing read setup -657.94 ps after the swaps
  (-695.03 ps in the scratch session) where a fresh reading gave +9.80 ps;
  in the scratch session, applying the same swaps without the trial swaps
  read +6.48 ps. The cause inside the timer was not found.

Run at f274804 (``make signoff``)
---------------------------------

``make signoff FLOW_CORES=14 SIGNOFF_RUN_JOBS=5 TOP_SIGNOFF_RUN_JOBS=11``
from 22:45. Every channel stage and the top's stages through detailed route
were kept; the top's ECO and final stages were built.

- Channel: ``SIGNOFF PASS ultx_chan: 28 passed`` (00:14).
- The ECO session read and did what it did in make_signoff_17, line for
  line (474.5 to 567.0 ps before, four taps, 438.4 to 512.4 ps after). The
  reroute ended with 0 violations (35 minutes). The threshold step then read:

.. code-block:: text

   core_clk rerouted: 4140 registers at 428.7 to 504.7 ps, mean 476.9, against 488.3
   core_clk threshold pass 0, 66 cells swapped: 4140 registers at 480.2 to 504.3 ps, mean 492.3, against 488.3
   core_clk threshold pass 1, 0 cells swapped: 4140 registers at 480.2 to 504.3 ps, mean 492.3, against 488.3
   setup round 0: 0 endpoints below 5 ps, 0 cells swapped
   hold round 0: 6 endpoints below 2 ps, 7 cells swapped
   hold round 1: 0 endpoints below 2 ps, 0 cells swapped
   after threshold swaps: setup +6.48 ps, hold +2.20 ps (the flow's SDC, with 33 ps of hold uncertainty at the grid memories)

  The 66 clock swaps are LVT to RVT (57 buffers, 9 gates), the tap, gate and
  middle buffer above ``g_antenna[0].u_buffer/_592_`` among them; the 7 hold
  swaps are LVT to RVT on paths into the grid memories' ``wd_in``, four of
  them launching registers.
- Flat timing passed in both modes at both corners (setup +6.5 ps slow).
  The clock check passed at the slow corner (88.0 ps); the fast corner was
  stopped with the run (below).
- The top's run passed ``slack`` (42 of 42) and failed ``lvs``:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 1402 s
        fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 74.676 152.397 um, ...

  Each of the five is the end of a wire that runs on past a via by 3 nm
  with no extension. The top's final DEF held 4 ``RECT`` patches, the
  channel's 88,691: the step had written its database after
  ``extract_parasitics``, which drops the router's patches. The top's run
  and the checks were stopped at 00:57.

Run at 97c7537
--------------

``eco_route.tcl`` was run again by hand, as the ECO stage runs it (``make
top-orfs TARGET="run RUN_SCRIPT=flow/common/eco_route.tcl
RUN_LOG_NAME_STEM=5_4_eco_route" FLOW_CORES=14``), on the ECO session's
database of the run above: ``eco.tcl`` and the scripts it sources are the
same at both commits, and the session had repeated make_signoff_17's line for
line. Then ``make top-stamp`` and ``make top-final FLOW_CORES=14`` (01:47),
and beside each other the top's ``signoff run --record`` (11 jobs), the
channel's ``signoff run --release`` (3 jobs), and ``make checks``,
``scan-shift``, ``xcheck`` and ``flow-images`` at low priority.

The reroute and the step read exactly as at f274804 (0 violations, the same
73 swaps), and the step wrote ``73 swaps written into the routed database``.
The top's final DEF now holds 67,397 ``RECT`` patches.

Project checks (``make checks``, flat timing)
---------------------------------------------

.. code-block:: text

   PASS setup func slow: WNS 6.5 ps;   PASS hold func slow: WNS 13.6 ps
   PASS setup func fast: WNS 11.1 ps;  PASS hold func fast: WNS 3.3 ps
   PASS hold shift slow: WNS 33.0 ps;  PASS hold shift fast: WNS 4.3 ps
   FLAT TIMING PASS

   core_clk at the slow corner, 26456 leaves
     level       leaves  earliest    latest
     top           4140     414.3     504.3
     u_chan0       5579     409.6     516.0
     u_chan1       5579     404.9     510.8
     u_chan2       5579     409.7     516.1
     u_chan3       5579     404.9     510.8
   PASS core_clk insertion slow: 516.1 ps at u_chan2/scan_lockup_in_0/CLK, limit 600 ps
   PASS core_clk skew slow: 88.0 ps, u_chan2/scan_lockup_in_0/CLK late against u_chan1/u_ifft/g_pair[3].u_first/g_line.u_line/cells[1][50]$_DFFE_PP_/CLK early, limit 100 ps
   PASS core_clk insertion fast: 343.2 ps, limit 600 ps
   PASS core_clk skew fast: 76.6 ps, u_chan2/.../g_macro.u_ram_lower/u_macro/clk late against u_grid_writer/g_antenna[0].u_buffer/entry_data[1][6]$_DFFE_PP_/CLK early, limit 100 ps
   PASS smp_clk skew slow: 48.3 to 48.4 ps in each channel, limit 80 ps; fast 28.6 to 28.7 ps
   CLOCKS PASS

   PASS lane 0..3 slow: every bit within -48.4 and -3.0 ps, window -62 to +10 ps
   PASS fwd_clk spread slow: 29.8 ps, limit 150 ps

The top's earliest register went from 379.9 ps (make_signoff_17) to 414.3 ps
early at the slow corner, and the hold miss on the path
``g_antenna[0].u_buffer/entry_data[1][21]`` to ``u_precoder/y[14]/SI`` is
gone (flat hold func fast +3.3 ps, shift fast +4.3 ps).

``make checks`` passed every check (flat timing, clocks, lanes, shift
exceptions, model check, SLVT, floorplan targets, spares); the model check's
largest share of its tolerance is 74% (func slow, ``u_chan3/gin_data[20]``).
The lanes at the fast corner lie within -23.5 and -1.1 ps, the four
``fwd_clk`` within 14.4 ps. ``make scan-shift``: SCAN SHIFT PASS. ``make
xcheck``: XCHECK PASS, 20,147 cycles. ``make flow-images`` wrote the two
layout pictures of this run.

Sign-off
--------

The top's record run (01:47 to 03:01):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 842 s
   PASS  lvs          7 of 7 items passed, 1360 s
   PASS  drc          3 of 3 items passed, 4432 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail ultx_chan: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL ultx_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Slack: setup +6.5 ps (func, SS), hold +6.3 ps (func, FF) and +5.7 ps (shift,
FF). Every check but ``levels`` passed. ``levels`` failed because the
channel's GDS had changed since the channel's record run: ``make
top-final`` runs ``chan-views`` first, which merged the channel's GDS again
at 01:39 (same database, a new file: its SHA-256 changed from 1e4e93e3… to
7f16bdc8…), so no channel run had judged that file. This is a fault of the
make chain, not of the layout; it is listed as open.

The channel's run on the GDS of 01:39, at 97c7537: ``signoff run
signoff/ultx_chan.toml --release -j 3`` (01:47 to 03:48) gave ``SIGNOFF PASS
ultx_chan: 29 passed``. The record run ``-j 6`` into ``build/signoff``
(03:02 to 04:08) gave ``SIGNOFF PASS ultx_chan: 28 passed``; both read the
channel GDS 7f16bdc8….

The top's ``--release`` run (``-j 8``, ``build/signoff-release``, 03:02 to
04:24) started 20 s after that channel run had emptied its folder:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail ultx_chan: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL ultx_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

Its 29 passes include ``record``, which compares the top's figures with
runs/signoff.csv. Once the channel's run had ended, ``signoff run
signoff/ultx_top.toml --only levels`` (04:29) gave ``PASS levels 1 of 1``
(SIGNOFF PARTIAL, as ``--only`` gives). A second ``--release`` run of the top
(``-j 14``, ``build/signoff-release2``, 04:29 to 05:13), with the channel's
record run in place throughout:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2639 s
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 348.33, recorded as 68.588 (within 1.37)
   SIGNOFF FAIL ultx_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

``levels`` passes in it. ``record`` fails on power alone: the top's power
counts each channel copy with its own run's power (68.588 + 4 x 69.937 =
348.33 mW), and the record run, whose ``levels`` had found no channel run,
wrote the top's power without them into runs/signoff.csv. A record run of the
top with the channel's run in place, then a ``--release`` run, were not made
in this session, so the top's layout is not signed off here.

``make handoff`` (04:18 to 04:20): HANDOFF PASS, 32 views in
``build/handoff``, from the databases above.

Layout pictures of this run (``make flow-images`` at 97c7537): the top,
runs/make_signoff_18_top.png, and the channel, runs/make_signoff_18_chan.png;
``doc/images`` keeps release 1.1's.

Open after this run
-------------------

- A signed-off run: the top's record run and then its ``--release`` run,
  each with a channel run of the same GDS present throughout (the record's
  top power of 68.588 mW in runs/signoff.csv leaves out the four channels);
  a whole run from an empty ``build/``.
- The make chain merges the channel's GDS again whenever a target runs
  ``chan-views`` (``top-final`` does, also inside ``make signoff`` beside the
  channel's run), which gives the file a new hash with the same database.
  The channel's sign-off run then no longer covers the file the top's
  ``levels`` check reads.
