Release 6.0, run from a clean checkout
======================================

A clean clone of ``bdf0e35``, beside the project's lock folder so that sign-off's lock
check had the lock to compare, ran ``make signoff SIGNOFF_FLAGS=--release`` with an
empty build folder and an empty ``HOME``, in 86.3 minutes with make exit 0. Two
sign-off runs went at a time, as ``make signoff`` now lets them.

.. code-block:: text

   SIGNOFF PASS rsc_lp: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS rsc_lp_compact: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS rsc_narrow: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS rsc_fast: 31 passed; not applicable: frozen, levels, faults
   rc 0 in 5176 s

Every level passed its lock check (3 of 3) and its record check (18 of 18), so each
level's figures lie within sign-off's bounds of ``runs/signoff.csv``, which the recorded
run of ``2988089`` wrote. The narrow level made the lock check from the checkout.

The layouts equal the recorded run's byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Final DEF
     - GDS
     - Hand-off manifest
   * - ``rsc_fast``
     - ``74d4d4b5...``
     - ``34dffc2f...``
     - ``1dbb4d27...``
   * - ``rsc_lp``
     - ``f05f6fff...``
     - ``af45bdd1...``
     - ``3d988fba...``
   * - ``rsc_lp_compact``
     - ``64cf27ca...``
     - ``57435964...``
     - ``787b3d4f...``
   * - ``rsc_narrow``
     - ``52e2e839...``
     - ``c8ec16e0...``
     - ``d62733b3...``

A first try of the same run, from a clone outside the project's folder, was stopped
before its sign-off finished, because sign-off's lock check there has no lock to compare
and would have reported N/A.

CI
--

``.ci/run`` on a clean clone of ``bdf0e35`` with an empty ``HOME`` passed in 999 s (16.7
minutes), beside that first try: the model tests, the ratio bench check of both benches,
sign-off's function checks on both RTL variants and on the 10.0 ns bench, the benches,
and all four levels through placement with their checks, equivalence and sign-off's
early checks. It passed again on ``e7da8fe``, whose changes after ``bdf0e35`` are in
documents only, in 1,066 s (17.8 minutes), beside the second pair of this run's
sign-off runs. Both CI runs shared the machine with a sign-off run, so CI alone is
faster than these figures.
