Release 4.0 signed off
======================

``make signoff SIGNOFF_FLAGS=--record`` of commit ``0c822ca`` built both outlines side by
side in 36.2 minutes, each with six sign-off jobs. Both levels ended in SIGNOFF PASS, the
power goals included, and every check of our own passed on both layouts.

.. code-block:: text

   PASS  power        4 of 4 items passed, 458 s
   PASS  drc          3 of 3 items passed, 1988 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rsc_lp: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS rsc_lp_compact: 30 passed; not applicable: frozen, levels, faults, record

   goals  power_mw  90.463 (at most 92)     rsc_lp_compact
   goals  power_mw  92.149 (at most 93.5)   rsc_lp

The record check wrote 16 figures for each level to ``runs/signoff.csv``. The rows of
the earlier levels stay in the file.

Trials before it
----------------

The first whole trial ran in a scratch checkout of the gated RTL. Sign-off's register
comparison could not read the RTL, because each FIFO array was written by 16 processes
under their own gated clocks and read as a memory. The entries are now registers of their
own in each gate's block. In shift, the timer took the six SRAM gates and the six
read-register gates as stopped, since their enables held ``scan_mode`` low under case
analysis, so the read registers were untimed and ``scan_out[3]`` unconstrained. Their
enables now leave ``scan_mode`` out while shifting. The SRAM gates, hung where the macro
pins used to hang, put ``clk0`` up to 1.4 ns after the registers and broke the clock slew
limit (1.98 ns). The clock tree step now balances them. A placement that priced the
registers' clock pins saved about 0.5 mW of clock power but took placed slack under its
margin, and was taken out. The compact outline had been derived again from the new
netlist, 6 um narrower, and now keeps release 3.0's die.

A second scratch run found the compact outline's placed ``clk_fab`` slack at 0.73 ns
against its 0.89 ns margin. Legalization pushed every cell that was not a member out of
the port-register strips, and the ``s_ready`` handshake's gate moved 213 um away from
its input buffer. Cells inside a strip now join its group, and the path has 3.05 ns.

The trial in this checkout, of ``c55748e``, passed every check of our own and 29 of
sign-off's on each level. It failed ``rebuilt``, since release 4.0's views were not yet
committed, and ``record``, which had no rows for the new levels.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - First trial, compact
     - Recorded, compact
     - Recorded, 46%
   * - Skew at ss, all ``clk_pix`` sinks
     - 0.796 ns
     - 0.293 ns
     - 0.251 ns
   * - Worst clock slew at ss
     - 1.98 ns (3 pins over)
     - 0.408 ns
     - 0.681 ns
   * - Placed setup slack, ``clk_pix`` / ``clk_fab``
     - 0.21 / ns not measured
     - 1.39 / 3.05 ns
     - 1.41 / 2.84 ns
   * - Sign-off's ``rtl``
     - could not read the RTL
     - pass
     - pass

Power
-----

Sign-off's per-instance tables, grouped by ``flow/power_breakdown.py``
(``power_breakdown_*.txt`` and ``power_classes_*.tsv`` beside this file), against
release 3.1's recorded run on the compact outline and release 2.0's on the 46% outline:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class (mW)
     - 3.1, compact
     - 4.0, compact
     - 2.0, 46%
     - 4.0, 46%
   * - Flip-flops
     - 19.96
     - 13.85
     - 19.98
     - 13.87
   * - SRAM view
     - 15.37
     - 10.48
     - 15.39
     - 10.50
   * - Clock buffers and inverters
     - 10.29 (805)
     - 8.58 (718)
     - 10.61 (735)
     - 9.61 (1,038)
   * - Other buffers and inverters
     - 5.53
     - 5.84
     - 6.42
     - 6.53
   * - Other logic
     - 3.11
     - 3.29
     - 3.23
     - 3.20
   * - Clock gates
     - 0.16 (65)
     - 0.41 (121)
     - 0.16 (65)
     - 0.43 (121)
   * - SRAM allowance
     - 48.00
     - 48.00
     - 48.00
     - 48.00
   * - Total
     - 102.42
     - 90.46 (-11.7%)
     - 103.79
     - 92.15 (-11.2%)

The trees' ungated part, which switches in every cycle, holds 448 cells and draws 9.10 mW
on the 46% outline (release 2.0: 437 cells, 10.60 mW) and 281 cells and 8.22 mW on the
compact one (release 3.1: 409 cells, 10.29 mW). The branches behind the gates hold 590
and 437 cells, which switch only while their gates are open and draw 0.51 and 0.36 mW.
Of the 7,416 flip-flops, 4,582 (61.8%) now sit behind a gate, against 3,110 (41.9%).

Our own estimate of the final layouts, from a four-state run of the same workload, read
92.41 mW on the 46% outline and 90.80 mW on the compact one, 0.28% and 0.37% over
sign-off. At global routing it read 92.25 and 90.74 mW. The same estimate on the
workload's frames of one scale, against release 2.0's and 3.0's final layouts:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Run
     - 2.0, 46%
     - 4.0, 46%
     - 3.0, compact
     - 4.0, compact
   * - 1x
     - 102.59
     - 90.23 (-12.0%)
     - 101.14
     - 88.46 (-12.5%)
   * - 1.5x
     - 107.63
     - 95.52 (-11.3%)
     - 106.16
     - 94.05 (-11.4%)
   * - 2x
     - 103.02
     - 91.23 (-11.4%)
     - 101.75
     - 89.57 (-12.0%)
   * - 4x
     - 104.46
     - 92.52 (-11.4%)
     - 103.02
     - 90.99 (-11.7%)
   * - Workload
     - 104.18
     - 92.41 (-11.3%)
     - 102.79
     - 90.80 (-11.7%)

Every scale alone draws at least 11% less, so the saving does not rest on the workload's
mix. Release 3.0 stands in for 3.1 at each scale: the two layouts differ by the ECO's
14 nets, and sign-off gave them 102.419 and 102.422 mW.

Timing and layout
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rsc_lp_compact``
     - ``rsc_lp``
   * - Setup at ss, ``clk_pix`` / ``clk_fab``
     - 1.533 / 2.842 ns
     - 1.877 / 2.569 ns
   * - Hold at ff
     - 0.081 ns
     - 0.085 ns
   * - Shift setup at ss
     - 17.228 ns
     - 17.022 ns
   * - IR drop, ``vccd1`` / ``vssd1``
     - 0.906 / 0.615 mV
     - 0.882 / 0.881 mV
   * - Global-route overflow
     - 1 edge
     - 15 edges
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Placed cells
     - 38,432
     - 38,492

The per-clock slacks are in ``clock_slacks_*.tsv``, and the excerpts of each level
(clock reports, worst paths, IR, DRC and LVS) in ``excerpts_*.rst``.

Not checked
-----------

Sign-off's register comparison rests 110 of 22,638 compare points, the horizontal
filters' product registers, on 20,000 random cycles, as it rested 106 in release 3.1.
Three mutants survive: the reset values of ``cfg_grad_thr`` and
``templates[17].quadrant``, and ``parser.commit_pending``. DRC density and the SRAMs'
insides are not checked.
