Release 5.0 signed off
======================

``make signoff SIGNOFF_FLAGS=--record`` of commit ``71c041e`` built the three levels side
by side in 41.1 minutes, each with four sign-off jobs, while the benches of both RTL
variants ran beside them. All three ended in SIGNOFF PASS, and every check of our own
passed on all three layouts.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rsc_lp: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS rsc_lp_compact: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS rsc_narrow: 29 passed; not applicable: lock, frozen, levels, faults, record

   goals  bench_line_overhead_cycles  4 (at most 8)              rsc_narrow
   goals  die_area_um2  3.5072e+06 (at least 3.5e+06, at most 3.7e+06)

The record check wrote 16 figures for ``rsc_narrow`` to ``runs/signoff.csv``, and
release 4.0's two levels wrote theirs again beside their earlier rows. The narrow level
ran in its root folder, where sign-off's lock check has no lock to compare and reports
N/A. Release 4.0's levels made it on the checkout and passed, with every locked file
equal, the narrow limits included.

Release 4.0's layouts did not change. Their final DEFs, GDS files and hand-off manifests
equal those of release 4.0's recorded run byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Final DEF
     - GDS
     - Hand-off manifest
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

Trials before it
----------------

The first narrow trial, on the layout with the route target of 0.8 and the SRAM gates
where the placer left them, failed our clock report at 0.343 ns of skew (run record
*Narrow outline, judged at placement and global route*); the gates now stand at their
macros' clock pins. Its sign-off run then met a second run of ours on the same folder
and stopped (``another run is using ... give another --out``), and the first run, left
working on a layout that had since changed, was ended. The third trial, of
``f790b6a`` on the final layout, passed 29 of sign-off's checks and every check of our
own, and failed only ``record``, which had no rows for the new level. Its figures equal
the recorded run's.

Narrow level
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Recorded run
   * - ``clk_pix`` setup at ss / tt / ff
     - 1.645 / 3.530 / 4.246 ns
   * - ``clk_pix`` hold at ss / tt / ff
     - 0.375 / 0.146 / 0.065 ns
   * - ``clk_fab`` setup and hold at ss / ff
     - 2.597 ns and 0.103 ns
   * - Scan shift setup at ss, ``clk_pix`` and ``clk_fab``
     - 16.930 and 26.069 ns
   * - Stage margins, ``clk_pix`` (0.880, 0.550, 0.330 ns)
     - 1.455, 1.565, 1.564 ns
   * - Correlation after global routing
     - gaps -0.117 to +0.138 ns, 0 outside 0.44 ns; capacitance -2.1%
   * - Clock skew and latest arrival at ss
     - 0.292 ns, 4.179 ns
   * - Power, typical, on the narrow workload
     - 86.68 mW, 45,510 nJ over 525.0 us
   * - Static IR drop
     - 0.045% on ``vccd1`` (0.81 mV), 0.047% on ``vssd1`` (0.843 mV)
   * - Mutants, coverage
     - 28 of 30 and 19 of 20; 99.59% of lines, 99.41% of branches
   * - DRC, LVS, router
     - 0 markers; clean (223,935 instances, 39,561 nets, 89 ports); 0 violations

The beside-files hold the narrow level's run excerpts (``excerpts_rsc_narrow.rst``),
per-clock slacks (``clock_slacks_rsc_narrow.tsv``), hand-off manifest
(``manifest_rsc_narrow.tsv``) and power tables. ``power_breakdown_rsc_narrow.txt`` is
``flow/power_breakdown.py run`` on the narrow sign-off folder, and the two
``power_*_rsc_lp_rsc_narrow.tsv`` tables are ``flow/power_breakdown.py compare`` of the
46% level's tables and the narrow level's, both from this run.

Power against release 4.0
-------------------------

Each level's workload runs its own cases. The narrow one has the same frames at 1.5x,
2x and 4x and its 1x frames at 1,024 pixels, so it sends 87,360 output pixels in
525.0 us where the 46% level's sends 95,552 in 578.6 us. Sign-off's workload energy
over the pixels gives 521.0 pJ a pixel against 558.0 pJ, 6.6% less, and the power
92.15 against 86.68 mW, 5.9% less. By class, the SRAMs' own view gives 43.9 pJ a pixel
against 63.6, the clock tree 51.9 against 58.2 and the other buffers 31.7 against 39.5,
while flip-flops and logic stay within 1 pJ. The specification's 8 mW for each macro
gives 288.5 against 290.7 pJ, the same share on both.

Not checked in this run: DRC density and the SRAMs' insides (sign-off's notes), and the
chip grid's own drop.
