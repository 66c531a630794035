Channel sign-off, first whole run
=================================

``signoff run signoff/ultx_chan.toml -j 6`` on the routed channel of
``chan_route_1`` (flow of commit 296fb62) took 20 minutes and ended in SIGNOFF
FAIL, with 15 checks passed. It was run without ``--record``, so its ``record``
check could not compare figures; ``make signoff`` now records.

.. code-block:: text

   SIGNOFF FAIL ultx_chan (not signed off): 15 passed; failed: coverage, gatesim, rtl,
   crossings, grid, ir, lvs, slack, clocks, electrical, record; open: bench, mutants
   figures: synth_cells=51642 die_area_um2=29086 core_area_um2=28348 cell_area_um2=8008.2
   wire_length_um=2.4297e+05 power_mw=70.673 period_ns=0.941 setup_slack_ns=-0.00206
   hold_slack_ns=-0.16999

Passed: lock, design, size, placement, structure, equiv, parasitics, corners,
exceptions, constrained, sdc, power (70.7 mW), routing, macros and drc (the deck
ran on 64 of 320 windows; 18,175 markers lie in rules that stock blocks break
and are not judged).

Functional timing is within a few picoseconds at every corner. The misses are
the lane window at the pins and five memory inputs:

.. code-block:: text

   fail output_setup/func/SS: -0.00206 ns, u_lane_tx/lane_frame to lane_frame; 9 of 36 endpoints miss
   fail output_hold/func/SS: -0.001026 ns, u_lane_tx/lane_data[20] to lane_data[20]; 2 of 40 endpoints miss
   fail output_setup/func/FF: -0.000448 ns, lane_frame; 2 of 36 endpoints miss
   fail hold/func/FF: -0.002627 ns, g_pair[4].u_first write_data[4] to its register file's wdata_in[4]; 5 of 12294 endpoints miss

Shift mode misses hold where the two trees meet, because ``scan_clk`` clocks
both and the ``smp_clk`` tree is about 200 ps shorter than the ``core_clk`` tree:
the Gray pointer into the read-side synchronizer (-170 ps, 10 endpoints) and the
lane pins against the mean arrival (-77 ps, 35 endpoints). The flow repairs hold
only in functional mode, where those paths are crossings.

.. list-table::
   :header-rows: 1

   * - check
     - failure
     - cause and next step
   * - bench, gatesim, coverage, mutants
     - run ``stalls`` fails on RTL, synthesized and final netlists
     - the read control's fault in ``tb/pending``; the RTL is being corrected
   * - crossings
     - one synchronizer entry matches nothing in the layout
     - the entry is removed from the configuration
   * - rtl
     - 320 delay-line registers unmatched, 36 multiplier sum bits only in the RTL
     - synthesis names a flop line's last stage after ``line_out`` and drops unread
       sum bits; both are now listed under ``[[retimed]]``
   * - grid, lvs, ir
     - 1,108 pins cut off in one macro gap; the fixed delay's supply pins on no net
     - no rows in macro gaps, and supplies connected before cells are kept from
       repair (second pass)
   * - clocks
     - 14 of 5,672 clock pins at 87 ps against 60 ps (typical)
     - leaves of at most 12 sinks (second pass)
   * - electrical
     - one scan input at 355 ps against 320 ps; ``scan_in[3:0]`` unbuffered
     - scan_in buffers in the scan script (second pass)
   * - slack
     - as above
     - shift-mode hold between the trees is open
   * - record
     - no row in ``runs/signoff.csv``
     - runs now pass ``--record``
