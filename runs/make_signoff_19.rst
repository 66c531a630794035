Sign-off of the top of make_signoff_18, with the channel's run in place
=======================================================================

On the build of make_signoff_18 (the layouts of 97c7537, unchanged), in its
clone at 97c7537 with runs/signoff.csv as that run's record runs left it, on
2 January. The channel's record run of make_signoff_18 (``SIGNOFF PASS
ultx_chan: 28 passed``, on the channel GDS with SHA-256 7f16bdc8…) stayed in
``build/signoff/ultx_chan`` throughout, and the channel's GDS was not written
again (no make target ran on this build).

- ``signoff run signoff/ultx_top.toml -j 14 --record --out
  build/signoff/ultx_top``, 06:33 to 07:18:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 221 s
   PASS  clocks       13 of 13 items passed, 541 s
   PASS  lvs          7 of 7 items passed, 909 s
   PASS  drc          3 of 3 items passed, 2758 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ultx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  The only figure it changed in runs/signoff.csv is the top's power, from
  68.5883 mW (written by make_signoff_18's record run, whose ``levels`` had
  found no channel run, so without the channels) to 348.335 mW (the top with
  its four channels).

- ``signoff run signoff/ultx_top.toml --release -j 10 --out
  build/signoff-release3/ultx_top``, 07:27 to 08:28:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 636 s
   PASS  power        4 of 4 items passed, 1087 s
   PASS  lvs          7 of 7 items passed, 1104 s
   PASS  drc          3 of 3 items passed, 3630 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ultx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With the channel's runs of make_signoff_18 (28 passed, and 29 with
``--release``), both levels of the layouts of 97c7537 give SIGNOFF PASS, also
with ``--release``. Those layouts were not built in one run from an empty
``build/``: their stages through the top's ECO session come from the clean
clone of make_signoff_17 (built at 406a236 and 767f6c2 with the same
inputs), and the top's reroute, threshold step and final stage were built
again at 97c7537 (make_signoff_18).

The make-chain fault
--------------------

The channel's GDS of make_signoff_18 was written again by ``make
top-final``. Read on a copy of that build's channel (``make chan-final`` at
4b7dd90): ORFS's ``finish`` target merges the GDS whenever it runs, since the
merge's rule lists the phony target ``check-klayout`` among its
prerequisites; the stage keeper's touched dates also made the final report
run again, but a report with fresh dates still left the merge to run (SHA-256
7f16bdc8… before, 1d083889… after). b5e06bc runs ``finish`` only when the
kept final stage has no GDS; the same ``make chan-final`` on a fresh copy then
ran no ORFS step and left the file at 7f16bdc8…. ``make ci-stage-keep`` checks
the rule with a stand-in for ORFS: it fails on the flow.mk of 4b7dd90 (the GDS
differs) and passes at b5e06bc.
