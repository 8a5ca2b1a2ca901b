Release 3.0 and 2.0, run from a clean checkout
==============================================

Commit ``855b8f2`` was cloned into a new folder and run as ``make signoff
SIGNOFF_FLAGS=--release``. The build folder was empty, and the environment held only
``PATH``, ``PDK_ROOT``, ``PYTHON_EXE`` and an empty ``HOME``. The run took 35.1 minutes
for both outlines side by side: set-up, synthesis, both layouts, GDS and hand-off views,
every own check, the sign-off command on each level and the excerpts. Make ended with
exit 0. The commits between ``3182a11``, the recorded run, and ``855b8f2`` change the run
excerpts, the open items and documents, none of which the layouts are built from.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1242 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rsc_compact: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  drc          3 of 3 items passed, 1781 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rsc: 30 passed; not applicable: lock, frozen, levels, faults

The report marks each run as a release, so nothing could stand open. The record check
found each level's 18 main figures within 2% of ``runs/signoff.csv``. The lock check had
nothing to compare in the clone's folder and was not applicable; in the recorded run it
passed 3 of 3 on each level.

Own checks in the same run, among them:

.. code-block:: text

   PASS every stage margin and correlation figure                      (each outline)
   PASSED: 0 checks failed                                             (floorplan, each outline)
   PASS port registers of final: every group within 250.0 um of its edge
   PASS build/rsc_compact/handoff/rsc.lef: 87 signal pins in the reference's layers,
        sides and order (34 east, 53 west), moved by -141.440 um along their edges
   PASS build/handoff/rsc.lef: outline 2794.26 x 1752.64 um and 89 pins (462 shapes)
        equal the reference in position, layer, side and order

Comparison with the recorded run
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Output
     - ``rsc_compact``
     - ``rsc``
   * - Sign-off figures in ``report.json``
     - equal, except the RTL simulation's run time (5.47 s against 5.87 s)
     - equal, except the RTL simulation's run time (6.58 s against 5.94 s)
   * - Final DEF
     - byte-identical, ``5c7badde...``
     - byte-identical, ``761b2090...``, release 2.0's
   * - GDS
     - byte-identical, ``f59abacf...``
     - byte-identical, ``7fad17ac...``, release 2.0's
   * - Hand-off manifest (22 views)
     - identical
     - identical, and equal to release 2.0's notes
   * - Stage margins and correlation, clock reports, worst paths and port groups, IR
       drop, port registers
     - identical
     - identical

CI (``.ci/run``) passed on a fresh clone of ``a1a3c18`` with an empty ``HOME`` in 7.0
minutes, placing both outlines.
