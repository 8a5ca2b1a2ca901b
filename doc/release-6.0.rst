Ilhabela-RSC release 6.0
========================

Release 6.0 is release 4.0's block closed at a ``clk_pix`` period of 10.0 ns (100 MHz),
level ``rsc_fast``, for the next engine of the product line, which prints 71 pages per
minute at 1200 dpi. It has release 4.0's function, ports, pins, SRAMs and latency on
release 4.0's 46% outline, so that chip integration can swap its views for those of
``rsc_lp``. It is a synthesis and layout of its own at 10.0 ns from the same RTL, not an
ECO. Releases 4.0 and 5.0 stay signed off at this commit beside it, on layouts equal to
their recorded ones.

Release 6.0 is **signed off**. ``make signoff SIGNOFF_FLAGS=--record`` of commit
``2988089`` ended in SIGNOFF PASS for ``rsc_fast``, ``rsc_lp`` and ``rsc_narrow``, and
every check of our own passed on all four layouts. Its run of ``rsc_lp_compact`` lost
its routing check to the out-of-memory killer, and that level passed again alone from
the same commit (run record *Release 6.0 signed off*). A clean checkout of ``bdf0e35``
run with ``--release``, an empty build folder and an empty ``HOME`` ended in SIGNOFF PASS
for all four levels in one run, 31 checks each with lock and record, and gave the same
DEFs, GDS files and hand-off manifests (run record *Release 6.0, run from a clean
checkout*). The figures below come from that run unless a row names
another.

What the grade is
-----------------

The clock follows the page rate. Counted as release 1.1's sizing counted it, 71 pages a
minute need 159.3 Mpixel/s for one plane, and two pixels a cycle at 100 MHz give
200 Mpixel/s, 25.5% over the need. The fabric clock stays at 11.111 ns. The limits are
release 4.0's on the 46% outline with ``clk_pix`` at 10.0 ns, its setup uncertainty at
0.30 ns (3%), stage margins of 0.80, 0.50 and 0.30 ns, a correlation bound of 0.40 ns,
and power at most 101.0 mW at the workload of the 10.0 ns bench. The specification
(section The 10.0 ns grade) derives them and gives the budget that decided the fixes.

Nothing changed in the RTL, so release 4.0's and 5.0's netlists are untouched. What
release 6.0 adds is in the constraints, synthesis and layout settings of its own level:

- ``constraints/rsc_fast_func.sdc`` sets the 10.0 ns period and shares every other line.
- Synthesis runs at the grade into ``build/synth_fast`` and gave 29,682 cells (29,353 at
  11.0 ns).
- The placement stage repairs setup to its margin, and global placement runs at a
  density of 0.4 with a route target of 0.8 (run record *Release 6.0, budget and first
  layout*).
- The SRAM gates stand in front of their macros' ``clk0``, are sized again on the
  global routes, and a gate drives its own registers only within 0.22 ns of slew at ss
  (run record *Release 6.0, clock tree*).
- The clock report holds the latest arrival to 4.0 ns, 40% of the period.

The top-level bench's case folder became a plusarg in this release, so the narrow
level now runs its benches and sign-off from the checkout, with ``+cases=tests/cases/
narrow/`` on the runs whose cases differ. Its lock check now compares every locked file
where release 5.0's run reported N/A. Its bench gave 47,728 cycles and frame gaps of
773 cycles, release 5.0's figures, and its DEF and GDS are release 5.0's.

How each release is built
-------------------------

Releases 6.0, 5.0 and 4.0 are built and signed off from this commit by ``make
signoff``, all four levels side by side. It runs the whole flow to GDS and the hand-off
views of each level, our own checks on each layout (stage margins and correlation,
clock-tree slew, floorplan and scan targets, port registers, scan shift with the gates'
test enables, the four-state start of the final netlist, clock reports with their skew
and arrival limits, and the pin check), then the whole sign-off, the run excerpts and
the per-clock slacks. The benches of each RTL variant run once: the 13.0 ns bench, the
11.0 and 10.0 ns benches against their generator with the line overhead at each scale,
the reset phases at 13.0, 11.0 and 10.0 ns, latency, the four-state starts of the RTL
and of each synthesized netlist, and the clock-gating benches. Each level logs to
``build/signoff/LEVEL.log``. Release 6.0 alone::

   make OUTLINE=rsc_fast place route gds handoff route-checks
   make OUTLINE=rsc_fast FUNCTION_CHECKS=lock,design,bench function
   make bench-ratio reset-phase

Releases 3.1, 3.0 and 2.0 are built from commit ``d34c488`` (*Ilhabela-RSC release
5.0*, section How each release is built).

Hand-off views of release 6.0
-----------------------------

