Hand-off and channel timing model, fourth pass
==============================================

``make handoff`` and ``make check-model`` were run at commit 89a5a29 on the
fourth pass's routed levels (channel ``chan_route_4``, top ``top_route_4``) and
on their sign-off runs (``runs/chan_signoff_4.rst``, ``runs/top_signoff_4.rst``),
read-only, with ``FLOW_BUILD`` and ``SIGNOFF_OUT`` set to that pass's build
folders::

   make handoff HANDOFF_OUT=build/handoff_dev
   make check-model CHECKS_OUT=build/model_dev CHECKS_THREADS=3
   make check-model-selftest CHECKS_OUT=build/model_dev CHECKS_THREADS=3

``CHECK_MODEL_STALE`` named the third pass's channel results, whose Liberty
views come from the RTL before revision 1 and from the old clock tree.

Hand-off
--------

The folder holds 32 files (967 MB) and passed. The top's three Liberty views
took about 30 s each, one openroad session a corner, and its LEF 25 s. A second
``make handoff`` started no session and copied nothing. Eight of the files are
among the inputs that the sign-off reports record, and each has the recorded
SHA-256: the channel's database, GDS, LEF and three Liberty views, and the top's
database and GDS. The top's functional constraints, from which its views are
written, are also the judged ones.

The top's sign-off run used ``--only`` and left out the checks ``bench``,
``coverage``, ``mutants``, ``gatesim``, ``rtl``, ``frozen``, ``antenna``, ``drc``,
``rebuilt``, ``faults`` and ``record``. It still wrote every file that the
hand-off takes (the netlist, three SPEF files and six SDC files), so no flow file
stands in for one. Both levels' shift constraints have changed since those runs
(commits e063983 and 80aad62), so the folder holds the shift constraints as the
runs read them, not the committed ones. A sign-off run on the present
constraints must come before these views are handed out.

``make handoff-selftest`` passed. It fails, as it must, on an empty netlist and
a missing LEF, on a GDS other than the judged one and on constraints other than
the judged ones, and passes once all are mended.

Timing model
------------

.. code-block:: text

   FAIL func slow: largest difference +179.7 ps at u_chan1/gin_data[18] setup slack (model 292.3, flat 112.6, tolerance 208.8 ps), largest share of its tolerance 105% at u_chan3/lane_data[6] late arrival, 616 figures compared, 4 beyond
   FAIL func fast: largest difference +130.3 ps at u_chan1/gin_data[18] setup slack (model 578.4, flat 448.1, tolerance 152.5 ps), largest share of its tolerance 120% at u_chan3/lane_data[6] late arrival, 616 figures compared, 122 beyond
   FAIL shift slow: largest difference +145.4 ps at u_chan1/scan_out[2] early arrival (model 3282.7, flat 3137.3, tolerance 208.8 ps), largest share of its tolerance 105% at u_chan3/lane_data[6] late arrival, 360 figures compared, 36 beyond
   FAIL shift fast: largest difference +130.0 ps at u_chan1/scan_out[2] early arrival (model 3026.1, flat 2896.1, tolerance 152.5 ps), largest share of its tolerance 120% at u_chan3/lane_data[6] late arrival, 360 figures compared, 155 beyond
   MODEL CHECK FAIL

Each flat session took about 2.5 minutes and 3.6 GB, each session with the view
about 30 s. The trees were measured flat in functional mode, from the first
cell behind each clock pin to every register clock pin with OCV.

.. list-table::
   :header-rows: 1

   * - tree
     - spread, slow
     - tolerance, slow
     - spread, fast
     - tolerance, fast
   * - ``core_clk``
     - 148.8 ps
     - 208.8 ps
     - 111.6 ps
     - 152.6 ps
   * - ``smp_clk``
     - 67.8 ps
     - 127.8 ps
     - 37.0 ps
     - 78.0 ps

The difference is the view's figure less the flat one, in functional mode. A
positive difference is optimistic for a setup slack and pessimistic for a late
arrival.

