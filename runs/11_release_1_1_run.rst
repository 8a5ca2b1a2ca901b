Release 1.1 run from a clean checkout
=====================================

Commit ``9ea8c7e`` was cloned into a new folder and run as ``make signoff
SIGNOFF_FLAGS=--release`` with an empty build folder, in a bare environment (only
``PATH``, ``PDK_ROOT``, ``PYTHON_EXE`` and an empty ``HOME``) on nine cores. Both
syntheses, release 1.0's layout stages, the ECO, the GDS, the hand-off views, every own
check, the sign-off command and the excerpts took 33.7 minutes in all. The commits after
``85cd5c3``, the recorded run, change documents and run records only.

.. code-block:: text

   PASS every stage margin and correlation figure
   PASS  rebuilt      16 of 16 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1401 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rsc: 31 passed; not applicable: lock, levels, faults

The report marks the run as a release, with nothing open. Its record check compared the
run's main figures with ``runs/signoff.csv`` from the recorded run and passed on all
18. The lock check had nothing to judge in the clone's folder, which has no locked
limits beside it. In the recorded run, in the project's own folder, it passed.

Comparison with the recorded run
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Output
     - Against the recorded run of ``85cd5c3``
   * - Sign-off figures
     - equal, but for the RTL simulation's run time
   * - ECO DEF, GDS and picture, release 1.0's final DEF
     - byte-identical
   * - Hand-off manifest (22 views with SHA-256)
     - identical
   * - ECO changes and rerouted nets, paths through the rerouted nets in both releases
     - identical
   * - Stage margins and correlation report of the base
     - identical, and equal line for line to release 1.0's closing run
   * - Clock reports and clock slew, worst paths by class, IR excerpt
     - identical
   * - Bench runs in the simulator, latency, scan shift, four-state starts
     - all BENCH PASS

``make build/flow/final.gds`` in the same clone then gave release 1.0's GDS,
SHA-256 ``21025f86818291d214613b1b786240b59a7c8c0015d8aede3c9d6a4217fa43b7``, as in the
release 1.0 notes.

CI (``.ci/run``) passed on a fresh clone of the same commit with an empty ``HOME`` in
5.7 minutes, the ECO stage and release 1.0's RTL on the new vectors included.

Commit ``a057e59`` then simplified the flow without changing what it builds: the ECO
stage opens its start with the stages' own ``open_stage``, one GDS rule serves both
layouts, and release 1.0's timing run takes the sign-off settings from the Makefile.
The ECO stage, GDS and hand-off views were built again. The ECO's DEF and GDS, the
hand-off manifest and release 1.0's GDS came out byte for byte as before. Sign-off's
frozen and equiv checks passed, the scan, four-state and release 1.0 bench targets gave
the same results, and CI passed on a fresh clone in 6.1 minutes. The whole sign-off was
not run again.
