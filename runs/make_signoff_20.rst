make signoff from an empty build, in one run, at b5e06bc
=======================================================

A clean clone of b5e06bc with an empty ``build/`` (a link to an empty folder
under ``/var/cache``), on 2 January: ``make chan-views FLOW_CORES=10`` beside
``make top-synth FLOW_CORES=4`` from 06:33 (the channel's views at 08:09,
the top's netlist at 06:35), then ``make signoff FLOW_CORES=14
SIGNOFF_RUN_JOBS=5 TOP_SIGNOFF_RUN_JOBS=11`` from 08:01 to 11:20, status 0.
After the channel's record run, its ``signoff run --release -j 3`` ran into
``build/signoff-release/ultx_chan``; after ``make signoff``, the top's
``signoff run --release -j 12`` into ``build/signoff-release/ultx_top``
beside ``make handoff``, then ``make flow-images FLOW_CORES=14``. One script
ran these in turn; no stage was built by hand and no file was edited.

b5e06bc has the same stage inputs as 97c7537 (it changes flow.mk's final
targets, CI and records), and every database of this run equals the one of
make_signoff_18 and make_signoff_19 byte for byte: the channel's
``6_final.odb``, ``6_final.def`` and ``6_final.v``, and the top's
``1_synth.v``, ``3_place.odb``, ``4_cts.odb``, ``5_4_eco_grt.odb``,
``6_final.odb``, ``6_final.def`` and ``6_final.v`` (SHA-256 compared). Only
the files that carry a date differ (GDS, SPEF).

Flow
----

- Channel: synthesis to GDS in 1 h 32 min at 10 threads; GDS at 08:05
  (SHA-256 481d6bfc…).
- Top: floorplan at 08:11, detailed route at 09:31, the ECO session's
  database at 09:49. The reroute ended with 0 violations (25 min 39 s at 14
  threads). The threshold step read and did what it did in make_signoff_18:

.. code-block:: text

   core_clk rerouted: 4140 registers at 428.7 to 504.7 ps, mean 476.9, against 488.3
   core_clk threshold pass 0, 66 cells swapped: 4140 registers at 480.2 to 504.3 ps, mean 492.3, against 488.3
   hold round 0: 6 endpoints below 2 ps, 7 cells swapped
   66 clock cells, 0 setup and 7 hold cells swapped
   73 swaps written into the routed database

- ``make signoff`` runs ``chan-views`` before the channel's run and again
  inside ``top-final``; the second time every channel stage was kept and
  ORFS's ``finish`` did not run, so the channel's GDS kept its date (08:05)
  and hash, and the top's ``levels`` check found the channel's run of it.

Sign-off
--------

.. code-block:: text

   channel record run (-j 5, 08:02 to 09:07):
   SIGNOFF PASS ultx_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   channel --release run (-j 3, 09:08 to 10:37):
   SIGNOFF PASS ultx_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   top record run (-j 11, to 11:20):
   PASS  slack        42 of 42 items passed, 111 s
   PASS  lvs          7 of 7 items passed, 907 s
   PASS  drc          3 of 3 items passed, 3191 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ultx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   top --release run (-j 12, 11:20 to 12:08):
   PASS  slack        42 of 42 items passed, 124 s
   PASS  lvs          7 of 7 items passed, 994 s
   PASS  drc          3 of 3 items passed, 2851 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ultx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record runs wrote runs/signoff.csv equal to the file committed from
make_signoff_19.

Figures from each level's ``report.json``:

.. list-table::
   :header-rows: 1

   * - item
     - this run
   * - channel setup (slow) and hold (fast)
     - +19.5 ps (func), +2.1 ps (shift; +3.3 ps func)
   * - channel static IR drop, clock pin slew (typical)
     - 1.22%, 30.9 ps
   * - top functional setup
     - +6.5 ps slow, +249.6 ps fast
   * - top functional hold
     - +18.7 ps slow, +6.3 ps fast
   * - top shift hold
     - +18.7 ps slow, +5.7 ps fast
   * - top clock pin slew, typical
     - 30.2 ps
   * - top static IR drop
     - 1.10%
   * - DRC windows
     - channel 64 of 320, top 370 of 1,850
   * - mutants
     - channel 27 of 30 and 19 of 20; top 27 of 30 and 20 of 20
   * - coverage
     - channel 100% of lines and branches; top 99.7% of lines, 99.5% of branches
   * - power (typical, workload)
     - channel 69.94 mW; top 348.3 mW with its four channels

Project checks (``make checks``, ``scan-shift``, ``xcheck`` inside ``make signoff``)
-----------------------------------------------------------------------------------

.. code-block:: text

   PASS setup func slow: WNS 6.5 ps;   PASS hold func slow: WNS 13.6 ps
   PASS setup func fast: WNS 11.1 ps;  PASS hold func fast: WNS 3.3 ps
   PASS hold shift slow: WNS 33.0 ps;  PASS hold shift fast: WNS 4.3 ps
   FLAT TIMING PASS
   PASS core_clk insertion slow: 516.1 ps at u_chan2/scan_lockup_in_0/CLK, limit 600 ps
   PASS core_clk skew slow: 88.0 ps, limit 100 ps
   PASS core_clk insertion fast: 343.2 ps, limit 600 ps
   PASS core_clk skew fast: 76.6 ps, limit 100 ps
   PASS smp_clk insertion slow: 369.3 ps; skew 48.3 to 48.4 ps in each channel (fast 28.6 to 28.7 ps), limit 80 ps
   CLOCKS PASS
   PASS lane 0..3 slow: every bit within -48.4 and -3.0 ps; fast within -23.5 and -1.1 ps; window -62 to +10 ps
   PASS fwd_clk spread: 29.8 ps slow, 14.4 ps fast, limit 150 ps
   LANES PASS
   SHIFT EXCEPTIONS PASS, MODEL CHECK PASS, SLVT PASS (0%), FLOORPLAN TARGETS PASS, SPARES PASS
   scan-shift: SCAN SHIFT PASS
   xcheck: XCHECK PASS  20147 cycles checked in 11.6 s

The clock check's budgets of the plan (not limits): top pin to each channel's
``core_clk`` pin 215.2 to 219.6 ps late (plan 200 ps), 4.4 ps apart (plan
15 ps); each channel's pin to its registers 275.1 to 275.9 ps late mean (plan
280 ps), 74.0 ps skew with OCV (plan 50 ps). The model check's largest share
of its tolerance is 74% (func slow, ``u_chan3/gin_data[20]``). Utilization
54.6% (channel) and 54.3% (top); aspect 1.291:1 and 1.342:1.
``doc/lane_skew.rst`` is the lane table this run's ``make check-lanes`` wrote.

``make handoff`` beside the top's ``--release`` run: HANDOFF PASS, 32 views
in ``build/handoff``. ``make flow-images`` then wrote the two layout
pictures, now in ``doc/images`` (release 1.2's).

Open after this run
-------------------

- The ECO sign-off of a used spare and the metal-only ECO trials, as the
  README lists them; neither was run here.
