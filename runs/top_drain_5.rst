Top mutant 3 and the drain run
==============================

Top mutant 3 of the sign-off draw survived the fifth pass's run
(runs/top_signoff_5.rst). The mutants check names it so:

.. code-block:: text

   3,all,caught,test=drain,"rtl/chan/ultx_stall.sv:26: u_chan0.u_input_buffer.words_one stuck at 0 in 'words_one | word_incoming', in the logic of u_chan0.u_stall.word_ready"

That line is from the run below, in which it is caught. Before it, ``drain``
was said to catch the mutant written into the RTL of ``u_chan0`` but to pass on
the draw's flattened copy.

Cause. The draw's copy carries the mutant in ``u_chan0`` alone, as the copy
written by hand does. Its bench, run as the check runs it with
``+signoff_mutant=3``, fails ``drain`` at trial 2 with the same line as the copy
written by hand, with the uninitialized variables started at zeros, ones or
random values (``+verilator+rand+reset+0``, ``1`` and ``2``):

.. code-block:: text

   trial 0: symbol 1 ran dry at sample 4064 on every lane
   trial 1: symbol 1 ran dry at sample 4064 on every lane
   BENCH FAIL lane 0 sample 4063 of symbol 1 is 0x00000000, expected 0xfffaffe3 (at 94086.522 ns, test drain)

The channel configuration's draw has a mutant 3 of its own, ``position[10]``
of a twiddle in ``ultx_ifft_twiddle`` stuck at 0, which the command proves to
change no output and replaces. Its bench with ``+signoff_mutant=3`` passes
all twelve trials of the earlier ``drain`` at sample 4,064 on every lane,
exactly as had been reported for the draw's copy. The mutant survived the top's draw only because
``drain`` was among the runs of neither configuration. The design's bench
already had twelve runs, and a thirteenth fails the design check:

.. code-block:: text

   fail bench/runs: 13 runs (at most 12)

Fix. ``reset_core`` now takes the core reset alone and then, after both pins
restart the block, both resets together, so ``reset_both`` is no longer a run
of its own. ``drain`` takes the free place in both configurations' lists. Its
trials had followed core resets with pauses of k/12 of a period, but each
trial's phase also moved by the length of the trial before, so the twelve
phases were not spread evenly. Each trial now sets the next ``core_clk`` rise to
a given time after an ``smp_clk`` rise and then applies both resets at a fixed
``smp_clk`` edge. Eight trials step through one period.

Checks run:

- A scratch copy of the bench that runs one trial at a phase given on the
  command line, built on the draw's flattened copy, swept the phase from 0 to
  940 ps in steps of 10 ps. With no mutant every phase ran dry at sample 4,064
  on every lane. With mutant 3 the phases from 200 to 340 ps fail with the line
  above, 15 of 95, and the others pass.
- ``signoff run signoff/ultx_top.toml --only design,bench``: every run passes,
  ``rtl_simulation_s`` 25.19, ``drain`` 253 us of simulated time.
- ``signoff run signoff/ultx_chan.toml --only design,bench``: every run passes.
- ``signoff run signoff/ultx_chan.toml --only mutants``: 28 of 30 and 19 of 20,
  with the survivors 23, 29 and 90 of the verification document.
- ``signoff run signoff/ultx_top.toml --only mutants``: mutant 3 fails
  ``drain`` at trial 2, at 235 ps:

  .. code-block:: text

     BENCH FAIL lane 0 sample 4063 of symbol 1 is 0x00000000, expected 0xfffaffe3 (at 94178.052 ns, test drain)

- The merged ``reset_core`` fails on the draw's mutant 0 (lane 2 sample 0 of
  symbol 0) and passes with no mutant.
- ``bash scripts/run_bench.sh drain``: passes in 4.2 s.

.. list-table::
   :header-rows: 1

   * - top's draw
     - fifth pass
     - this run
   * - mutant 3
     - survived
     - caught by ``drain``
   * - all modules
     - 27 of 30
     - 28 of 30
   * - control logic
     - 19 of 20
     - 19 of 20
   * - survivors
     - 3, 4, 27 and 109
     - 4, 27 and 109

The design's bench alone gives the same counts, which is what a release
counts. The new ``drain`` and ``reset_core`` have not run on the netlists
(gatesim), and coverage was not run again.
