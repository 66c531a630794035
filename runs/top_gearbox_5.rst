Gearbox slot size, two cycles
=============================

The fourth pass's top missed setup at seven gearbox endpoints by up to 74 ps at
the slow corner (runs/top_signoff_4.rst):

.. code-block:: text

   fail setup/func/SS: -0.074025 ns, u_regs/n_rb[5] to u_frontend/u_gearbox/symbol_bits[16]/D; 7 of 8932 endpoints miss

Two tree steps since (runs/tree_top_16.rst, runs/tree_top_17.rst) narrowed the
top's register spread from 121 to 97 ps and left the miss at -71 to -87 ps at the
tree stage and global route. The path itself takes 943 ps from the launching
clock pin to the data pin, more than the 941 ps period, so no balance of the tree
closes it.

Cause. ``symbol_bits`` is the product of the slot settings alone
(``n_rb * 12 * bits_per_re``) in one cycle. The settings registers change only at
a slot swap, and the frontend begins the symbol, when the gearbox first reads the
size, after a setup of at least six cycles. In the bench the swap-to-begin spacing
is 28 cycles or more, because the scrambler restarts at every slot start.

Fix. The path into ``symbol_bits`` gets two cycles in the functional constraints
(``set_multicycle_path 2 -setup`` and ``1 -hold``, with the reason written beside
them). The chain behind it (``slot_bits_low``, ``slot_bits_high``, ``slot_bits``)
then settles at the fifth edge after the swap, one edge before the earliest read.
The bench asserts on every run that the gearbox begins no symbol within six
``core_clk`` edges of a change of ``n_rb``, ``layers`` or ``modulation``.

Checks run:

- all 16 bench runs pass with the assertion (``bash scripts/run_bench.sh``);
- with the frontend's setup cut to three cycles and its wait for the scrambler and
  the DMRS generator removed (a scratch copy of the RTL), the ``workload`` run
  fails on the assertion:

  .. code-block:: text

     workload        0.1 s  BENCH FAIL gearbox begins a symbol 5 core_clk edges after the slot settings changed

- ``signoff run signoff/ultx_top.toml --only slack,sdc,constrained,exceptions``
  on the fourth pass's routed top with the new constraints: the gearbox endpoints
  pass, ``exceptions`` lists the two lines as needing the project's assertion, and
  setup is left at -9.1 ps at two grid writer endpoints
  (``u_grid_writer/g_antenna[0].u_buffer/count[0]``), which the gearbox's miss had
  hidden.

.. list-table::
   :header-rows: 1

   * - fourth pass's top, slow corner
     - before
     - after
   * - worst setup
     - -74.0 ps (gearbox, 7 endpoints)
     - -9.1 ps (grid writer, 2 endpoints)
   * - timing exceptions
     - 25
     - 27

The layout was not changed for this run; the fifth pass is the first built with
the two cycles.