``make OUTLINE=rsc_fast handoff`` writes the views into ``build/rsc_fast/handoff``, with
a manifest of sizes and SHA-256, as for the other levels: the merged GDS, the LEF
abstract, the netlist with and without supplies, SPEF at the slow, typical and fast
extraction (``rsc_slow.spef``, ``rsc_typical.spef`` and ``rsc_fast.spef``, named by
corner as in every level), standalone constraints of both modes, Liberty of both modes
at the three corners, each written in a session of its own corner, and the technology
set-up's files. The LEF, Liberty and SDC are committed in ``handoff/rsc_fast``, and
sign-off checks that each run rebuilds them equal. The manifest of the recorded run is
``runs/34_release_6_0_signed_off/manifest_rsc_fast.tsv``.

Release 6.0 against release 4.0
-------------------------------

Both levels lie on the 46% outline of 2,794.26 by 1,752.64 um (4.897 mm2) with the same
89 pins in 462 shapes. Release 4.0's column is its recorded layout, which this run
rebuilt unchanged, and the column between gives that layout timed against the 10.0 ns
constraints with the stage-margin script, before any change (run record *Release 6.0,
budget and first layout*).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 4.0 at 11.0 ns
     - Release 4.0's layout at 10.0 ns
     - Release 6.0 at 10.0 ns
   * - ``clk_pix`` slack, placed (margin 8%)
     - 1.410 ns
     - 0.440 ns, misses 0.800
     - 1.112 ns
   * - Tree (margin 5%)
     - 1.759 ns
     - 0.789 ns
     - 1.052 ns
   * - Global route (margin 3%)
     - 1.798 ns
     - 0.828 ns
     - 1.123 ns
   * - Correlation of the 500 worst endpoints
     - -0.099 to +0.104 ns, -2.3% on capacitance
     -
     - -0.208 to +0.140 ns (bound 0.40), -2.7%
   * - Global-route overflow
     - 15 edges
     -
     - 1 edge
   * - Cells synthesized, placed
     - 29,353; 38,492
     -
     - 29,682; 39,150
   * - Cell area
     - 462,800 um2
     -
     - 456,787 um2
   * - Spare cells
     - 340 in 34 clusters
     -
     - 420 in 42 clusters
   * - ``clk_pix`` skew and latest arrival at ss
     - 0.251 ns, 3.822 ns (limit 4.4)
     -
     - 0.274 ns, 3.683 ns (limit 4.0)
   * - Power at the workload, tt
     - 92.15 mW (limit 93.5)
     -
     - 95.44 mW (limit 101.0)
   * - Energy per output pixel
     - 558.0 pJ
     -
     - 529.2 pJ (-5.2%)
   * - Static IR drop, ``vccd1`` and ``vssd1``
     - 0.049% and 0.049%
     -
     - 0.050% and 0.050%
   * - Router violations, DRC, LVS
     - 0, 0 markers, clean
     -
     - 0, 0 markers, clean

Setup and hold slack of each clock, as sign-off timed them (``make clock-slacks``):

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 18 18 18

   * - Mode, corner
     - Clock
     - Release 4.0 setup
     - Release 6.0 setup
     - Release 4.0 hold
     - Release 6.0 hold
   * - func, ss
     - ``clk_pix``
     - 1.877 ns
     - 1.207 ns
     - 0.499 ns
     - 0.470 ns
   * - func, ss
     - ``clk_fab``
     - 2.569 ns
     - 2.981 ns
     - 0.367 ns
     - 0.504 ns
   * - func, tt
     - ``clk_pix``
     - 3.682 ns
     - 2.829 ns
     - 0.203 ns
     - 0.194 ns
   * - func, tt
     - ``clk_fab``
     - 4.123 ns
     - 4.326 ns
     - 0.167 ns
     - 0.241 ns
   * - func, ff
     - ``clk_pix``
     - 4.214 ns
     - 3.478 ns
     - 0.098 ns
     - 0.095 ns
   * - func, ff
     - ``clk_fab``
     - 4.739 ns
     - 4.879 ns
     - 0.085 ns
     - 0.130 ns
   * - shift, ss
     - ``clk_pix``
     - 17.022 ns
     - 17.011 ns
     - 0.499 ns
     - 0.470 ns
   * - shift, ss
     - ``clk_fab``
     - 25.974 ns
     - 25.164 ns
     - 0.367 ns
     - 0.562 ns

Worst setup paths at ss by class, from the run excerpts:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 4.0 at 11.0 ns
     - Release 6.0 at 10.0 ns
     - Worst path of release 6.0
   * - Register to register
     - 1.877 ns
     - 1.291 ns
     - lane 0's segmentation, ``gradient_y_size`` into ``gradient``
   * - Input to register
     - 1.971 ns
     - 1.207 ns
     - ``m_ready`` into the output unit's ``count``
   * - Register to output
     - 3.468 ns
     - 2.315 ns
     - ``m_tag[3]``
   * - SRAM read
     - 3.392 ns
     - 2.911 ns
     - ``buffers[4]`` into its read register
   * - SRAM address and data
     - 5.373 ns
     - 5.510 ns
     - the write address into ``buffers[5]``
   * - Reset recovery and removal
     - 3.146 ns
     - 2.527 ns
     - the pixel reset into a template register

