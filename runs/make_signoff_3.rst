make signoff from a clean checkout, third run
=============================================

``make signoff FLOW_CORES=10 SIGNOFF_RUN_JOBS=5``, followed by ``make handoff``,
was started at 09:38 on a fresh clone of commit ff0512d with an empty ``build/``
and an empty environment (``env -i`` with only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE`` and an empty ``HOME``). Commits that changed no
input of a stage already built were brought into the clone while it ran, with
``git checkout`` of the new commit, and the stage keeper judged each stage by the
content of its inputs. The table gives every step.

.. list-table::
   :header-rows: 1

   * - time
     - clone at
     - step
   * - 09:38
     - ff0512d
     - channel synthesis to detailed placement, tree stage, global route
   * - 10:16
     - e318a0c
     - the gearbox's two cycles (top SDC) and the bench probe came in during the
       channel's detailed route; no channel stage input changed
   * - 10:20
     - e318a0c
     - channel routed (0 violations, 21 minutes), GDS and views; its sign-off run
       started and failed its design check on the bench probe, which read names
       inside the top outside a define
   * - 10:24
     - dafcecd
     - the probe guarded by ``ULTX_BENCH_PROBES``. The channel's sign-off run
       started again as a separate command
   * - 10:49
     - dafcecd
     - the top's global placement stopped with GPL-0305 (a NaN step) after 23
       minutes, so ``make signoff`` ended; the channel's run went on
   * - 10:56
     - 763db3d
     - pending rows only: the channel's run had failed only on its clock slew row,
       which nothing failed any more
   * - 11:12
     - cabc19d
     - top placement without the timing-driven rounds; ``make signoff`` started
       again over the first run's build: every channel stage kept, the channel's
       sign-off run started again beside the top's flow
   * - 11:27
     - cabc19d
     - the top's tree stage stopped with RSZ-3014: the new memory-clock step took
       the channels' clock pins, held off the tree at that point, for memories
   * - 11:31
     - 8070d32
     - the memory-clock step runs in the channel only. The top is run from its
       tree stage outside the make chain (``make top-redo STAGE=cts``, ``STAGE=route``, ``STAGE=finish``,
       ``make top-orfs TARGET=do-gds``)
   * - 11:41
     - 8070d32
     - the channel's sign-off run ends: SIGNOFF PASS (runs/chan_signoff_5.rst)
   * - 12:37
     - 8070d32
     - top routed (0 violations in 23 minutes), final database and GDS
       (runs/top_route_5.rst). The top's sign-off run (every check but DRC) and a
       DRC run beside it, ``make checks``, ``make scan-shift`` and ``make xcheck``
       started as separate commands, those of the ``signoff`` target
   * - 12:59
     - 8070d32
     - the top's sign-off run ends: SIGNOFF FAIL on setup (-11.1 ps) and slew
       (2 pins) (runs/top_signoff_5.rst)
   * - 13:02
     - 8070d32
     - ``make handoff``: HANDOFF PASS, 32 views in ``build/handoff``
   * - 13:13
     - 8070d32
     - ``make checks``, ``make scan-shift`` and ``make xcheck`` end
       (runs/checks_5.rst); the top's DRC run, at 97 of 360 windows on three jobs,
       is stopped and started again on 13
   * - 13:36
     - 8070d32
     - the top's DRC run passes (runs/top_signoff_5.rst)

The channel's last sign-off run read commit cabc19d, whose files that run reads
are the same as at 8070d32. The change to ``cts_finish.tcl`` at 8070d32 alters
the channel's tree-stage stamp but none of the commands that the channel runs,
so the channel was not built again. The flat checks' lane table names the commit
as ``8070d32-dirty``: the clone's only changes then were the layout pictures and
the channel's recorded sign-off figures, which the run itself wrote.

So this run is not the single, uninterrupted ``make signoff`` of one commit that
a release needs: the top was built by its stage targets after two stops, the
top's sign-off ran in two parts without ``--record``, and the clone moved
between commits whose stage inputs, for what was already built, did not change.
Release 1.0 was therefore not made.

Results. The channel gives SIGNOFF PASS. The top routes clean and passes every
check, DRC included, but setup (-11.1 ps at 14 precoder endpoints) and data slew
(2 pins at 396.5 and 370.3 ps). Of the project's checks, lanes, shift
exceptions, SLVT, floorplan targets, scan shift and the four-state check pass;
flat timing fails on the same precoder setup, the clock check on ``core_clk``
skew (158.5 ps) and ``smp_clk`` skew (89.6 ps), and the model check on the
views' missing scan arcs (runs/checks_5.rst).
