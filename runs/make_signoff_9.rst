make signoff from a clean checkout: scan-input arcs through the lockup latch
===========================================================================

``make signoff FLOW_CORES=10 SIGNOFF_RUN_JOBS=5 TOP_SIGNOFF_RUN_JOBS=11``,
then ``make handoff`` and ``make flow-images``, in one shell, on a fresh clone
of commit b5188d7 with an empty ``build/``, beside the locked limits. Against
the run of e83a004 (runs/make_signoff_8.rst) the commit carries one change:
the channel's view stage writes each scan input's setup arc through the chain's
input lockup latch to the register behind it (runs/model_view_1.rst).

The change acts only after the channel's final stage, so the channel's
layout is unchanged: its routed DEF and netlist are the same, byte for byte,
as in the run of e83a004. Its latency files and LEF are the same too, and its
three Liberty views equal those of run ``model_view_1``. The top reads the new
views, but its flow made the same choices. Its synthesized netlist, placed and
tree databases, final netlist and routed DEF are the same, byte for byte, as
in the run of e83a004. Every layout figure below is therefore that run's.

.. list-table::
   :header-rows: 1

   * - time (file dates of the build)
     - step
   * - 18:47
     - start
   * - 19:25
     - channel routed, final stage and the three timing views written; the
       view stage logs each scan input's arc (slow corner ``scan_in[3]``:
       130.1/121.7 ps, was 58.2/62.7 ps at the latch); the channel's sign-off
       run starts beside the top's flow
   * - 19:37
     - the top's tree stage ends
   * - 19:48
     - channel: SIGNOFF PASS
   * - 20:51
     - the top routed, its ECO stage and final stage done; the top's sign-off
       run starts beside ``make checks``, ``make scan-shift`` and
       ``make xcheck``
   * - 21:19
     - ``make signoff`` ends with status 0 (2 h 32 min); ``make handoff``
       passes (32 views) at 21:20, ``make flow-images`` at 21:21

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ultx_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ultx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  drc          3 of 3 items passed, 1632 s

Figures from each level's ``report.json``, equal to those of the run of
e83a004:

.. list-table::
   :header-rows: 1

   * - item
     - this run
   * - channel setup (slow) and hold (fast)
     - +15.6 ps, +4.9 ps
   * - channel static IR drop, clock pin slew
     - 1.22%, 40.0 ps
   * - top functional setup
     - +8.7 ps slow, +10.5 ps fast
   * - top functional hold
     - +14.1 ps slow, +7.4 ps fast
   * - top shift hold
     - +26.1 ps slow, +7.4 ps fast
   * - top clock pin slew, typical
     - 26.6 ps
   * - top static IR drop
     - 1.40%

Project checks
--------------

.. code-block:: text

   FLAT TIMING PASS
   CLOCKS PASS
   LANES PASS
   SHIFT EXCEPTIONS PASS
   MODEL CHECK PASS
   SLVT PASS
   FLOORPLAN TARGETS PASS

``make scan-shift``: SCAN SHIFT PASS. ``make xcheck``: XCHECK PASS, 20,135
cycles. ``make checks`` passes, so ``make signoff`` ends with status 0.
This has not happened in any whole run before.

The model check:

.. code-block:: text

   PASS func slow: largest difference +74.8 ps at u_chan0/gin_data[0] setup slack (model 460.8, flat 386.0, tolerance 169.1 ps), largest share of its tolerance 44% at u_chan0/gin_data[0] setup slack, 616 figures compared, 0 beyond
   PASS func fast: largest difference +37.1 ps at u_chan0/gin_data[11] setup slack (model 705.8, flat 668.7, tolerance 111.6 ps), largest share of its tolerance 33% at u_chan0/gin_data[11] setup slack, 616 figures compared, 0 beyond
   PASS shift slow: largest difference +59.3 ps at u_chan1/gin_first setup slack (model 4646.7, flat 4587.4, tolerance 169.3 ps), largest share of its tolerance 43% at u_chan1/scan_in[3] setup slack, 392 figures compared, 0 beyond
   PASS shift fast: largest difference +33.6 ps at u_chan1/scan_in[3] setup slack (model 3117.0, flat 3083.4, tolerance 65.4 ps), largest share of its tolerance 51% at u_chan1/scan_in[3] setup slack, 392 figures compared, 0 beyond
   MODEL CHECK PASS

At ``u_chan1/scan_in[3]`` the shift-mode difference is +47.0 ps at the slow
corner, against 109.4 ps (it was +118.9 ps), and +33.6 ps at the fast corner,
against 65.4 ps (it was +64.5 ps). The other figures of the project checks
are those of runs/make_signoff_8.rst: ``core_clk`` skew 96.9 ps slow and
75.4 ps fast, insertion 532.0 ps, ``smp_clk`` skew 65.6 to 65.7 ps slow, lanes
within −47.9 and −1.7 ps slow, ``fwd_clk`` spread 27.8 ps slow.

Release runs
------------

With the model check passing, ``signoff/pending`` holds no row. Commit cda2676
empties it and changes nothing else that the flow or sign-off reads (the lane
table and the images of this run). ``signoff run signoff/NAME.toml --release``
was then run on each level at cda2676, on this run's build, with its own
``--out`` (``build/signoff-release/NAME``). The channel's run used 5 jobs and
the top's 9, side by side, from 21:33. CI ran beside them at the lowest
priority.

.. code-block:: text

   SIGNOFF PASS ultx_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ultx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   PASS  drc          3 of 3 items passed, 1357 s     (channel; 64 of 320 windows)
   PASS  drc          3 of 3 items passed, 1972 s     (top; 360 of 1,800 windows)
   PASS  record       17 of 17 items passed, 0 s      (channel)
   PASS  record       18 of 18 items passed, 0 s      (top)

Every check that passed in ``make signoff`` passes again. ``record``, which
``make signoff``'s ``--record`` run had written rather than compared, now
compares each level's main figures with runs/signoff.csv and passes. The
channel's run ended at 22:01 and the top's at 22:09.

The same two runs were made again at commit 9c40939, which adds this record
and the documents and changes nothing that the flow or sign-off reads, on the
same build (``build/signoff-release2/NAME``), from 22:11:

.. code-block:: text

   SIGNOFF PASS ultx_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ultx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   PASS  drc          3 of 3 items passed, 1484 s     (channel)
   PASS  drc          3 of 3 items passed, 1991 s     (top)

Commit 9c40939 is tagged ``release-1.1``.

CI (``.ci/run``, ``make ci``) passed on a clean clone of cda2676 with an empty
``HOME`` in 50 min 31 s, at the lowest priority beside the first release runs.
