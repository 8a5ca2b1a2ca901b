Release 4.0, run from a clean checkout
======================================

Commit ``3a72597`` was cloned into a new folder and run as ``make signoff
SIGNOFF_FLAGS=--release``. The build folder was empty, and the environment held only
``PATH``, ``PDK_ROOT``, ``PYTHON_EXE`` and an empty ``HOME``. The run took 38.0 minutes:
set-up, synthesis, then both levels side by side with the layout, GDS and hand-off
views, every own check, the sign-off command on each level, the excerpts and the
per-clock slacks. Make ended with exit 0. The only commit between ``0c822ca``, the
recorded run, and ``3a72597`` adds the sign-off record.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1797 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rsc_lp: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  drc          3 of 3 items passed, 1285 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rsc_lp_compact: 30 passed; not applicable: lock, frozen, levels, faults

Each report marks its run as a release, so nothing could stand open. The lock check had
nothing to compare in the clone's folder and was not applicable; in the recorded run it
passed 3 of 3 on each level. Every own check passed on both layouts.

Comparison with the recorded run
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Output
     - ``rsc_lp_compact``
     - ``rsc_lp``
   * - Sign-off figures in ``report.json``
     - equal, except the RTL simulation's run time (7.57 s against 6.32 s)
     - equal, except 8.02 s against 7.81 s
   * - Final DEF
     - ``64cf27ca...``, equal
     - ``f05f6fff...``, equal
   * - Final GDS
     - ``57435964...``, equal
     - ``af45bdd1...``, equal
   * - Hand-off manifest (22 views)
     - ``787b3d4f...``, equal
     - ``3d988fba...``, equal
   * - Per-clock slacks
     - equal
     - equal

The commits after ``3a72597`` change documents, run records and the tools document only,
none of which a layout or a check is built from.