After placement, the classes that missed the 0.80 ns margin on release 4.0's netlist
(the horizontal filters at 0.440 and 0.778 ns, the segmentation at 0.717 ns and the
vertical filter at 0.729 ns) stood at 1.268, 1.362, 1.218 and 1.330 ns, and the worst
placed class is now the stepper at 1.112 ns. The worst path at sign-off is ``m_ready``
into the output unit's count, 1.207 ns against its 5.2 ns budget.

Power by class and unit
-----------------------

Sign-off's per-instance tables of the recorded run, grouped by
``flow/power_breakdown.py`` (``make power-signoff-breakdown``), at the typical corner on
each level's bench workload, which is the same 95,552 output pixels in 578.6 us at
11.0 ns and in 529.8 us at 10.0 ns:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - 4.0, 46% (mW)
     - 6.0 (mW)
     - 4.0, 46% (pJ a pixel)
     - 6.0 (pJ a pixel)
   * - SRAM allowance, 8 mW each
     - 48.00
     - 48.00
     - 290.7
     - 266.1
   * - Flip-flops
     - 13.87
     - 15.31
     - 84.0
     - 84.9
   * - SRAM, from the typical view
     - 10.50
     - 11.40
     - 63.6
     - 63.2
   * - Clock buffers and inverters
     - 9.61
     - 10.31
     - 58.2
     - 57.2
   * - Other buffers and inverters
     - 6.53
     - 6.54
     - 39.5
     - 36.2
   * - Other logic
     - 3.20
     - 3.46
     - 19.4
     - 19.2
   * - Clock gates
     - 0.43
     - 0.41
     - 2.6
     - 2.3
   * - Total
     - 92.15
     - 95.44
     - 558.0
     - 529.2

Release 6.0 draws 3.29 mW more than release 4.0, 3.6%, for a clock 10% faster. Per
output pixel it needs 5.2% less, but nearly all of that is the specification's fixed
8 mW for each SRAM spread over a shorter run: without that allowance the block takes
263.1 pJ a pixel against 267.3 pJ (-1.6%). The flip-flops draw 1.44 mW more, of which
the clock's 10% accounts for 1.39 mW, and the clock tree 0.70 mW more with 31 fewer
buffers, its switching power 6.06 against 5.22 mW. By unit, the line buffers draw 15.69 mW against 15.07 mW and the window 5.47
against 4.95 mW, and every other unit is within 0.45 mW of release 4.0's.


Rate and function
-----------------

The 10.0 ns bench (``tb/rsc_fast_tb.sv``, generated from the 13.0 ns bench) passed its 11
runs on the RTL, on the synthesized netlist and on the final netlist from four starts
each. The workload took 52,981 cycles with 4 cycles of line overhead at 1x, 1.5x, 2x and
4x, and frame gaps of 843 cycles (``make bench-ratio``). Latency is 10 cycles on both
paths, as in release 4.0. The reset-phase bench passed at 10.0 ns with 48 flush cases
(``s_ready`` high after f10 or f11) and 36 cases of overlapping resets. Coverage is
99.59% of lines and 99.41% of branches, and mutants 28 of 30 and 19 of 20, as in
release 4.0 (one RTL and one bench). Equivalence and ``rtl`` passed with nothing
excepted, every flip-flop is on a chain, and each of the 121 clock gates has its test
enable on ``scan_en``.

Open in release 6.0
-------------------

- Global routing ends with 1 overflowed gcell edge, one track over at x 1,097 to
  1,104 um and y 517 to 524 um, which detailed routing clears (0 violations), after the
  attempts in run records *Release 6.0, budget and first layout* and *Release 6.0,
  clock tree*. It is listed in ``signoff/pending``. A later attempt, a density cap
  beside the strap there, cleared it but gave a clock skew of 0.313 ns at global route
  (run record *Global-route overflow on the 46% outline, worked at its cause*).
- The specification's power limit of 101.0 mW scales all of release 4.0's 92.15 mW by
  the clock, but 48 mW of it is the fixed allowance for the SRAMs, so equal energy per
  output pixel would be 96.6 mW. Release 6.0 draws 95.44 mW, within both.
- The review's model of the flush gives the pixel request's return setting the
  ``s_ready`` edge in about 6% of phases at 10.0 ns, which the reset-phase bench did not
  reach in its 48 cases at that period. The reset sweep since showed the model wrong:
  at 10.0 ns no phase has that window, and the flush ends within 16 edges of each clock
  after the last release (run record *Reset crossings at every clock phase*).
- Carried from earlier releases: three mutant survivors that no port case can catch,
  typical-only SRAM views, no test patterns, DRC density and the SRAMs' insides
  unchecked, and random-cycle compare points in ``rtl``.
