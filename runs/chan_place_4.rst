Channel macros on the M4 track grid
===================================

The stock route of ``chan_cts_trial_1`` stopped at the two 64x64 register
files, whose 208 signal pins each lay 16 nm off the M4 tracks. The floorplan
script now stands each macro's bottom a whole number of M4 pitches (48 nm) below
the core's north edge. Every macro but the register file already had such a
height, so only the two register files moved, 32 nm down. The floorplan check
gained a rule that every macro signal pin lies on an M4 track. It fails on the
floorplan of ``chan_place_3`` and passes on this one::

   FAIL pin_tracks: u_ifft/g_pair\[4\].u_first/g_line.u_line/g_macro.u_ram/u_macro has 208 signal pins off the M4 tracks
   FAIL pin_tracks: u_ifft/g_pair\[4\].u_second/g_line.u_line/g_macro.u_ram/u_macro has 208 signal pins off the M4 tracks

The channel was placed again from the floorplan (``make chan-abstract``, 6
threads, 11 minutes with the views) and timed with
``constraints/ultx_chan_func.sdc``, the slow-corner Liberty, placement
parasitics and ideal clocks. core_clk meets the clock by 23 ps. The worst path
is the 2048 line's phase register through its read select and the second
butterfly's sum, as in ``chan_place_2``::

   Startpoint: u_ifft/g_pair[6].u_second/g_line.u_line/phase[0]$_SDFFE_PP0P_
   Endpoint: u_ifft/g_pair[6].u_second/g_line.u_line/buffer[2][6]$_DFFE_PP_
   849.4   data arrival time
   872.7   data required time
    23.3   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - chan_place_3
     - chan_place_4
   * - core_clk WNS, slow
     - +55.7 ps
     - +23.3 ps
   * - macro pins off the M4 tracks
     - 416
     - 0
   * - cells at placement (taps included)
     - 55,853
     - 55,862
   * - utilization
     - 51.9%
     - 52.0%

The slack fell by 32 ps with a 32 nm move of two macros, so most of the change is
the placer's own variation between runs, and the 2048 line's read select stays
the path to watch. The top was not placed again on these views.

The placed database was also taken through the stock clock tree, global route
and detailed route (NUM_CORES=4), as in ``chan_cts_trial_1``. Detailed routing
now passed the register files without a DRT-0255 stop. Its first pass had
reached 70% with 5,127 violations when the run was stopped, after 49 minutes in
all. The later passes, which clear such markers, did not run.

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
       Completing 20% with 0 violations.
       Completing 60% with 5127 violations.
       Completing 70% with 5127 violations.
