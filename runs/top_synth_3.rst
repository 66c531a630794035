Top synthesis with the revision ties
====================================

The top was synthesized with ``REVISION`` (``make top-synth FLOW_CORES=2``, the
channel as a black box), and the RTL of release 1.1 (commit a1370c2, which has
the same sources as the tag) was synthesized the same way into a separate build
for comparison. The channel was synthesized again (``make chan-synth``) to see
whether the shared synthesis script changes it.

Tie cells
---------

In the first run every ``ultx_tie`` module held its tie cell and a buffer:

::

   === ultx_tie$ultx_top.u_regs.u_revision_bit0 ===
        2    0.117 cells
        1    0.073   BUFx2_ASAP7_75t_L
        1    0.044   TIELOx1_ASAP7_75t_L

hilomap drives a module's output port through an assignment from the new tie
cell's net, and insbuf turns that assignment into a buffer. An ``opt_clean`` on
the wrappers between the two joins the port to the cell. In the second run each
wrapper holds its tie cell alone.

.. list-table::
   :header-rows: 1

   * - cell, in the flattened netlist
     - master
     - load
   * - ``u_regs/u_revision_bit9/_0_``
     - ``TIEHIx1_ASAP7_75t_L``
     - one pin, whose cone ends only at ``read_value[9]``
   * - ``u_regs/u_revision_bitN/_0_`` for N = 0 to 8 and 10 to 15
     - ``TIELOx1_ASAP7_75t_L``
     - one pin each, whose cone ends only at ``read_value[N]``

The loads were traced in the netlist flattened by Yosys, forward from each tie
cell's output to the first register. The netlist holds 59 tie cells against 43
in release 1.1.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - module, own cells
     - release 1.1
     - this run
   * - ``u_regs``
     - 4,192
     - 4,231
   * - ``u_regs.u_revision_bit0`` to ``u_revision_bit15``
     - none
     - 16
   * - ``u_frontend``
     - 459
     - 542
   * - ``u_frontend.u_gearbox``
     - 2,091
     - 2,105
   * - every other module
     - unchanged
     - unchanged
   * - total, with the 12 macros
     - 36,055
     - 36,207
   * - total, standard cells
     - 36,043
     - 36,195
   * - standard-cell area (um2)
     - 4,623.3
     - 4,640.5

The frontend and the gearbox have the same RTL and the same canonical RTLIL in
both builds. The precoder's canonical RTLIL differs only in the numbers of
Yosys's automatic cell names, which the 16 new modules moved by 9, and the later
passes and ABC order their work by name. Their 97 extra cells were not proven
equivalent to the old ones. A Yosys equivalence run on the gearbox stopped at a
register with an automatic name that has no partner in the other netlist. The
sign-off checks ``equiv`` and ``rtl`` compare the function of any later netlist.

Channel
-------

The channel's netlist is the same, byte for byte, as that of the release 1.1
build (``1_synth.v``, MD5 ``feef2ca8d1696ec006706df9020403fb``), with 51,752
cells. Its synthesis log has one more warning, since the channel has no tie
wrapper:

::

   Warning: Selection "ultx_tie$*" did not match any module.

Bench
-----

The bench was run on the RTL with ``scripts/run_bench.sh``. Every run passes
except ``registers``, which still takes 0x007 for an unused address:

::

   registers       0.1 s  BENCH FAIL unused address: register 0x007 reads 0x00000200, expected 0x00000000 (at 450.569 ns, test registers)

With 0x008 in place of 0x007 in the bench's list of unused addresses (a copy
outside the repository), ``registers`` passes. The other runs (``workload``,
``qpsk``, ``qam16``, ``qam64``, ``strobes``, ``burst``, ``stalls``,
``reset_core``, ``reset_smp``, ``reset_sweep``, ``drain``, ``smp_reset``,
``ratio`` and ``restart``) pass with the committed bench, ``workload`` at 491.64 Msps and 6
cycles of latency.

On the committed bench, ``signoff run --only coverage`` stops at that run. On a
copy of the tree with the changed bench it passes, and so does ``--only
mutants``:

.. list-table::
   :header-rows: 1

   * - check, changed bench
     - release 1.1
     - this RTL
   * - coverage, lines
     - 99.7%
     - 99.66% (2,028 of 2,035)
   * - coverage, branches
     - 99.6%
     - 99.48% (1,344 of 1,351)
   * - mutants, all
     - 28 of 30
     - 28 of 30
   * - mutants, control
     - 19 of 20
     - 19 of 20

The new line ``ADDR_REVISION: read_mux[15:0] = revision;`` is not reached, since
that bench never reads 0x007, and no mutant was drawn in the new code.
``make xcheck`` passes (20,135 cycles), and the ``design`` check passes at both
levels.

Not run: the later stages, the netlist in simulation, and the other sign-off
checks.
