make signoff with a tap for each late clock gate
================================================

``make signoff FLOW_CORES=14 SIGNOFF_RUN_JOBS=5 TOP_SIGNOFF_RUN_JOBS=11`` at
da23b96, from 06:17 on 31 December, on a copy of the build of
runs/make_signoff_14.rst in which the top's ECO and final stages had just
been rebuilt with da23b96's ``eco_clock.tcl`` (trial 2 of
runs/top_eco_4.rst). The stage keeper kept every stage of both levels by
content: the stages through the top's detailed route are those of
make_signoff_14, whose inputs to them are da23b96's, and the ECO and final
stages are those of the trial, with the same inputs. The channel's views
were written again (same content). It is not a run from an empty
``build/``. Since the top's flow was already complete, the top's
``signoff run`` started at once, beside the channel's.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL ultx_top (not signed off): 27 passed; failed: drc, levels
   FAIL  drc     fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (465.68, 182.90) in ultx_top, (465.68, 182.58) in ultx_top; stock blocks have none
   FAIL  levels  fail ultx_chan: no run of its own has judged this GDS
   PASS  slack   42 of 42 (setup +3.7 ps slow, +11.1 ps fast; hold +13.6 ps slow, +7.4 ps fast)

The channel gave ``SIGNOFF PASS ultx_chan: 28 passed`` with the figures of
runs/make_signoff_14.rst (setup +19.5 ps slow, hold +2.1 ps fast in shift
mode). ``make signoff`` ended at about 07:24 with status 2.

The DRC markers lie on ``smp_clk_trunk_0_net``, the ``smp_clk`` trunk with
the ``ultx_trunk`` rule, where the reroute of the ECO stage drew a
0.256 um piece across M7 at x = 465.68 um (``NEW M7 ( 465680 182608 32 )
( * 182864 32 )`` in the final DEF). The rule's M6 width was set to the
minimum for M6.W.3 at db65f1b; the M7 piece was not examined further. The
deck ran on 370 of the die's 1,850 windows.

The ``levels`` check reads the channel's own sign-off of the same GDS, which
was still running when the top's run reached it: in this run the top's run
did not wait for a flow. Once the channel's run had ended, ``signoff run signoff/ultx_top.toml --only
levels --out build/signoff-levels/ultx_top`` passed (1 of 1).

Project checks
--------------

.. code-block:: text

   FLAT TIMING PASS   (setup +3.7 ps slow, +11.1 ps fast; hold +13.6 / +3.3 ps; shift hold +33.0 / +4.3 ps)
   core_clk at the slow corner, 26456 leaves
     level       leaves  earliest    latest
     top           4140     402.6     526.3
     u_chan0       5579     406.8     512.3
     u_chan1       5579     404.8     510.5
   FAIL core_clk skew slow: 106.4 ps, u_grid_writer/g_antenna[0].u_buffer/entry_index[1][1]$_DFFE_PP_/CLK late against u_chan1/u_ifft/g_pair[3].u_first/g_line.u_line/cells[1][50]$_DFFE_PP_/CLK early, limit 100 ps
   PASS core_clk skew fast: 79.6 ps, limit 100 ps
   LANES PASS, SHIFT EXCEPTIONS PASS, MODEL CHECK PASS, SLVT PASS,
   FLOORPLAN TARGETS PASS, SPARES PASS
   SCAN SHIFT PASS; XCHECK PASS, 20147 cycles

The skew misses by 6.4 ps at the slow corner. Only 39 top registers are
later than 512 ps: 13 behind gate ``g_antenna[0].u_buffer/_592_`` (525.0 to
526.3 ps) and 26 behind ``branch_68_middle_0`` (516.7 to 521.5 ps); see
runs/top_eco_4.rst.

Not run
-------

``make handoff``, ``make flow-images`` and ``signoff run --release`` of
either level on this build.
