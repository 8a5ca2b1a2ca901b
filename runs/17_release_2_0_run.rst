Release 2.0 run from a clean checkout
=====================================

Commit ``b888675`` was cloned into a new folder and run as ``make signoff
SIGNOFF_FLAGS=--release`` with an empty build folder, in a bare environment (only
``PATH``, ``PDK_ROOT``, ``PYTHON_EXE`` and an empty ``HOME``). Synthesis, the layout, the
GDS, the hand-off views, every own check, the sign-off command and the excerpts took
33.0 minutes. The commits between ``52e3337``, the recorded run, and ``b888675`` change
run records, documents, the clock report's grouping of spare flip-flops and the run
excerpts, and nothing that the layout is built from.

.. code-block:: text

   PASS every stage margin and correlation figure
   PASS build/handoff/rsc.lef: outline 2794.26 x 1752.64 um and 89 pins (462 shapes) equal the reference in position, layer, side and order
   POWER PASS
   FAIL  power        3 of 4 items passed, 441 s
   ERROR ir           0 of 1 items passed, 441 s
   PASS  drc          3 of 3 items passed, 1556 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL rsc (not signed off): 28 passed; failed: power, ir; not applicable: lock, frozen, levels, faults

The report marks the run as a release. A release allows nothing open, so the pending
rows for power and ir no longer hold, and the two checks fail as in the recorded run,
for the same reason: the locked bench runs ``clk_pix`` at 13.0 ns only. Every other
check passed, and the record check found the run's 17 main figures within 2% of
``runs/signoff.csv``. The lock check had nothing to judge in the clone's folder; in the
recorded run it passed.

Comparison with the recorded run
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Output
     - Against the recorded run of ``52e3337``
   * - Sign-off figures
     - equal, but for the RTL simulation's run time
   * - Final DEF and GDS
     - byte-identical
   * - Hand-off manifest (22 views with SHA-256)
     - identical
   * - Stage margins and correlation, clock reports, decap, worst paths by class
     - identical
   * - Power and IR estimate
     - identical figures
   * - Bench, derived bench, latency, scan shift, four-state starts, pin check
     - all pass

CI (``.ci/run``) passed on a fresh clone of ``6dfceca`` with an empty ``HOME`` in
4.6 minutes.
