Top tree step: the shift clock's branch against its registers
=============================================================

Runs ``tree_top_40`` to ``tree_top_42`` repeated the top's tree stage (``make
top-redo STAGE=cts``, four threads) on the fifth pass's placement and channel
views. ``tree_top_40`` stopped in the new step, ``tree_top_41`` completed it, and
``tree_top_42`` ran the committed script again and gave the same figures in
every row below. The figures before the change
are the fifth pass's own tree stage, read in the same way. Global route,
detailed route, sign-off and the flat checks were not run.

Every shift-mode figure here comes from one session on each tree-stage
database: both corners' Liberty, placement parasitics with clock wires at M7's
resistance, and the shift constraints read after the tree as the flow reads
its own (``::clock_tree_built`` set, clocks propagated). The mean is
``mean_clock_arrival scan_clk`` of the constraint helpers that the shift
constraints source, and the port registers are the far ends of each timed
port's worst path. Arrivals are late, at the slow corner unless named.

Cause
-----

In the fourth pass's routed top, sign-off found ``scan_lockup_out_19`` 292.1 ps
ahead of the mean of ``scan_clk``'s registers, against 250 ps
(``runs/top_shift_5.rst``). The latch is the output lockup latch of the top's
``smp_clk`` chain and stays on the ``smp_clk`` root (``runs/tree_top_17.rst``).
In shift mode ``scan_clk`` enters at the west edge and reaches most registers
through the ``core_clk`` tree, while the ``smp_clk`` side gets it through the
branch to the far mux:

