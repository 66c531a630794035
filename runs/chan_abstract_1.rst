Channel views for the top
=========================

``make chan-abstract`` writes the channel's LEF and one Liberty view for each of
the slow, typical and fast corners from the placed channel of chan_place_3
(``build/flow/ultx_chan/results/ultx_chan.lef`` and ``ultx_chan_slow.lib``,
``ultx_chan_typical.lib``, ``ultx_chan_fast.lib``, the paths that the top's
sign-off configuration names). Each view is written in its own session with
only its corner's libraries loaded, from ``constraints/ultx_chan_func.sdc``
without its ``set_driving_cell`` lines, on placement parasitics with ideal
clocks.

The forwarded clock
-------------------

With the SDC as it stands, ``fwd_clk`` is a generated clock of the view, and
``write_timing_model`` gives its pin clock-to-output arcs related to
``fwd_clk`` itself. The top defines ``fwd_clk0`` to ``fwd_clk3`` on its own
pins from ``smp_clk``, and finds no master path through such an arc.

Deleting the generated clock before the view is written moves the arcs to
``smp_clk``, but as a ``rising_edge`` and a ``falling_edge`` arc that each carry
a table for both output edges, one of them for a path that does not exist::

   related_pin : "smp_clk";  timing_type : rising_edge;
     cell_rise  5.32 ... (no such path)      cell_fall 47.35 ...
   related_pin : "smp_clk";  timing_type : falling_edge;
     cell_rise 45.58 ...                      cell_fall -1012.31 ...

A test netlist of one channel behind a BUFx4 on ``smp_clk``, with the top's
clock and lane constraints, shows that the top's generated clock does find its
master through these arcs, but the setup check takes the empty table and puts
the falling edge of ``fwd_clk0`` at -886 ps, for a slack of -1,091 ps on
``lane0_frame``.

``write_timing_model`` times only inputs that are not clocks from a default
arrival, and those paths become combinational arcs. So the script writes the
view a second time in the same session after ``delete_clock smp_clk``. The
path from ``smp_clk`` through the NOR of ``u_clock_forward`` and the output
buffer to ``fwd_clk`` then comes out as one ``combinational``,
``negative_unate`` arc, and it is the only arc of that view related to
``smp_clk``. The ``fwd_clk`` pin of the second view replaces the pin of the
first, which keeps every other arc with ``smp_clk`` as a clock. In the test
netlist the falling edge of ``fwd_clk0`` then lies at 191.5 ps (149.6 ps of the
BUFx4 and 41.9 ps of the arc), and ``lane0_frame`` has -19.3 ps of setup slack
and 156.0 ps of hold slack against it, with ideal clocks in the channel.

.. list-table::
   :header-rows: 1

   * - corner
     - ``smp_clk`` to ``fwd_clk`` rise, 5.76 fF
     - fall, 5.76 fF
   * - slow
     - 59.9 ps
     - 59.1 ps
   * - typical
     - 40.8 ps
     - 41.2 ps
   * - fast
     - 30.3 ps
     - 31.3 ps

The slow figure agrees with a direct report of the same path on the placed
channel (70.5 ps into 8 fF).

Caveats
-------

These views are taken before the clock tree, so neither the lane arcs nor the
``fwd_clk`` arc contains the smp_clk tree of the channel, and the lane skew at
the top cannot be judged from them. They must be written again from the
channel's database after the clock tree, with propagated clocks. The memory
views of the kit are typical only, so every arc through a macro is an
estimate. The spliced Liberty was read by OpenSTA without warnings. It was not
checked by the sign-off command.
