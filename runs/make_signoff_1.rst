make signoff from a clean checkout, first run
=============================================

``make signoff FLOW_CORES=4`` was started on a fresh clone of commit e0c49ac
(frozen RTL and the second-pass settings, before the synchronizer delay of
89e66cf and the ECO stage of e28ccfa), with an empty ``build/`` and an empty
environment, at the same time as the second pass in the working build. It shared
the machine with that pass throughout.

.. list-table::
   :header-rows: 1

   * - step
     - reached after
   * - channel to GDS (synthesis, floorplan, placement, tree, route, final)
     - 1 h 34 min
   * - channel views, one session a corner
     - 1 h 36 min
   * - top to its routed database
     - 3 h 02 min
   * - top final database and GDS
     - 3 h 03 min
   * - sign-off run of the channel
     - running at 3 h 25 min, when this record was written

Every stage was built from the sources by the project's own targets; none
failed. The sign-off runs of both levels, ``make checks``, ``make scan-shift`` and
``make xcheck`` follow in the same target, and their outcome is not recorded
here because the run had not ended. Its build lies in a folder outside the
checkout and is not part of the repository.
