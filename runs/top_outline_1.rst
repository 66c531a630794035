Top outline trials
==================

Three arrangements of the grid strip were placed, given their clock trees and
globally routed, together with the release 1.1 outline as a reference, to move
the top nearer 1.3:1. Each trial ran on its own copy of the checkout and its
own build, on one synthesis of the release 1.1 RTL and on the views of a
release 1.1 channel built from the same sources, with two threads:
``make top-synth`` (kept by its stamp), then ``make top-orfs TARGET=floorplan``,
``3_3_place_gp``, ``place``, ``cts`` and ``grt``, with ``make top-stamp``
after each. The channel's chain of ``make top-floorplan`` was left out, since
it would have written the channel's views again from the copied database. A
probe sourced as ``POST_GLOBAL_ROUTE_TCL`` timed the grid's paths and measured
its nets on the global route, and the floorplan's rows were checked against
the M5 straps in a separate session. Neither is part of the flow. The trials
carry no spare cells and no ``REVISION`` register.

Every trial keeps the core area of release 1.1 (177,500 um2), the orientation
rule of the grid macros (clock, enable and address pins next to the corridor)
and the pins, grid and halos of release 1.1.

A: pairs facing a shared 8 um gap
---------------------------------

In each row an antenna's two banks face one 8 um gap, and the backs of the
pairs abut (28 nm apart, a whole number of sites). The strip ends 1.54 um from
the channels. Die 490.698 x 365.58 um, 1.342:1. The floorplan made 2,712 row
pieces, and each meets an M5 strap of both supplies. The grid macros end
where planned::

   [INFO FLW-0943] grid macros end at 98.468 um, channels start at 100.008 um
   [WARNING PDN-0110] No via inserted between M6 and M7 at (489.0200, 1.8340) - (489.0240, 2.1200) on VDD

The last warning stands 112 times, along the east edge of ``u_chan1`` and
``u_chan3``, where one M7 strap overlaps the end of the channels' M6 straps
by 4 nm. The channels keep their vias to every other M7 strap.

The tree stage met setup after its repair (+0.1 ps), and the trunk reached
the channel pins 2.2 ps sooner than in the reference, as it is 9 um shorter::

   [INFO FLW-0980] core_clk: trunk of 2 stages over 295 um, 2 splits to 4 partition pins
   [INFO FLW-0975] core_clk partition pins: 232.4 to 232.8 ps, 0.3 apart, their registers at 500.5 ps by the view
   [INFO FLW-0973] core_clk: 4065 pins, mean 504.2 ps, 491.3 to 528.8 ps, skew with the derates 84.3 ps

Global route had no overflow and 6% less wire than the reference::

   Total          6581433        587961            8.93%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 407413 um

B: pairs facing a shared 6.5 um gap
-----------------------------------

As A with gaps of 6.5 um (4.5 um of rows for two macros). Die 487.674 x
367.74 um, 1.326:1. Every one of its 2,720 row pieces meets both supplies, and
the grid built without a warning. The top logic spread further east along the
corridor (the precoder to x = 400 um), and the tree stage ended with setup
missed and a wider spread of the top's registers::

   final |       0 |    1185 |      173 |      6 |    73 |    +0.0% |  -11.862 |      -49.9 |      -28.6 |      6 | u_frontend/u_precoder/y\[92\]$_DFFE_PP_/D
   [INFO FLW-0975] core_clk partition pins: 229.2 to 229.5 ps, 0.3 apart, their registers at 497.3 ps by the view
   [INFO FLW-0973] core_clk: 4065 pins, mean 504.6 ps, 488.8 to 538.4 ps, skew with the derates 96.1 ps

Global route had no overflow but 40% more wire than the reference, and setup
was still missed after its repair (-28.1 ps, TNS -227 ps)::

   Total          6585830        895550           13.60%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 605481 um

C: one 2 um gap beside each macro
---------------------------------

