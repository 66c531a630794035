Top floorplan on a provisional channel view
===========================================

The top's floorplan (``floorplan.tcl``, ``pins.tcl``, ``pdn.tcl``) was run on
the top's first netlist with a channel LEF and Liberty written from the
channel's floorplan database, not from its placement, to try the scripts
before the placed channel existed. All four channels, the eight grid macros and
the 232 pins were placed by query, and the grid was built::

   [INFO MPL-0035] Macro u_chan0 placed. Bounding box (108.336um, 235.390um), (311.376um, 391.990um). Orientation R0
   [INFO MPL-0035] Macro u_chan2 placed. Bounding box (108.336um, 1.130um), (311.376um, 157.730um). Orientation MX
   [INFO FLW-0943] grid macros end at 108.40 um, channels start at 108.32 um
   [INFO TAP-0005] Inserted 2686 tapcells.
   [INFO PDN-0001] Inserting grid: channels - u_chan0

The M7 straps cross the channels and the M5 and M6 straps stop at their
edges. The east-most grid macro's routing gap is 6.4 um, because the channels
are placed first from the east edge.

Not run: the top's placement on the placed channel's views. The run was
stopped while it synthesized the top again after an RTL change, so there is no
placed top, no top WNS and no top layout picture yet.