.. list-table::
   :header-rows: 1

   * - pins
     - tree
     - figure
     - slow
     - fast
   * - ``gin_data``, ``gin_first``, ``gin_long_cp``, ``gin_valid``
     - ``core_clk``
     - setup slack
     - +85.1 to +179.7 ps
     - +72.4 to +130.3 ps
   * -
     -
     - hold slack
     - -138.4 to -51.5 ps
     - -116.3 to -53.6 ps
   * - ``gin_credit``
     - ``core_clk``
     - late and early arrival
     - +121.2 to +136.9 ps
     - +107.0 to +113.5 ps
   * - ``sym_strobe``, ``sym_skip``
     - ``smp_clk``
     - setup slack
     - +66.0 to +87.7 ps
     - +47.0 to +76.1 ps
   * -
     -
     - hold slack
     - -86.9 to -60.6 ps
     - -76.3 to -51.3 ps
   * - ``lane_data``, ``lane_frame``, ``lane_busy``, ``lane_ready``
     - ``smp_clk``
     - late and early arrival
     - +96.2 to +133.7 ps
     - +71.5 to +93.4 ps
   * - ``scan_out``
     - both
     - late and early arrival
     - +96.4 to +145.4 ps
     - +79.7 to +129.9 ps

Every figure leans one way, as if the view clocked the channel's boundary
registers about 100 ps later than the layout does. The ``core_clk`` pins stay
within their tolerance, the closest at 86% of it. The ``smp_clk`` inputs come
within 98% of theirs (``sym_strobe`` setup, fast), and the ``smp_clk`` outputs
do not stay within it: the lane outputs arrive up to 133.7 ps later in the
view at the slow corner, where the tree allows 127.8 ps, and 93.4 ps later at the
fast corner, where it allows 78.0 ps. The ``smp_clk`` registers lie 87.1 to
154.0 ps behind the first cell after the channel's ``smp_clk`` pin (slow), while the flow's latency file for the view
gives 202.5 ps at the slow corner, beyond the latest register. So the top, timed
with the view as sign-off does, sees the lane outputs too late, which is
pessimistic for setup at the lane ports and overstates their hold slack by
about 100 ps. The functional failures are 4 figures at the slow corner and 122
at the fast corner, all on ``smp_clk`` outputs (lane pins and ``scan_out[3]``).

In shift mode the view has no arc at any ``scan_in`` pin, because it is written
from the functional constraints, where ``scan_in`` is held at 0 and ``scan_en``
at 0. Flat timing checks setup and hold from every ``scan_in`` pin, so each of
the 16 pins fails twice as found only in the flat view. The other shift-mode
figures follow the functional ones, and ``sym_skip`` setup slack also misses
at the fast corner (+91.2 and +92.6 ps against 78.0 ps).

The reset pins ``core_rst_n`` and ``smp_rst_n`` were left out. Their setup slack
differs by +168.7 to +225.0 ps, because the top bounds them from its pins with
clock latency ignored while the view's arc carries the channel's latency.

The selftest passed. With the third pass's views, functional mode fails at 82
figures (slow) and 36 (fast): ``gin_data`` setup slack by +208.9 to +259.8 ps
(slow), ``gin_credit`` arrival by +211.7 to +218.2 ps, and ``scan_out`` arrival by
up to -991.2 ps. The old view also has ``fwd_clk`` and ``test_mode`` pins, which the top no longer
connects. A dump with an unreadable line and a dump with no crossing path each
fail as well.

Before the arrival comparison, the check compared slack at the outputs too and
found +268.7 ps at ``scan_out[3]`` hold (slow). That path ends at the top's
``scan_out[15]``, whose output budget counts from the register nearest the mean
clock arrival of the registers that the session sees. With the view that is
the clock pin of ``u_lane_port3/lane_frame`` (122.0 ps), flat it is the read
clock of ``u_chan2``'s FIFO (303.1 ps), so the required times differ by 181.1
ps whatever the view says. Outputs are compared by arrival since.

Open
----

- The channel's view places the ``smp_clk`` registers later than they are, so
  the check fails at the lane outputs in functional mode. The view and its
  latency file are written by the channel's view step, which should be
  examined before the next pass's views are handed out.
- The view models functional mode only. A view of shift mode, or arcs of the
  scan inputs, would be needed for the top's shift-mode timing by the view.
- The typical corner is handed off but not compared. The top's own Liberty
  views are not compared with flat timing by any check.
- The edge allowance assumes edges within the 320 ps slew limit. In the session
  with the view, ``u_chan1/gin_data[1]`` sees a 391.7 ps edge at the slow
  corner, which is over the limit.
- The tolerance counts the whole spread of a tree, so a view that is wrong by
  less than that at a pin passes there.
