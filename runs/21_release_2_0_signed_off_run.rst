Release 2.0 signed off, run from a clean checkout
=================================================

Commit ``beb216b`` was cloned into a new folder and run as ``make signoff
SIGNOFF_FLAGS=--release``. The build folder was empty, and the environment held only
``PATH``, ``PDK_ROOT``, ``PYTHON_EXE`` and an empty ``HOME``. The run took 40.5 minutes:
synthesis, the layout, the GDS, the hand-off views, every own check, the sign-off
command and the excerpts. The commits between ``7d5f180``, the signed-off run, and
``beb216b`` change only run records and documents.

.. code-block:: text

   PASS every stage margin and correlation figure
   PASS  bench        14 of 14 items passed, 82 s
   PASS  power        4 of 4 items passed, 403 s
   PASS  ir           2 of 2 items passed, 546 s
   PASS  mutants      2 of 2 items passed, 674 s
   PASS  drc          3 of 3 items passed, 2080 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rsc: 30 passed; not applicable: lock, frozen, levels, faults

The report marks the run as a release, so nothing could stand open, and every check
passed. The record check found the run's 18 main figures within 2% of
``runs/signoff.csv``. The lock check had nothing to compare in the clone's folder and
was not applicable; in the signed-off run it passed 3 of 3.

Comparison with the signed-off run
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Output
     - Against the signed-off run of ``7d5f180``
   * - Sign-off figures in ``report.json``
     - equal, except the RTL simulation's run time (6.78 s against 6.65 s)
   * - Final DEF and GDS
     - byte-identical (GDS SHA-256 ``7fad17ac...``, as in the release notes)
   * - Hand-off manifest (22 views with SHA-256)
     - identical
   * - Stage margins and correlation, clock reports at three corners, decap, worst paths
       by class, IR-drop excerpt
     - identical
   * - 13.0 ns bench, 11.0 ns bench against its generator, line overhead per scale,
       reset phases, latency, scan shift, four-state starts, pin check
     - all pass

CI (``.ci/run``) passed on a fresh clone of ``beb216b`` with an empty ``HOME`` in
5.6 minutes.
