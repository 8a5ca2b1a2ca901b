Release 6.0 signed off
======================

``make signoff SIGNOFF_FLAGS=--record`` of commit ``2988089`` built the four levels side
by side, each with four sign-off jobs, while the benches of both RTL variants ran beside
them. ``rsc_fast``, ``rsc_lp`` and ``rsc_narrow`` ended in SIGNOFF PASS, and every check
of our own passed on all four layouts. ``rsc_lp_compact`` failed one check, because the
machine ran out of memory.

.. code-block:: text

   SIGNOFF PASS rsc_lp: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF FAIL rsc_lp_compact (not signed off): 29 passed; failed: routing; ...
   SIGNOFF PASS rsc_narrow: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS rsc_fast: 30 passed; not applicable: frozen, levels, faults, record

   ERROR routing      4 of 5 items passed, 1023 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 222 ...
   Out of memory: Killed process 9451 (openroad.bin) total-vm:8271156kB, anon-rss:7855260kB

The kernel's out-of-memory killer stopped the routing check's tile run at 7.9 GB, with
four sign-off runs on the machine's 47 GB. The compact layout is release 4.0's recorded
one, and the same check passed on it in the run before (below). ``make signoff`` now
lets two sign-off runs go at a time (``flock`` on a slot for each pair of levels), and
``rsc_lp_compact`` was signed off again alone from the same commit:

.. code-block:: text

   make OUTLINE=rsc_lp_compact SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff-outline
   SIGNOFF PASS rsc_lp_compact: 30 passed; not applicable: frozen, levels, faults, record

The narrow level now runs from the checkout, so its lock check compared every locked
file and passed, where release 5.0's run reported N/A. The record check wrote 16 figures
for ``rsc_fast`` to ``runs/signoff.csv``, and the other levels wrote theirs again.

Layouts
-------

Release 4.0's and 5.0's layouts did not change. Their final DEFs, GDS files and
hand-off manifests equal their recorded runs' byte for byte, and release 6.0's are new.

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

Release 6.0
-----------

.. code-block:: text

   figures: bench_line_overhead_cycles=4 bench_frame_gap_cycles=843 bench_cycles=52981
     synth_cells=29682 die_area_um2=4.8973e+06 power_mw=95.441 period_ns=10
     setup_slack_ns=1.2072 hold_slack_ns=0.095469
   goals  power_mw  95.441 (at most 101)
   PASS every stage margin and correlation figure
   Clock report func: every clock within a skew of 0.30 ns and a latest arrival of 4.00 ns
   PASS build/rsc_fast/handoff/rsc.lef: outline 2794.26 x 1752.64 um and 89 pins (462
     shapes) equal the reference in position, layer, side and order

Setup slack at ss is 1.207 ns on ``clk_pix`` and 2.981 ns on ``clk_fab``, hold at ff
0.095 ns, and scan shift 17.011 ns. Stage margins are 1.112, 1.052 and 1.123 ns against
0.80, 0.50 and 0.30 ns. The 500 worst endpoints' estimate after global routing lies
-0.208 to +0.140 ns from extraction (bound 0.40 ns), and wire capacitance -2.7%. Power
is 95.44 mW, 529.2 pJ per output pixel against release 4.0's 558.0 pJ. IR drop is
0.050% on each rail, and DRC and LVS are clean.

The beside-files hold the level's run excerpts (``excerpts_rsc_fast.rst``), per-clock
slacks, hand-off manifest and power tables. ``power_breakdown_rsc_fast.txt`` is
``flow/power_breakdown.py run`` on the sign-off folder, and the two
``power_*_rsc_lp_rsc_fast.tsv`` tables are ``flow/power_breakdown.py compare`` of the
46% level's tables and release 6.0's, both from this run. ``runs/layout_rsc_fast.png``
is the final layout, drawn by ``flow/picture_final.tcl``.

The run before
--------------

The same command on ``692130c`` passed ``rsc_lp``, ``rsc_lp_compact`` and ``rsc_fast``
with the same layouts and figures, and stopped the narrow level's power and IR checks::

   error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=, ...

Its configuration named the workload as the run ``test=workload`` with the plusarg
``+cases=tests/cases/narrow/``, and no run has that name: sign-off names a run after its
plusargs and keeps ``cases=`` without its value. ``2988089`` names the run
``test=workload,cases=``, and ``signoff run signoff/rsc_narrow.toml --only power`` then
gave 86.684 mW, release 5.0's figure.

Not checked here: the compact level's routing check under four runs at once, which the
slots now avoid, and any run with another thread count.
