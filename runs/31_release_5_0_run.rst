Release 5.0, run from a clean checkout
======================================

Commit ``5b0dbd6`` was cloned into a new folder and run as ``make signoff
SIGNOFF_FLAGS=--release``. The build folder was empty, and the environment held only
``PATH``, ``PDK_ROOT``, ``PYTHON_EXE`` and an empty ``HOME``. The run took 38.7 minutes,
with a CI run of its own beside it for part of that time: set-up, both syntheses, then
the three levels side by side with the layout, GDS and hand-off views, every own check,
the sign-off command on each level, the excerpts and the per-clock slacks, while the
benches of both RTL variants ran. Make ended with exit 0. The only commit between
``71c041e``, the recorded run, and ``5b0dbd6`` adds the sign-off record and the
documents.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1828 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rsc_lp: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  drc          3 of 3 items passed, 1370 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rsc_lp_compact: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  drc          3 of 3 items passed, 1372 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rsc_narrow: 30 passed; not applicable: lock, frozen, levels, faults

Each report marks its run as a release, so nothing could stand open. The lock check had
nothing to compare in the clone's folder and was not applicable on any level; in the
recorded run it passed on release 4.0's levels. Every own check passed on all three
layouts.

Comparison with the recorded run
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Output
     - ``rsc_narrow``
     - ``rsc_lp_compact``
     - ``rsc_lp``
   * - Sign-off figures in ``report.json``
     - equal, except the RTL simulation's run time (6.42 s against 8.14 s)
     - equal, except 6.46 s against 8.24 s
     - equal, except 7.62 s against 7.41 s
   * - Final DEF
     - ``52e2e839...``, equal
     - ``64cf27ca...``, equal
     - ``f05f6fff...``, equal
   * - Final GDS
     - ``c8ec16e0...``, equal
     - ``57435964...``, equal
     - ``af45bdd1...``, equal
   * - Hand-off manifest (22 views)
     - ``d62733b3...``, equal
     - ``787b3d4f...``, equal
     - ``3d988fba...``, equal
   * - Per-clock slacks
     - equal
     - equal
     - equal

CI
--

``.ci/run`` on a clean clone of ``5b0dbd6``, beside this run, stopped after 11.3 minutes
at the narrow level's equivalence check: the reference that the equivalence job builds
from the RTL lacked ``RSC_NARROW``, so it held the 2-kbyte macro (``box ... has no
partner``, exit 2). The job now passes the level's define and only its SRAM's view
(``4fa2eae``), and ``.ci/run`` on a clean clone of that commit passed in 11.3 minutes
with an empty ``HOME``, also beside this run. Sign-off's own equivalence check was not
affected and passed in both runs.
