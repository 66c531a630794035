Bioko-ULTX hand-off views
=========================

Bioko-ULTX goes to chip integration as the routed top level ``ultx_top``, which
holds four copies of the hardened channel ``ultx_chan``. ``make handoff`` gathers
the views of both levels into one folder, ``build/handoff`` by default, with a
subfolder for each level and a manifest. Every view is taken from the routed
databases of the flow and from the sign-off run of each level, so the folder
shows exactly what sign-off judged.

Contents
--------

Each level's subfolder holds the files below, named after the level (here
``ultx_chan``). The corners are those of sign-off.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - taken from
   * - ``ultx_chan.odb``
     - routed database
     - the flow's ``6_final.odb``
   * - ``ultx_chan.gds``
     - layout (the top's has the channels merged in)
     - the flow's ``6_final.gds``
   * - ``ultx_chan.lef``
     - abstract
     - the channel's view from ``make chan-views``. The top has none from the
       flow, so ``make handoff`` writes it with ``write_abstract_lef``.
   * - ``ultx_chan.v``
     - final netlist
     - sign-off's ``layout/final.v``
   * - ``ultx_chan_slow.spef``, ``_typical``, ``_fast``
     - parasitics of each corner
     - sign-off's ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``
   * - ``ultx_chan_func_slow.sdc`` and the other five
     - constraints of each mode (``func``, ``shift``) and corner
     - sign-off's ``timing/MODE/CORNER/effective.sdc``
   * - ``ultx_chan_slow.lib``, ``_typical``, ``_fast``
     - timing model of each corner
     - the channel's views from ``make chan-views``. The top's are written by
       ``make handoff``.

The databases, GDS and netlists of both levels hold the spare cells
(``spare_*``), and the top's also the tie cells of ``REVISION``.

The SDC files are the constraints as sign-off read them, written back after
reading, with times in ns and loads in fF. They disable, by name, the spare tie
cells and every spare that was free when sign-off read the constraints, so a
spare put to use by a metal-only change is timed. Each corner has its own
file, because a port budget counts from the mean arrival of the registers'
clocks, and the reference pin chosen for that mean differs between corners. The committed constraints in
``constraints/`` source the Tcl procedures that the sign-off command installs
(``/opt/signoff/sdc.tcl``) and can't be read without them.

The manifest, ``MANIFEST``, lists every file with its size in bytes, its
SHA-256 and the file it was copied from. The top's Liberty and LEF are marked
``written-here``.

Timing models
-------------

The channel's Liberty views are written by the flow from the routed channel and
its SPEF, each corner in an openroad session of its own, from the functional
constraints without their ``set_driving_cell`` lines, without the case analysis
on ``scan_en`` and ``scan_in``, and with propagated clocks. The views therefore
carry the setup and hold arcs of the scan inputs as well as the functional
arcs. ``make handoff`` writes the top's views from the top's routed database,
the top's SPEF of the corner and the channel's view of the corner, without the
driving cells but with the case analysis, so the top's views model functional
mode only. Every view in the folder is timed on the routed wires. Channel views
written before commit b9d69c3 were timed on placement estimates
(runs/chan_route_5.rst).

Each of the channel's four chains starts at an input lockup latch, which opens
on the rising edge of its tree, the same edge as the register behind it. In
place the shift data arrive while it is open and pass on to that register.
``write_timing_model`` ends a setup arc at a latch's D, as if the latch
captured there, which left the latch's D to Q, the wire to the register, the
register's setup and the clock between the two pins out of the arc: 58.2 ps
where the path to the register gives 130.1 ps at ``scan_in[3]`` at the slow
corner. Since commit b5188d7 the view's stage writes each scan input's setup
arc again with the same measure taken to the register, with the latch held
open. It stops unless the measure with the latch left alone gives the arcs
that ``write_timing_model`` wrote (runs/model_view_1.rst). Hold arcs end at
the latch, as in flat timing. The view has no check at the latch's closing
edge, which flat timing makes as the latch's borrow limit. This is a limit of
the view: at the shift period, flat timing has 380 ps of borrow left there at
the slow corner.

Each view puts every register at the mean latency behind its clock pin, so a
path that crosses a pin can differ from flat timing by up to the spread of the
level's clock tree.

``make check-model`` compares the channel's view with the channel itself. It
times the top once with the view and once flat with the channel's netlist and
SPEF, in both modes at the slow and fast corners. A path into a channel pin is
compared by its worst setup and hold slack, at the view's pin and at the cells
that the pin drives inside the channel. A path out of a channel pin is
compared by its latest and earliest arrival at the cells and ports that the
pin drives in the top, which are the same in both sessions. Where the worst
path into a pin ends at a latch that borrows, flat timing stops that path at
the latch's D and starts the next one at its output, while the view's arc runs
through the latch. The flat session therefore judges such an input's setup at
the latch's output pins and its hold at the latch's D. Slack is not compared at
an output pin, because a port budget counts from the mean clock arrival of the
registers that a session sees, and the session with the view sees none of
the channel's registers.

The tolerance for a pin is the spread of the channel's tree behind it, from its
earliest to its latest register clock pin with OCV, measured flat at each
corner in functional mode, plus the delay that an edge at the 320 ps slew limit
adds to the channel's input buffer (``BUFx2_ASAP7_75t_R``) over the sharp edge
of the view, with the 5% late derate. The check takes that allowance as 60 ps at
the slow corner and 41 ps at the fast corner (``CHECK_MODEL_EDGE_slow_PS`` and
``CHECK_MODEL_EDGE_fast_PS``). The view's arcs tell which tree is behind
a pin. The reset pins are left out, because the top bounds them from its own
pins with clock latency ignored, which a clocked arc of the view can't express.
Flat timing in ``make checks`` covers them.

On the fifth pass's layout, with views carrying the scan arcs, the check passed
in both modes at both corners (runs/model_check_2.rst). It then missed in shift
mode at the slow corner at ``scan_in[3]`` in the runs of dca7e92 and e83a004
(+120.5 and +118.9 ps, runs/model_check_3.rst). With the setup arcs through the
input lockup latch it passes in the run of b5188d7 (runs/make_signoff_9.rst),
whose figures are in the second table.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - figures
     - largest difference (ps)
     - tolerance there (ps)
   * - functional, slow
     - 616
     - +79.6
     - 190.7
   * - functional, fast
     - 616
     - +40.5
     - 125.7
   * - shift, slow
     - 392
     - +97.9 (``u_chan0/scan_in[3]``)
     - 110.6
   * - shift, fast
     - 392
     - +47.9 (``u_chan0/scan_in[3]``)
     - 66.5

.. list-table::
   :header-rows: 1

   * - mode, corner (run of b5188d7)
     - figures
     - largest difference (ps)
     - tolerance there (ps)
   * - functional, slow
     - 616
     - +74.8 (``u_chan0/gin_data[0]``)
     - 169.1
   * - functional, fast
     - 616
     - +37.1 (``u_chan0/gin_data[11]``)
     - 111.6
   * - shift, slow
     - 392
     - +59.3 (``u_chan1/gin_first``); +47.0 at ``u_chan1/scan_in[3]``
     - 169.3; 109.4
   * - shift, fast
     - 392
     - +33.6 (``u_chan1/scan_in[3]``)
     - 65.4

``make handoff`` on the fifth pass gave HANDOFF PASS with 32 views
(runs/make_signoff_3.rst), and again in the whole runs of e83a004
(runs/make_signoff_8.rst) and b5188d7 (runs/make_signoff_9.rst, release 1.1).
Release 1.2's hand-off gave HANDOFF PASS with 32 views in its whole run of
b5e06bc (runs/make_signoff_20.rst).

Building the folder
-------------------

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``FLOW_BUILD``
     - ``build/flow``
     - the flow's build, with each level's ``results/``
   * - ``SIGNOFF_OUT``
     - ``build/signoff``
     - the sign-off runs, one folder for each level
   * - ``HANDOFF_OUT``
     - ``build/handoff``
     - the hand-off folder
   * - ``HANDOFF_THREADS``
     - 3
     - threads of each openroad session

``make handoff`` depends on no flow target, so it never starts the flow. It
takes the two builds as they stand and stops if a file is missing or empty.
Where a sign-off run left out the netlist or the parasitics (a run with
``--only``), the flow's ``6_final.v`` or ``6_final.spef`` is taken instead, and
the manifest names it. Every file that a sign-off run records among its inputs
(``report.json``) must be the file handed off, with the same SHA-256, so a
hand-off can't mix one layout with the sign-off of another. The top's Liberty
and LEF are rebuilt only when the top's database, its SPEF, the channel's view,
the functional constraints or the script change. The other files are copied,
and a copy whose size and date match its source is kept. Logs and the stripped
constraints go to ``build/handoff.work``.

``make handoff-selftest`` shows that the hand-off fails on an empty view, on a
missing one, on a layout other than the one that sign-off judged and on
constraints of a view written here other than those that sign-off judged.

A metal-only ECO builds each level that it changes under
``build/flow/eco/NAME/LEVEL/`` and signs it off with its own configuration
(metal-only ECO document). ``make handoff`` reads one flow build and one
sign-off folder for both levels, so an ECO of the top alone can't be gathered
without the released channel beside it in that build. The hand-off has not
been run on an ECO.
