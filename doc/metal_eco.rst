Bioko-ULTX metal-only ECO
=========================

A fault found after tape-out is mended in the metal and via layers alone, on
cells that the base layers already hold. Both levels carry spare cells for
that, and the metal-only ECO stage changes a released level's routed database
with them. It takes the level's ``6_final.odb`` and a change written as edits,
brings the spares that the change needs into use, leaves every cell where it
stands, routes only the nets that the edits touched, and writes the ECO's
database, GDS and views as the level's own final and view stages write them.
The base-layer check then compares the ECO's GDS with the released GDS.

Spare cells
-----------

Every spare instance is named ``spare_*``. The spares stand in groups, and
each group has a tie-low cell of its own (``TIELO*``, also named ``spare_*``).
Every input of a spare is tied to its group's tie net, and every output is
left open. A spare flop's clock is the exception, since the tree step joins it
to a ``core_clk`` leaf. The stage counts a spare as free while all its signal
inputs but a spare flop's clock are on a net driven by a spare tie-low cell
and none of its outputs drives a load. A spare that an edit has already taken
is not free for a later edit of the same change. Spares and their tie nets are
dont-touch, which the database enforces on every connection, so the stage
lifts the mark for each edit and puts it back.

Writing a change
----------------

A change lives in a folder of its own, ``eco/NAME/``, with one file for each
level that it changes, ``ultx_chan.eco`` or ``ultx_top.eco``. Each line is one
statement, words are separated by spaces, and ``#`` starts a comment. The
first statement names the level, and the stage stops if the database holds
another one. The statements are applied in order.

.. list-table::
   :header-rows: 1

   * - statement
     - effect
   * - ``level LEVEL``
     - the level that the change is for
   * - ``use NAME KIND near INSTANCE``
     - takes the free spare of that kind nearest to the instance, and calls it
       ``NAME`` in the lines below
   * - ``use NAME KIND near leaf CLOCK``
     - takes the free spare of that kind nearest to any leaf buffer of a gated
       branch of the clock
   * - ``connect PIN pin OTHER``
     - moves the pin onto the net of another pin
   * - ``connect PIN net NET``
     - moves the pin onto a net
   * - ``connect PIN new NET``
     - moves the pin onto a new net of that name
   * - ``connect PIN leaf CLOCK``
     - moves the pin onto the output net of the clock's gated leaf buffer nearest
       to the pin's cell
   * - ``disconnect PIN``
     - leaves the pin open
   * - ``move PIN OTHER``
     - moves every load of the first pin's net onto the second pin's net

