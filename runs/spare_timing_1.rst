Timing of a spare put to use
============================

Both modes' constraints of each level used to disable every cell named
``spare_*``, and the metal-only ECO stage keeps a spare's name when an edit
takes it. A path through a used spare was therefore timed at no corner and in
neither mode, and no unconstrained endpoint showed it. The constraints now
disable the spare tie cells and the spares that are still free by the stage's
own test, and no other cell. The stage lifts the released SDC's disable from
every spare in use before it writes the ECO's SDC.

Case
----

The channel's floorplan database of a trial build of the present sources
(704 spare cells) was edited by a scratch script outside the repository:
``spare_grid_0_nand2x1_1`` was put between ``u_ifft/_027_`` and the D pin of
``u_ifft/advance_q$_SDFF_PP0_``, with its B input on the QN output of the spare
flop ``spare_grid_0_sdfhx1_1``, whose clock is on ``core_clk`` and whose D, SE
and SI stay tied. The database and the edited one were written as netlists
and timed with ``sta`` at the slow corner (LVT and RVT libraries and the
memory views), ideal clocks and no parasitics, under the committed
constraints and under the mended ones, in each mode.

Results
-------

.. code-block:: text

   edited netlist, previous constraints
   SPARES 704 spare cells, 704 left untimed
   report_checks -through spare_grid_0_nand2x1_1/Y    No paths found.
   report_checks -from spare_grid_0_sdfhx1_1/CLK      No paths found.
   report_checks -to u_ifft/advance_q$_SDFF_PP0_/D    No paths found.

   edited netlist, mended constraints
   SPARES 704 spare cells, 702 left untimed (free spares and ties)
   u_ifft/advance_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  887.28  441.43  445.84 (MET)   through the NAND2
   u_ifft/advance_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  887.28   70.13  817.14 (MET)   from the spare flop
   u_ifft/advance_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)    9.83   55.85   46.03 (MET)   hold, from the spare flop

   Startpoint: spare_grid_0_sdfhx1_1 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_ifft/advance_q$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
        1   55.1   55.1 v spare_grid_0_sdfhx1_1/QN (SDFHx1_ASAP7_75t_L)
        1   15.0   70.1 ^ spare_grid_0_nand2x1_1/Y (NAND2x1_ASAP7_75t_L)

.. list-table::
   :header-rows: 1

   * - netlist
     - constraints
     - spares left untimed
     - path through the spare NAND2
     - path from the spare flop
   * - floorplan, no edit
     - previous
     - 704 of 704
     - none (the NAND2 is free)
     - none
   * - floorplan, no edit
     - mended
     - 704 of 704
     - none
     - none
   * - edited, functional
     - previous
     - 704 of 704
     - none, and the capture flop's D is not timed at all
     - none
   * - edited, functional
     - mended
     - 702 of 704
     - 445.8 ps setup slack
     - 817.1 ps setup, 46.0 ps hold slack
   * - edited, shift
     - previous
     - 704 of 704
     - none
     - none
   * - edited, shift
     - mended
     - 702 of 704
     - 4,504.8 ps setup slack
     - 4,876.1 ps setup slack

The mended functional constraints also ran in ``openroad`` on the floorplan
database, as the tree step reads them: 704 of 704 spares left untimed, 2.6 s
for the whole SDC, and ``write_sdc`` wrote 704 ``set_disable_timing`` lines,
as many as before. Removing one of them with ``unset_disable_timing``, as the
stage does, left 703. On the trial's tree-stage database (``4_cts.odb``),
where the 36 spare flops are clocked from ``core_clk`` leaf nets
(``branch_3_leaf_0_net`` and others), the constraints read with the tree
built left 704 of 704 spares untimed, in 13.3 s for the whole SDC.

``signoff run signoff/ultx_chan.toml --early`` on the trial's placed channel
(``3_place.odb``) with the mended constraints ended SIGNOFF PARTIAL with lock,
placement, constrained, sdc and exceptions passed. Its exceptions item needs
a comment right above or after ``set_disable_timing``, which the constraints
now give:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 72 s
           note: paths through the arcs disabled at constraints/ultx_chan_func.sdc:136, constraints/ultx_chan_shift.sdc:101 are not timed

Not run
-------

The fast corner, parasitics and the top's constraints (their spare block is
the same text). The stage's own SDC step has not run on a routed ECO, and no
sign-off of an ECO has run.