.. code-block:: text

   [INFO FLW-0984] scan_clk: branch of 3 stages over 480 um to u_smp_clock_mux/*

On the fifth pass's tree stage the latch reads 378.9 ps against a mean of
556.4 ps, 177.6 ps early. The other ``smp_clk`` side port registers
(``scan_lockup_in_19`` and ``u_strobe/strobe_sampled``, which captures
``sym_strobe``) read 520.7 ps, 35.8 ps early, because they sit behind the
builder's tree. How far the routed layout moves the latch from its reading
at the tree stage was not measured. The fourth pass's routed top had it 292.1 ps
early against a mean of 641.9 ps.

Fix
---

The branch gets delay stages (``BUFx4``, the top's ``ULTX_DELAY_CELL``) ahead
of the far mux until the middle of the earliest and latest registers behind
that mux meets the mean of every register and latch. The step times
``scan_clk`` with a clock of its own and the test ports at 1, then removes both
before repair. Only ``scan_clk`` takes the branch, so the functional tree is
unchanged. If no register behind the mux is timed, the step stops. It did so in
``tree_top_40``, whose first version took the mux's first cell for its output
(the branch ends on a buffer inside the mux's hierarchy,
``u_smp_clock_mux/wire3072``, and the mux itself is an AND2 and an AO21). The error then carried number 987 and has its own,
988, since:

.. code-block:: text

   [ERROR FLW-0987] no register behind u_smp_clock_mux/* is timed from scan_clk

``tree_top_41`` and ``tree_top_42``:

.. code-block:: text

   [INFO FLW-0987] scan_clk: 15 registers behind u_smp_clock_mux/* at 518.6 to 669.6 ps against the mean of 4210 at 581.3, behind 4 delay stages

The four stages add 98.0 ps at the slow corner and 56.5 ps at the fast one.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass, tree stage
     - ``tree_top_41``
   * - mean of ``scan_clk``'s registers, slow and fast
     - 556.4 and 346.0 ps
     - 567.1 and 352.1 ps
   * - ``scan_lockup_out_19``, against the mean
     - -177.6 ps (fast -110.5)
     - -90.2 ps (fast -60.2)
   * - ``scan_lockup_in_19`` and ``u_strobe/strobe_sampled``, against the mean
     - -35.8 ps (fast -17.6)
     - +51.6 ps (fast +32.8)
   * - widest port register from the mean (limit 250 ps)
     - 177.6 ps (fast 110.5)
     - 90.2 ps (fast 60.2)
   * - lane port registers, against the mean
     - -46.3 to -45.0 ps (fast -35.5 to -34.0)
     - +41.1 to +42.4 ps (fast +14.9 to +16.4)
   * - channel ``smp_clk`` pins
     - 506.7 to 507.1 ps (fast 316.9 to 317.3)
     - 604.7 to 605.1 ps (fast 373.4 to 373.8)
   * - channel ``smp_clk`` pins after their ``core_clk`` pins
     - 207.5 to 207.7 ps (fast 133.3 to 133.5)
     - 305.6 to 305.8 ps (fast 189.8 to 189.9)
   * - shift hold, worst (lane port scan inputs)
     - +33.8 ps (fast +12.1)
     - +33.8 ps (fast +12.1)
   * - shift hold into the lockup latches and behind them
     - +54.8 and +68.3 ps (fast +22.8 and +28.9)
     - unchanged
   * - shift hold into the channels' ``sym_strobe`` and ``sym_skip``
     - +125.0 ps (fast +48.1)
     - unchanged
   * - shift hold from ``sym_strobe``
     - +202.4 ps (fast +98.7)
     - +105.7 ps (fast +43.4)
   * - shift setup at the channels' ``smp_clk`` chain outputs (``scan_out[7]``)
     - +189.7 ps (fast +447.3)
     - +77.0 ps (fast +391.4)
   * - shift setup at ``scan_out[19]``
     - +474.8 ps (fast +706.6)
     - +362.0 ps (fast +650.7)
   * - shift setup, worst (``reg_ack``)
     - +94.5 ps
     - +94.5 ps
   * - functional setup, TNS and hold at the end of the stage (flow's report)
     - -0.74 ps, -0.89 ps, +12.07 ps
     - -0.74 ps, -0.89 ps, +12.07 ps
   * - hold buffers inserted by the stage
     - 5,108
     - 5,108

Every chain crossing at the top keeps its hold, since chain 19 lies wholly on
the ``smp_clk`` side and moves with it. What the delay costs is on the ports
whose far end stands on that side: ``sym_strobe``'s input hold and the setup of
the ``scan_out`` pins that the channels' ``smp_clk`` chains drive from a
falling edge.

The channel's side of the wider offset was read in a session of its own on the
fifth pass's routed channel (netlist and SPEF), with the channel's shift
constraints changed only to put a second clock on ``smp_clk`` whose source
latency is the offset. At offsets of 0, 133.4, 189.9, 207.7 and 305.8 ps no
path from a register on the ``core_clk`` pin to one on the ``smp_clk`` pin has a
hold check (the synchronizers' first stages keep their exception), and
``scan_out[3]`` keeps over 2.5 ns of hold. The only paths that fail there start
at the channel's inputs (``u_lane_tx/strobe_q`` from ``sym_strobe``: -41.1 ps
slow at today's 207.7 ps, -139.2 ps at 305.8 ps), because that model times
them from the ``core_clk`` side's mean. At the top the same pins are driven
from the ``smp_clk`` side and read +125.0 ps (fast +48.1) before and after.

Open
----

The step aimed at the middle of the side and ended 19.3 ps short of it: the
finished stage has the side at 476.9 to 618.7 ps against 567.1, where the step
read 518.6 to 669.6 against 581.3. Its mean counts the registers behind clock
gates, which the helper's mean leaves out with ``scan_en`` at 1 (1,352 timed
registers of the 4,210). The 42 to 51 ps by which the side itself arrives
earlier in the finished stage was not traced. The delay cells carry no
``dont_touch``, and later stages were not run, so whether repair after the tree
keeps them, and how far detailed routing moves the latch, is not known. The
typical corner was not read. Flat shift-mode timing across both levels needs
the routed top and was not run.

Not taken into the flow. The fifth pass's routed top, built without this step,
passes sign-off's shift-mode port skew (runs/top_signoff_5.rst), so the step's
cost on the ``sym_strobe`` input hold and the ``scan_out`` setup of the channels'
``smp_clk`` chains buys nothing there, and it was removed again.
