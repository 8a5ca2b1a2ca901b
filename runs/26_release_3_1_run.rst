Release 3.1, 3.0 and 2.0, run from a clean checkout
===================================================

Commit ``bcabe8c`` was cloned into a new folder and run as ``make signoff
SIGNOFF_FLAGS=--release``. The build folder was empty, and the environment held only
``PATH``, ``PDK_ROOT``, ``PYTHON_EXE`` and an empty ``HOME``. The run took 40.1 minutes:
set-up, synthesis of the frozen RTL and of the patched copy, release 3.0's layout and
parasitics, then the three levels side by side with the 46% layout, the ECO stage,
GDS and hand-off views, every own check, the sign-off command on each level, the
excerpts and the per-clock slacks. Make ended with exit 0. The commits between
``e79038e``, the recorded run, and ``bcabe8c`` add the sign-off record and documents,
none of which a layout is built from.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 250 s
   PASS  faults       1 of 1 items passed, 62 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rsc_compact_eco: 32 passed; not applicable: lock, levels
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rsc_compact: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rsc: 30 passed; not applicable: lock, frozen, levels, faults

Each report marks its run as a release, so nothing could stand open. The lock check had
nothing to compare in the clone's folder and was not applicable; in the recorded run it
passed 3 of 3 on each level. Every own check passed on all three layouts, among them the
ECO level's cases check (34 cases equal release 3.0's), its model tests, benches, changed
cone and base-layer comparison.

Comparison with the recorded run
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Output
     - ``rsc_compact_eco``
     - ``rsc_compact``
     - ``rsc``
   * - Sign-off figures in ``report.json``
     - equal, except the RTL simulation's run time (6.38 s against 6.86 s)
     - equal, except 5.23 s against 5.12 s
     - equal, except 5.29 s against 6.06 s
   * - Final DEF
     - ``37626bef...``, equal
     - ``5c7badde...``, equal
     - ``761b2090...``, equal
   * - Final GDS
     - ``b2f27e3e...``, equal
     - ``f59abacf...``, equal
     - ``7fad17ac...``, equal
   * - Hand-off manifest (22 views)
     - equal
     - equal
     - equal
   * - Per-clock slacks
     - equal
     - equal
     - equal

The ECO stage took the same five spare cells, moved the same 16 pins and routed the same
14 nets, and the patched copy's synthesized netlist, the changed cone and the base-layer
comparison came out byte for byte as in the recorded run. DRC took 1,409 s on the ECO
layout, 1,377 s on the compact and 1,858 s on the 46% layout.

After this run, ``48e66f7`` wrote the GDS and picture rules once for the stage folder
and the ECO layout's folder. The ECO layout's GDS and picture were rebuilt with it and
came out byte-identical, and the frozen levels' were up to date. The whole sign-off was
not run again for it.

Not checked in this run: DRC density and the SRAMs' insides, as before.