Every macro kept the release 1.1 orientation, with a 2 um gap beside its pin
edge and no rows in the grid strip, since M5 to M7 are free above the macros.
Die 481.194 x 372.6 um, 1.290:1. Every cell then has to stand in the corridor,
and global placement failed::

   [INFO GPL-1012] Total routability artificial inflation: 10428.07 (+194.22%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The routability step inflated the cells by 194% against 36 to 44% in the other
outlines, and the inflated area no longer fitted the corridor's rows. The
arrangement was not run further, since the read registers and hold buffers of
the grid's pins need rows beside the macros.

Figures
-------

The tree-stage figures come from the flow's own log lines, with placement
parasitics. The global-route figures are the probe's, at the slow corner with
global-route parasitics after the stage's repair. Overflow and wire are those
of each stage's first global route, and the incremental routes after repair
wrote no congestion report. Wire lengths of the grid's nets are
half-perimeters.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 outline
     - A
     - B
     - C
   * - die (um), aspect
     - 499.176 x 359.37, 1.389
     - 490.698 x 365.58, 1.342
     - 487.674 x 367.74, 1.326
     - 481.194 x 372.6, 1.290
   * - corridor beside grid macros, channels (um)
     - 23.9, 56.9
     - 30.1, 63.1
     - 32.3, 65.2
     - 37.4, 70.4
   * - routability inflation in global placement
     - 44.0%
     - 35.9%
     - 38.0%
     - 194%, diverged
   * - utilization at placement
     - 53.2%
     - 53.0%
     - 53.0%
     - (not placed)
   * - tree stage: setup WNS after repair
     - +0.4 ps
     - +0.1 ps
     - -11.9 ps
     -
   * - tree stage: core_clk at the channel pins
     - 234.6 to 235.0 ps
     - 232.4 to 232.8 ps
     - 229.2 to 229.5 ps
     -
   * - tree stage: top's core_clk registers, skew with the derates
     - 493.3 to 519.5 ps, 73.2 ps
     - 491.3 to 528.8 ps, 84.3 ps
     - 488.8 to 538.4 ps, 96.1 ps
     -
   * - global route: overflow, wire
     - 0, 432,546 um
     - 0, 407,413 um
     - 0, 605,481 um
     -
   * - global route: setup WNS, hold WNS
     - not measured
     - -0.7 ps, +12.6 ps
     - -28.1 ps, +11.5 ps
     -
   * - grid read data (``rd_out``): longest net, total
     - not measured
     - 39.4 um, 1,473 um
     - 52.6 um, 3,119 um
     -
   * - grid write data and address: longest net, total
     - not measured
     - 60.5 um, 2,653 um
     - 81.7 um, 4,435 um
     -
   * - read buses to the channels (``gin_*``): longest net, setup slack
     - not measured
     - 249.2 um, +237.8 ps
     - 229.8 um, +252.8 ps
     -
   * - worst slack into the grid macros: setup, hold
     - not measured
     - +110.7 ps, +21.0 ps
     - +114.6 ps, +20.0 ps
     -
   * - core_clk at the channel pins, global route
     - not measured
     - 248.6 to 249.2 ps
     - 245.7 to 246.4 ps
     -
   * - utilization at global route
     - not measured
     - 54.2%
     - 54.2%
     -

A was carried to the flow: it comes nearest 1.3:1 without losing a figure at
these stages, and its global route has the least wire. B is nearer 1.3:1, but
its top logic spread along the corridor, which cost 40% more wire and left
setup missed after repair. Its trunk was the fastest and its grid nets the
longest of the three that placed.

Not run: detailed routing, the ECO stage, sign-off and the project's checks on
any trial. The routed figures of release 1.1 that the tree-stage spread of the
top's registers bears on (flat ``core_clk`` skew 96.9 ps against 100 ps, top
setup +8.7 ps) are therefore not yet known for the new outline, and the whole
run of the release decides them. A's spread of the top's registers is 11.1 ps
wider than the reference at the tree stage, its latest registers being
reader 1's ``gin_data`` near the west end of the corridor.

The reference's global route stage was still in its hold repair after 75
minutes and was stopped there, so its probe figures are not measured. Its
overflow and wire come from the stage's first global route, before repair.