A pin is written ``INSTANCE/PIN``. An instance is given by the name that a
``use`` line gave a spare, by its own name, or by a pattern with ``*`` that
must match exactly one instance (``u_regs/u_revision_bit0/*`` stands for the
tie cell inside that wrapper, whatever synthesis called it). A kind is a cell
family, the master's name without its drive strength and threshold
voltage (``BUF``, ``NAND2``, ``SDFH``), or a master name or pattern
(``BUFx2_ASAP7_75t_R``). A pin moved off a spare group's tie net leaves the
spare's other inputs tied. A ``move`` never takes a port's net, since a metal
change can't move a port.

A gated leaf of a clock is a buffer that drives a register's clock pin and
has a clock gate above it, found by following the tree from the clock's pin
(or from the clock mux beside it) through buffers, inverters and clock gates.
Spares are never followed, so a spare clock gate beside the tree's root is not
a branch until a change connects it. A spare flop clocked from the leaf of an
existing branch stays at that branch's arrival, which keeps ``core_clk`` skew
across the hierarchy where it was.

The change of the top's trial sets ``REVISION`` metal bit 0 to 1:

.. code-block:: text

   level ultx_top

   use buffer BUF near u_regs/u_revision_bit0/*
   connect buffer/A pin u_regs/u_revision_bit9/*/H
   connect buffer/Y new revision_metal_bit0
   move u_regs/u_revision_bit0/*/L buffer/Y

An ECO whose function differs from the release, as this one does, also carries
its RTL change as ``eco/NAME/rtl.patch``, made with ``git diff`` from the
repository's root, and any bench arguments that the ECO's sign-off runs need in
``eco/NAME/plusargs``. ``make metal-eco-rtl ECO=eco/NAME`` applies the patch to
a copy of ``rtl/`` under the ECO's build and writes a design description that
names the copy. The committed RTL never changes, so make rebuilds the
released databases from it.

Running the stage
-----------------

.. code-block:: text

   make chan-metal-eco ECO=eco/chan_spare_flop_1
   make top-metal-eco ECO=eco/chan_spare_flop_1
   make top-metal-eco ECO=eco/top_revision_1

Each level's ECO is built under ``build/flow/eco/NAME/LEVEL/`` with the
folders of an ORFS build (``results``, ``logs``, ``reports``, ``objects``).
The channel's ECO ends with its views. The top's ECO reads the channel views of
the same change when the change has a channel part, or those named by
``CHAN_ECO``, and otherwise those of the released channel. It ends with the
top's netlist synthesized from the ECO's RTL, or the released netlist where
the change has no patch.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``ECO``
     - (none)
     - the change's folder
   * - ``CHAN_ECO``
     - ``ECO`` if it has a channel part
     - the channel ECO whose layout and views the top reads
   * - ``METAL_ECO_RELEASE_ultx_chan``, ``METAL_ECO_RELEASE_ultx_top``
     - each level's ``build/flow/LEVEL/results``
     - the released database, constraints and GDS
   * - ``ULTX_METAL_ECO_EDIT_TIMEOUT``, ``ULTX_METAL_ECO_ROUTE_TIMEOUT``
     - 30 min, 5 h
     - limits of the edit and the routing sessions
   * - ``METAL_ECO_FINISH_TIMEOUT``, ``METAL_ECO_VIEW_TIMEOUT``
     - 2 h, 1 h
     - limits of the final report with the GDS, and of each view's session
   * - ``ULTX_METAL_ECO_ROUTE_TRIES``
     - 3
     - detailed routes, each after a DRT-1231 stop or violations against held
       wires
   * - ``FLOW_CORES``
     - 6
     - threads of each session

The stage runs these steps, each in an openroad session of its own:

#. ``metal_eco.tcl`` reads the released database, starts incremental global
   routing, applies the edits, removes the wires of every net that an edit
   touched and ends the incremental global route, which gives only those nets
   new guides. It stops if a cell was added, moved or resized. It then times
   every spare that is no longer free and writes the ECO's SDC (see Timing of
   ECO logic).
#. ``metal_eco_route.tcl`` runs the detailed router on that database. The
   released database keeps the global route's guides of every net, and the
   router routes every net that has guides, so each net that still has its
   wire loses its guides first and only the touched nets are routed. A held
   net has no guides, so the router can't move its wire, and a spacing
   violation between a new route and a held wire stays (runs/metal_eco_1.rst).
   After each route the session reads the router's report, and every held
   net that a violation names loses its wire and gets its released guides
   back. Where the router stops with DRT-1231 (a pin that it finds no access
   to), the nets that the message names are freed the same way. The route
   then runs again, up to ``ULTX_METAL_ECO_ROUTE_TRIES`` routes in all. The
   router still visits the whole die in each pass (15 minutes a pass on the
   channel at four threads, and 19 GB). Violations that are left stand in the
   router's report and fail the routing check of the ECO's sign-off. The
   session then compares every net's wire and every cell with the released
   database and writes ``6_1_fill.odb``. It stops on a net with pins but no
   wire and on any cell whose master, place or orientation differs.
#. ORFS's ``do-6_report`` and ``do-gds`` write ``6_final.odb``, ``.def``,
   ``.v``, ``.spef`` and ``.gds`` as the level's final stage does.
#. The base-layer check compares the ECO's GDS with the released GDS.
#. For the channel, the LEF and the Liberty of each corner are written as
   ``make chan-views`` writes them, and the LEF must equal the released one.

``reports/6_0_metal_eco.txt`` records every edit with its line, the spare
chosen for each ``use`` with its place and distance, each pin's old and new
net, every net touched, every net rerouted (marked where no edit touched it),
the nets freed after each route, and the count of cells checked against the
release. The router's own report is ``reports/6_0_metal_eco_drc.rpt``, and
the check's is ``reports/base_layers.txt``.

Base and metal layers
---------------------

The layers come from the PDK's stream layer map
(``$PDK_ROOT/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap``). Routing
starts on M2, but every cell's pins are on M1, and a spare brought into use
gets a new V1 cut and M1 enclosure on its pin. M1, V1 and every layer above
them are therefore metal. The base layers are the front-end and
middle-of-line masks below them.

.. list-table::
   :header-rows: 1

   * - class
     - layers (stream layer number)
   * - base
     - well (1), fin (2), Gate (7), Dummy (8), GCut (10), Active (11),
       Nselect (12), Pselect (13), LIG (16), LISD (17), V0 (18), SDT (88),
       SLVT (97), LVT (98), SRAMVT (110)
   * - metal
     - M1 (19), V1 (21), M2 (20), V2 (25), M3 (30), V3 (35), M4 (40), V4 (45),
       M5 (50), V5 (55), M6 (60), V6 (65), M7 (70), V7 (75), M8 (80), V8 (85),
       M9 (90), V9 (95)
   * - compared, not masks
     - P_SUB (3), SRAMDRC (99), BOUNDARY (100), TEXT (101), and from the flow's
       own map V0.LABEL (29) and DIEAREA (235)

Dummy gates, gate cuts and the threshold-voltage implants (SLVT, LVT, SRAMVT)
are base layers as well as the gates themselves. An LVT cell swapped for its
RVT twin differs from it on LVT alone, so a check without the implant layers
would pass that swap.

The base-layer check
--------------------

``scripts/check_base_layers.py`` (run with ``$PYTHON_EXE``, whose Python has
KLayout's module) reads both GDS and the layer map. It compares every layer
that is not metal, the base layers and the other named layers alike, and
fails on any difference, on a layer of either file that no map names, on a
base layer that the kit's map lacks, and on a file that it can't read. It does
not flatten. From the top cell down, it compares each cell of the released
layout with the cell of the same name in the ECO's layout: the cell's own
shapes on the compared layers, and the list of its instances whose cells hold
a compared shape anywhere below them, each with its cell, transformation and
array. A via or a routing cell has no compared shape and is left out. Equal
own shapes and equal placements in every cell give equal flat geometry on the
compared layers, so a pass means the flat base layers of both layouts are the
same. A change of hierarchy that flattens to the same geometry fails it,
which a metal-only change never makes.

``make check-base-layers-selftest`` builds small layouts from the kit's cell
layouts and shows that the check passes a metal change and fails a cell moved
by one site, a cell swapped for one of another function and the same width
(``NAND2xp5`` for ``NOR2xp33``, both 0.216 um in the LEF), an RVT cell swapped
for its LVT twin, a shape on a layer that no map names, a base layer missing
from the map and a file that is not a layout.

Timing of ECO logic
-------------------

A spare in use is timed as any other cell of its level. Both modes'
constraints of each level disable the arcs of the spare tie cells and of the
spares that are still free by the stage's test (see Spare cells), and of no
other cell. The test is made on the connections each time the constraints are
read, because the stage keeps a spare's name when an edit takes it. On a level
that no change has touched every spare is free, so the constraints disable
every ``spare_*`` cell there (704 in the channel). A spare flop that a change
clocks from a leaf launches and captures at that leaf's arrival.

The SDC that the flow writes for a released level names each spare that was
free when the tree step read the constraints. The edit session takes every
spare that is in use out of that list and writes the result as
``results/6_0_eco.sdc``, which becomes the ECO's ``6_final.sdc``, so the
stage's own final report times the ECO's logic as well. The ECO's sign-off
reads the level's constraints themselves. runs/spare_timing_1.rst shows a
path from a spare flop through a spare NAND2 into a register, untimed under
the earlier constraints and reported with these.

Sign-off of an ECO
------------------

Each ECO has its own sign-off configuration, with the same locked limits as
its level: ``signoff/ultx_chan_eco.toml`` for the channel and
``signoff/ultx_top_eco.toml`` for the top. It judges the ECO's database and
GDS, and its ``[frozen]`` table compares the ECO's final database with the
released ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - kept
     - what the sign-off command compares
   * - ``base_layers``
     - the same cells in the same places, fill too
   * - ``placement``
     - no released cell moved or removed
   * - ``clock_tree``
     - the tree's cells, places and sinks
   * - ``ports``, ``pins``, ``pin_order``
     - the ports, their shapes, and their edge and order
   * - ``outline``
     - die and core

The base-layer check of the GDS and the ``[frozen]`` table of the databases
are both needed. The first sees the masks that are written, the second the
names and masters that the netlist and the views are built from. A change
that clocks a spare flop adds a sink to the clock tree, so its configuration
lists that flop under ``except`` with the reason.

The ECO's paths are ``[vars]`` of the configuration, so that one file serves
the development runs as well:

.. code-block:: text

   signoff run signoff/ultx_chan_eco.toml -D eco=chan_spare_flop_1
   signoff run signoff/ultx_top_eco.toml -D eco=chan_spare_flop_1 \
     -D chan=build/flow/eco/chan_spare_flop_1/ultx_chan/results

The configurations repeat the rest of their level's configuration (modes,
macros, crossings, coverage exclusions and benches), and must follow it when it
changes.
