Runs
====

One row for each run that decided something. Setup WNS is clk_pix at ss_100C_1v60 with
OCV (the worst clock), hold WNS at ff_n40C_1v95. Overflow is the global router's count of
overflowed gcells, DRC the router's violation count after detailed routing. Records of
the runs that changed the design or the flow are beside this file.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 10 8 10 10 8 14

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells, area
   * - Trial placement, packed macros (``01_trial_placement``)
     - ``a4e9df7``
     - placement
     - 0.897 ns
     - 0
     -
     - 2 / 1
     -
     - 26,879
   * - Trial placement, spread macros (``01_trial_placement``)
     - ``72b149e``
     - placement
     - 0.969 ns
     - 0
     -
     - 0 / 1
     -
     - 26,879
   * - First routed layout (``02_first_route``)
     - ``f9a9224``
     - GDS
     - 0.585 ns (global route)
     - 0
     - 0.124 ns
     - 0
     - 0
     - 26,879
   * - Core read-every-step, synthesis guard band
     - ``daca35c``
     - GDS
     - 1.317 ns (global route), 1.797 ns sign-off
     - 0
     - 0.097 ns sign-off
     - 10
     - 0
     - 26,972, 432,900 um2
   * - Five horizontal taps
     - ``e11312d``
     - GDS
     - 1.151 ns placed, 1.613 ns tree, 1.773 ns global route
     - 0
     - 0.098 ns (global route)
     - 5
     - 0
     - 28,490
   * - Antenna fix, first whole sign-off (``05_first_signoff``)
     - ``614dc30``
     - sign-off
     - 2.127 ns sign-off
     - 0
     - 0.104 ns sign-off
     - 5
     - 0
     - 28,490, 467,198 um2
   * - Correlation factors by layer, second whole sign-off (``06_second_signoff``)
     - ``2a53731``
     - sign-off
     - 2.127 ns sign-off, 1.983 ns global route
     - 0
     - 0.104 ns sign-off
     - 5
     - 0
     - 28,490, 467,198 um2
   * - Global-route estimate from the kit's rules, stage run again (``07_estimate_at_cause``)
     - ``86bfde9``
     - global route
     - 2.047 ns global route (clk_fab 1.929 ns)
     - 0
     - 0.099 ns global route
     - 5
     -
     - 28,490
   * - Layout variant ``var_h3``: three taps, 1.3:1 (correlation record)
     - ``b24f09a``
     - extraction
     - 2.140 ns placed, 2.307 ns global route, 2.291 ns extracted
     - 0
     -
     - 1
     - 0
     - 25,532
   * - Layout variant ``var_b``: 40% starting utilization (correlation record)
     - ``b24f09a``
     - extraction
     - 0.956 ns placed (margin 1.040 missed), 1.131 ns global route, 0.867 ns extracted
     - 0
     -
     - 6
     - 0
     - 28,490
   * - Layout variant ``var_rows``: odd line buffers north (correlation record)
     - ``b24f09a``
     - extraction
     - 1.162 ns placed, 1.497 ns global route, 1.566 ns extracted
     - 0
     -
     - 2
     - 0
     - 28,490
   * - Spares, decap, estimate from the kit's rules, closing sign-off (``08_closing_signoff``)
     - ``b1682df``
     - sign-off, SIGNOFF PASS
     - 1.728 ns sign-off, 1.577 ns global route
     - 0
     - 0.099 ns sign-off
     - 8
     - 0
     - 28,490, 458,904 um2
   * - Release run from a clean checkout (``09_release_run``)
     - ``de299cd``
     - sign-off, SIGNOFF PASS with --release
     - 1.728 ns sign-off, same as the closing run
     - 0
     - 0.099 ns sign-off
     - 8
     - 0
     - 28,490, 458,904 um2
   * - Release 1.1 ECO, first whole sign-off (``10_release_1_1_eco``)
     - ``b855432``
     - sign-off, SIGNOFF FAIL, electrical (slew on an ECO net)
     - 1.728 ns sign-off
     - 0
     - 0.099 ns sign-off
     - 0 (ECO nets)
     - 0
     - 28,606 reference, no cell added
   * - Release 1.1 ECO, second whole sign-off (``10_release_1_1_eco``)
     - ``5e15f38``
     - sign-off, SIGNOFF PASS; the stage-margin check read the ECO's parasitics
     - 1.728 ns sign-off
     - 0
     - 0.099 ns sign-off
     - 0 (ECO nets)
     - 0
     - 28,606 reference, no cell added, 458,904 um2
   * - Release 1.1 ECO, recorded sign-off (``10_release_1_1_eco``)
     - ``85cd5c3``
     - sign-off, SIGNOFF PASS
     - 1.728 ns sign-off
     - 0
     - 0.099 ns sign-off
     - 0 (ECO nets)
     - 0
     - 28,606 reference, no cell added, 458,904 um2
   * - Release 1.1 run from a clean checkout (``11_release_1_1_run``)
     - ``9ea8c7e``
     - sign-off, SIGNOFF PASS with --release
     - 1.728 ns sign-off, same as the recorded run
     - 0
     - 0.099 ns sign-off
     - 0 (ECO nets)
     - 0
     - 28,606 reference, no cell added, 458,904 um2
   * - Release 2.0, first run at 11.0 ns (``12_release_2_0_first_run``)
     - ``0123270``
     - GDS, then sign-off's slack and electrical checks
     - 1.713 ns placed, 1.189 ns global route, 1.232 ns sign-off
     - 0
     - 0.094 ns sign-off
     - 4
     - 0
     - 29,165
   * - Rotation ahead of the read registers, trial copy (``14_global_route_overflow``)
     - ``c91cfab`` and an uncommitted RTL change
     - global route
     - 1.311 ns global route
     - 0
     - 0.106 ns (global route)
     - 6
     -
     - 29,777
   * - Byte selects ahead of the read registers, trial copy (``14_global_route_overflow``)
     - ``a18a7c4`` and an uncommitted RTL change
     - global route
     - 1.905 ns global route
     - 0
     - 0.112 ns (global route)
     - 4
     -
     - 29,164
   * - Release 2.0, recorded sign-off (``16_release_2_0_signoff``)
     - ``52e3337``
     - sign-off, SIGNOFF OPEN (power and IR, locked bench at 13.0 ns)
     - 1.442 ns placed, 1.552 ns global route, 1.659 ns sign-off
     - 0
     - 0.094 ns sign-off
     - 4
     - 0
     - 29,253, 470,490 um2
   * - Release 2.0 run from a clean checkout (``17_release_2_0_run``)
     - ``b888675``
     - sign-off with --release, SIGNOFF FAIL (power and IR only), record 17 of 17
     - 1.659 ns sign-off, same as the recorded run
     - 0
     - 0.094 ns sign-off
     - 4
     - 0
     - 29,253, 470,490 um2
   * - Release 2.0, power and IR by sign-off at 11.0 ns (``18_power_ir_signoff``)
     - ``52e3337`` layout, ``5208b09`` bench
     - sign-off's power and ir checks only
     -
     -
     -
     -
     -
     - 103.8 mW, 0.051% drop
   * - Release 2.0, signed off (``20_release_2_0_signed_off``)
     - ``7d5f180``
     - sign-off, SIGNOFF PASS
     - 1.442 ns placed, 1.552 ns global route, 1.659 ns sign-off
     - 0
     - 0.094 ns sign-off
     - 4
     - 0
     - 29,253, 470,490 um2
   * - Release 2.0 signed off, run from a clean checkout (``21_release_2_0_signed_off_run``)
     - ``beb216b``
     - sign-off with --release, SIGNOFF PASS, record 18 of 18
     - 1.659 ns sign-off, same as the signed-off run
     - 0
     - 0.094 ns sign-off
     - 4
     - 0
     - 29,253, 470,490 um2
   * - Compact outline, first layout (``22_compact_outline``)
     - before ``f907fbd``: pins centred on the band, no route target or port strips
     - detailed route
     - 1.549 ns (global route)
     - 0
     - 0.110 ns (global route)
     - 23
     - 0
     - 29,253
   * - Compact outline, route target 0.9 and port registers held (``22_compact_outline``)
     - ``3182a11``
     - detailed route
     - 1.237 ns placed, 1.252 ns global route
     - 0
     - 0.095 ns (global route)
     - 3
     - 0
     - 29,253
   * - Release 3.0 and 2.0 signed off (``23_release_3_0_signed_off``)
     - ``3182a11``
     - sign-off, SIGNOFF PASS for ``rsc_compact`` and ``rsc``
     - 1.346 ns (compact), 1.659 ns (46%) sign-off
     - 0
     - 0.085 ns (compact), 0.094 ns (46%) sign-off
     - 3 and 4
     - 0
     - 29,253; 456,851 and 470,490 um2
   * - Release 3.0 and 2.0, run from a clean checkout (``24_release_3_0_run``)
     - ``855b8f2``
     - sign-off with --release, SIGNOFF PASS for both, record 18 of 18 each
     - 1.346 ns (compact), 1.659 ns (46%), the same as the recorded run
     - 0
     - 0.085 ns (compact), 0.094 ns (46%)
     - 3 and 4
     - 0
     - 29,253; 456,851 and 470,490 um2

   * - Release 3.1, trial sign-off of the ECO level alone (``25_release_3_1_signed_off``)
     - ``6907f38``
     - sign-off, SIGNOFF FAIL on record only (no row yet); scan shift and the final
       four-state start failed to write the netlist
     - 1.345 ns sign-off
     - 0
     - 0.085 ns sign-off
     - 0 in the ECO's own global route
     - 0
     - 29,196 (3.1's reference)
   * - Release 3.1, 3.0 and 2.0 signed off (``25_release_3_1_signed_off``)
     - ``e79038e``
     - sign-off, SIGNOFF PASS for ``rsc_compact_eco``, ``rsc_compact`` and ``rsc``
     - 1.345 ns (3.1), 1.346 ns (3.0), 1.659 ns (2.0) sign-off
     - 0
     - 0.085 ns (3.1 and 3.0), 0.094 ns (2.0) sign-off
     - 0 in the ECO's own global route; 3 and 4
     - 0
     - 29,196 (3.1's reference), 29,253; 456,851 and 470,490 um2

   * - Release 3.1, 3.0 and 2.0, run from a clean checkout (``26_release_3_1_run``)
     - ``bcabe8c``
     - sign-off with --release, SIGNOFF PASS for all three, record 18 of 18 each
     - the same as the recorded run
     - 0
     - the same as the recorded run
     - 0 in the ECO's own global route; 3 and 4
     - 0
     - the same as the recorded run

   * - Release 4.0, gated RTL with clock-pin pricing in placement, scratch checkout
     - ``527b2b1`` RTL
     - sign-off's power and slack only, 89.64 mW (compact) and 91.33 mW (46%)
     - 1.164 ns (compact), 1.662 ns (46%) sign-off
     - 0
     - 0.098 and 0.082 ns sign-off
     - 
     - 0
     - 29,359
   * - Release 4.0, first whole trial, scratch checkout (``27_release_4_0_signed_off``)
     - ``1c704ad``
     - sign-off, SIGNOFF FAIL: rtl could not read the RTL, ``scan_out[3]``
       unconstrained in shift, SRAM clock slew 2.11 ns, placed slack under its margin
     - 
     - 
     - 
     - 
     - 0
     - 29,365
   * - Release 4.0, trial sign-off (``27_release_4_0_signed_off``)
     - ``c55748e``
     - sign-off, SIGNOFF FAIL on rebuilt and record only (views not committed, no row
       yet); every own check passed
     - 1.533 ns (compact), 1.877 ns (46%) sign-off
     - 0
     - 0.081 and 0.085 ns sign-off
     - 1 and 15
     - 0
     - 29,353
   * - Release 4.0 signed off (``27_release_4_0_signed_off``)
     - ``0c822ca``
     - sign-off, SIGNOFF PASS for ``rsc_lp_compact`` and ``rsc_lp``, power 90.46 and
       92.15 mW
     - 1.533 ns (compact), 1.877 ns (46%) sign-off
     - 0
     - 0.081 and 0.085 ns sign-off
     - 1 and 15
     - 0
     - 29,353; 460,509 and 462,800 um2

   * - Release 4.0, run from a clean checkout (``28_release_4_0_run``)
     - ``3a72597``
     - sign-off with --release, SIGNOFF PASS for both, record 18 of 18 each
     - the same as the recorded run
     - 0
     - the same as the recorded run
     - 1 and 15
     - 0
     - the same as the recorded run

   * - Narrow outline, plan's route target 0.9 (``29_narrow_outline``)
     - ``f6cd209``
     - global route
     - 1.597 ns (estimate)
     - 0
     - 0.101 ns (estimate)
     - 5
     -
     - 29,189
   * - Narrow outline, attempts at the overflow (``29_narrow_outline``)
     - ``f6cd209``
     - global route
     - 1.470 to 1.662 ns (estimate)
     - 0
     - 0.055 to 0.102 ns (estimate)
     - 4, 1, 2 and 0
     -
     - 29,189
   * - Narrow outline, route target 0.8, first routed layout (``29_narrow_outline``)
     - ``f6cd209``
     - routed, clock report
     - 1.662 ns (estimate)
     - 0
     - 0.055 ns (estimate)
     - 0
     - 0
     - clock skew 0.343 ns, over 0.30
   * - Narrow outline, SRAM gates at their pins (``29_narrow_outline``)
     - ``f790b6a``
     - sign-off trial, 29 checks passed, ``record`` failed
     - 1.645 ns sign-off
     - 0
     - 0.065 ns sign-off
     - 1
     - 0
     - 29,189; 447,379 um2
   * - Narrow outline, keep-outs of 10 um (``29_narrow_outline``)
     - ``f790b6a`` and the keep-out
     - routed, clock report
     - 1.493 ns (estimate)
     - 0
     - 0.106 ns (estimate)
     - 0
     - 0
     - clock skew 0.383 ns, over 0.30
   * - Release 5.0 signed off (``30_release_5_0_signed_off``)
     - ``71c041e``
     - sign-off, SIGNOFF PASS for ``rsc_narrow``, ``rsc_lp`` and ``rsc_lp_compact``
     - 1.645 ns (narrow), release 4.0's unchanged
     - 0
     - 0.065 ns (narrow)
     - 1, 15 and 1
     - 0
     - 29,189; 447,379 um2 (narrow)

   * - Release 5.0, run from a clean checkout (``31_release_5_0_run``)
     - ``5b0dbd6``
     - sign-off with --release, SIGNOFF PASS for all three, record 18 of 18 each
     - the same as the recorded run
     - 0
     - the same as the recorded run
     - 1, 15 and 1
     - 0
     - the same as the recorded run
   * - Release 4.0's 46% layout timed at 10.0 ns (``32_release_6_0_budget``)
     - ``611ab80``
     - stage margins only, placed 0.440 ns against 0.800
     - 0.746 ns
     - 0
     - 0.091 ns
     - 15
     -
     - 29,353
   * - Release 6.0, first layout (``32_release_6_0_budget``)
     - before ``388546a``
     - global route
     - 1.190 ns
     - 0
     - 0.115 ns
     - 4
     -
     - 29,688
   * - Release 6.0, placement settings kept (``32_release_6_0_budget``)
     - ``388546a``
     - routed, sign-off failed clock slew and skew
     - 0.895 ns at global route
     - 0
     - 0.098 ns at global route
     - 1
     - 0
     - 29,688
   * - Release 6.0, clock tree (``33_release_6_0_clock_tree``)
     - ``5e4bf40``
     - routed, clocks, slack and electrical checks passed
     - 1.207 ns
     - 0
     - 0.095 ns
     - 1
     - 0
     - 29,682
   * - First recorded run of release 6.0 (``34_release_6_0_signed_off``)
     - ``692130c``
     - sign-off, SIGNOFF PASS for ``rsc_fast``, ``rsc_lp`` and ``rsc_lp_compact``;
       ``rsc_narrow``'s power and IR checks stopped on a workload name that matched no
       bench run
     - 1.207 ns (``rsc_fast``)
     - 0
     - 0.095 ns (``rsc_fast``)
     - 1, 15, 1 and 1
     - 0
     - 29,682 (``rsc_fast``)
   * - Release 6.0 signed off (``34_release_6_0_signed_off``)
     - ``2988089``
     - sign-off, SIGNOFF PASS for all four levels, ``rsc_lp_compact`` alone after the
       four-level run lost a check to the out-of-memory killer
     - 1.207 ns (``rsc_fast``), the others unchanged
     - 0
     - 0.095 ns (``rsc_fast``)
     - 1, 15, 1 and 1
     - 0
     - 29,682; 456,787 um2 (``rsc_fast``)
   * - Release 6.0, run from a clean checkout (``35_release_6_0_run``)
     - ``bdf0e35``
     - sign-off with --release, SIGNOFF PASS for all four, lock 3 of 3 and record 18 of
       18 each
     - the same as the recorded run
     - 0
     - the same as the recorded run
     - 1, 15, 1 and 1
     - 0
     - the same as the recorded run
   * - Reset sweep, full, on both RTL variants (``36_reset_sweep``)
     - ``c8e7187``
     - RTL simulation, 4,520 to 4,741 cases a period, every one passed
     -
     -
     -
     -
     -
     -
   * - Sign-off with the full reset sweep (``36_reset_sweep``)
     - ``78ec25d``
     - sign-off from the kept build folder, SIGNOFF PASS for all four, record 18 of 18
       each
     - the same as the recorded run
     - 0
     - the same as the recorded run
     - 1, 15, 1 and 1
     - 0
     - the same as the recorded run
   * - ``rsc_lp`` overflow 1, release 6.0's settings (``37_overflow_46_outline``)
     - ``5774568`` and settings
     - global route, clock skew 0.346 ns over 0.30
     - 1.508 ns (global route)
     - 0
     - 0.108 ns (global route)
     - 0
     -
     - 2,211,902 um2 with the macros
   * - ``rsc_lp`` overflow 2, density 0.4 and route target 0.8 (``37_overflow_46_outline``)
     - ``5774568`` and settings
     - global route, clock skew 0.358 ns over 0.30
     - 1.523 ns (global route)
     - 0
     - 0.114 ns (global route)
     - 0
     -
     - 2,225,474 um2 with the macros
   * - ``rsc_lp`` overflow 3, the column at 50% density (``37_overflow_46_outline``)
     - ``5774568`` and a scratch stage
     - global route
     - 1.729 ns (global route)
     - 0
     - 0.094 ns (global route)
     - 13
     -
     - 2,217,294 um2 with the macros
   * - ``rsc_fast`` overflow, the strap's column at 50% density (``37_overflow_46_outline``)
     - ``5774568`` and a scratch stage
     - global route, clock skew 0.313 ns over 0.30
     - 1.050 ns (global route)
     - 0
     - 0.096 ns (global route)
     - 0
     -
     -

``layout_rsc_fast.png`` is release 6.0's routed layout, drawn by ``flow/picture_final.tcl``
(its small copy) from the final DEF of the recorded run of ``2988089``.
``eco_area_rsc_compact_eco.png`` shows release 3.1's rerouted nets and the cells whose
pins moved, drawn by ``flow/picture_eco.tcl`` from the ECO layout of the recorded run of
``e79038e``.
``layout_rsc_narrow.png`` is release 5.0's routed narrow layout, drawn by
``flow/picture_final.tcl`` (its small copy) from the final DEF of the recorded run of
``71c041e``.
``layout_rsc_lp_compact.png`` and ``layout_rsc_lp.png`` are release 4.0's routed
layouts, drawn by ``flow/picture_final.tcl`` (its small copy) from the final DEFs of the
recorded run of ``0c822ca``.
``layout_rsc_compact.png`` is release 3.0's routed layout, drawn by
``flow/picture_final.tcl`` (its small copy) from the final DEF of the recorded run of
``3182a11``.
``layout.png`` is release 2.0's routed layout, drawn by ``flow/picture_final.tcl`` (its
small copy) from the final DEF of the recorded run of ``52e3337``, which the signed-off
run of ``7d5f180`` has unchanged.
``placement_density.png`` is the placement density with the macros
(``flow/picture_density.tcl``) from release 1.0's closing sign-off run.
