Release 3.1 signed off
======================

``make signoff SIGNOFF_FLAGS=--record`` of commit ``e79038e`` built release 3.0's
layout first, then ran the three levels side by side in 39 minutes, each with five
sign-off jobs. All three ended in SIGNOFF PASS, and every check of our own passed on all
three layouts.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 294 s
   PASS  drc          3 of 3 items passed, 1284 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 63 s
   SIGNOFF PASS rsc_compact_eco: 32 passed; not applicable: levels, record
   SIGNOFF PASS rsc_compact: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS rsc: 30 passed; not applicable: frozen, levels, faults, record

The record check wrote 16 figures for ``rsc_compact_eco`` to ``runs/signoff.csv``. Those
of ``rsc_compact`` and ``rsc`` did not change.

A trial before it
-----------------

Before the recorded run, ``make OUTLINE=rsc_compact_eco signoff-outline`` of ``6907f38``
ran the ECO level alone. Sign-off passed 32 checks and failed only ``record``, which had
no row for the new level yet. Two of our own checks failed: scan shift and the final
netlist's four-state start could not write the netlist, because the write ran with the
level's name as its outline, for which no settings file exists. The netlist writes now
name the layout's outline, and both checks passed in the recorded run.

The ECO stage
-------------

The stage traced each lane's tag bit 0 from the 16 FIFO entries back to one gate, found
every pin of it on the planned signal and polarity, and took clusters 16 and 08 by the
least distance to the sources and the moved pin (``eco_stage.txt``). Lane 0's moved
pin lies 218 um from its NOR gate, so the cluster's buffer drives it. Lane 1's lies
79 um away. Both lanes took the inverted ``unmatched_interp`` from ``net2506``, so 14
nets were routed again, against the bound of 16.

.. code-block:: text

   ECO: 5 spare cells used: spare_08_nor2_a spare_08_nor2_b spare_16_buf spare_16_nor2_a spare_16_nor2_b
   ECO: 16 pins moved, 14 nets to route
   Global route overflow of the touched nets: 0 gcell edges
   Router violations: 0
   ECO wire: 1638.7 um before, 2695.5 um after, 1056.8 um added
   Antenna violations: 0

Sign-off's frozen check found 0 cells added, removed, resized or moved and 14 nets
rerouted, the stage's 14. equiv proved the ECO netlist equal to the patched copy's
synthesis, and rtl matched it to the patched RTL, with 106 of 22,632 compare points in
the horizontal filters' multipliers resting on random cycles. The base-layer comparison
(``eco_base_layers.txt``) found all 356 cells of release 3.0's GDS defined alike, no
instance of a cell with base layers changed, no top-cell shape outside li1 to met4
changed, and the supply wiring unchanged. Only via instances changed: 78 gone and 121
new.

Checks seen to fail
-------------------

Each check that this release adds was run once on a bad input, outside the recorded run.
The ECO stage, with lane 0's hit pin expected in the wrong polarity, stopped at the tag
gate's pin check, and with ``A2`` named as lane 0's moved pin it stopped at the moved
pin's check. The start DEF's hash check fails on a changed digest. The base-layer
comparison failed on a GDS with a moved NOR gate and an added poly shape, and on a DEF
with an added supply net. The cases check failed on a changed case in the copy, and the
clock-slack script failed when sign-off's figure was changed in a copy of the report.
Sign-off's fault check planted the fault that keeps tag 1, and the bench failed on it.

Timing of the changed cone
--------------------------

``eco_cone.txt`` gives the worst setup and hold through each moved pin on both layouts.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Setup, lane 0 / lane 1
     - Hold, lane 0 / lane 1
     - Worst setup path after
   * - slow
     - 7.601 / 6.535 to 6.592 / 6.231 ns
     - 2.176 / 2.211 to 2.536 / 2.114 ns
     - ``unmatched_interp`` and lane 1's hit register to the FIFO
   * - typical
     - 9.134 / 8.596 to 8.638 / 8.444 ns
     - 1.036 / 1.054 to 1.228 / 1.013 ns
     - the same
   * - fast
     - 9.780 / 9.406 to 9.475 / 9.304 ns
     - 0.629 / 0.629 to 0.750 / 0.590 ns
     - the same

The block's worst paths did not move: setup 1.345 ns at ss (1.346 in release 3.0) and
hold 0.085 ns at ff.

Clock slacks by sign-off
------------------------

Each level's worst setup and hold slack per clock, mode and corner, from
``flow/clock_slacks.tcl`` in sign-off's own timing sessions (``clock_slacks_*.tsv``).
Each file's worst over the clocks equals sign-off's figure for the mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock, mode
     - Release 3.1, setup ss / tt / ff, hold ff
     - Release 3.0
     - Release 2.0
   * - clk_pix, func
     - 1.345 / 3.512 / 4.161, 0.123 ns
     - 1.346 / 3.512 / 4.161, 0.123 ns
     - 1.659 / 3.563 / 4.068, 0.094 ns
   * - clk_fab, func
     - 2.906 / 4.327 / 4.883, 0.085 ns
     - 2.906 / 4.327 / 4.883, 0.085 ns
     - 2.957 / 4.337 / 4.883, 0.114 ns
   * - clk_pix, shift
     - 16.585 / 17.462 / 17.791, 0.123 ns
     - 16.585 / 17.462 / 17.791, 0.123 ns
     - 16.295 / 17.326 / 17.698, 0.094 ns
   * - clk_fab, shift
     - 24.114 / 26.343 / 27.255, 0.085 ns
     - 24.113 / 26.342 / 27.255, 0.085 ns
     - 25.669 / 27.127 / 27.721, 0.114 ns

Releases 3.0 and 2.0
--------------------

Both levels rebuilt their layouts from the frozen scripts, which were up to date, and
their DEFs (``5c7badde...``, ``761b2090...``), GDS files (``f59abacf...``,
``7fad17ac...``) and 44 hand-off views equal those of their release notes byte for
byte.

Files: the ECO stage's lines, its pin and net lists, the changed cone, the base-layer
comparison, the ECO level's excerpts (clock, path classes, power, IR drop, DRC and LVS),
worst paths and hand-off manifest, and each level's clock slacks.
``eco_area_rsc_compact_eco.png`` beside this file shows the rerouted nets and the cells
whose pins moved, drawn by ``flow/picture_eco.tcl``.

Not checked in this run: DRC density and the SRAMs' insides, as before.
