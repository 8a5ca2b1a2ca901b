Release 2.0 sign-off at 11.0 ns
===============================

``make signoff SIGNOFF_FLAGS=--record`` of commit ``52e3337`` built release 2.0 from the
RTL to GDS and the hand-off views, ran every check of our own, and then the whole
sign-off, in 32.7 minutes on the project's build folder. The verdict is SIGNOFF OPEN:
28 checks passed, and power and IR drop stand open in the pending list, because the
locked top-level bench runs ``clk_pix`` at 13.0 ns only.

.. code-block:: text

   PASS every stage margin and correlation figure
   PASS build/handoff/rsc.lef: outline 2794.26 x 1752.64 um and 89 pins (462 shapes) equal the reference in position, layer, side and order
   POWER PASS
   PASS  slack        45 of 45 items passed, 208 s
   PASS  rtl          7 of 7 items passed, 623 s
   PASS  lvs          10 of 10 items passed, 961 s
   PASS  drc          3 of 3 items passed, 1661 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rsc (not signed off): 28 passed; open: power, ir; not applicable: frozen, levels, faults, record

Every own check passed in the same run: stage margins and correlation, clock-tree slew
(0.327 ns at ss against 0.75 ns), the floorplan and scan targets, the bench in the
simulator, the bench derived for 11.0 ns (line overhead 4 cycles at 1x, 1.5x, 2x and
4x), latency (10 cycles on both paths), scan shift through all eight chains, the
four-state starts, the clock reports, the pin check and the power estimate.

What stays open
---------------

Sign-off's power check runs the bench's workload and requires it at the signed-off
period. The locked bench drives ``clk_pix`` at 13.0 ns and ignores ``+period_ns``, and
the check measures the clock from the simulation, so it fails with "the workload
test=workload runs clk_pix at 13 ns, and the mode func signs it off at 11 ns". It still
computed 95.72 mW from that run. The ir check then has no power to work from. Neither
can pass while the bench is locked at 13.0 ns, and a release must have nothing open.
``make power-estimate`` stands in: a 5,000-cycle window of the derived bench's workload
at 11.0 ns on the final netlist, with the typical corner and extracted wires.

.. code-block:: text

   pins with dumped activity: 146295 of 151626, 96.48 % (at least 95 %)
   Total              40.989     14.746     0.1072     55.843
   SRAMs by their Liberty: 15.425 mW for 6, 2.571 mW each
   power for the IR drop: 88.417 mW, with each SRAM at 8.0 mW
   IR drop vccd1: 3.917 mV, 0.2176 % of 1.80 V (at most 2 %), pass
   IR drop vssd1: 4.008 mV, 0.2227 % of 1.80 V (at most 2 %), pass

The estimate is 88.4 mW with 8 mW per SRAM, below sign-off's 95.7 mW from the 13.0 ns
run. The two differ in method (window against whole run, its own activity reading and
drop analysis), so neither the difference nor the estimate's higher IR drop (0.223%
against release 1.1's 0.049% from sign-off) was traced further. Both power figures
rest on typical-only SRAM views and are estimates.

Global routing still ends with 4 overflowed gcell edges (*Global-route overflow in
release 2.0*), listed under ``global_route_overflow``.

Release 1.1 at 13.0 ns against release 2.0 at 11.0 ns
-----------------------------------------------------

Release 1.1's stage figures are those of its base, release 1.0's layout, which the ECO
kept; its sign-off figures come from its recorded run of ``85cd5c3``. Setup is
``clk_pix`` at ss_100C_1v60 against that stage's margin, hold at ff_n40C_1v95. TNS was 0
at every stage of both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage and figure
     - Release 1.1, 13.0 ns
     - Release 2.0, 11.0 ns
   * - Synthesized cells
     - 28,606
     - 29,253
   * - Placement, setup WNS (margin)
     - 1.151 ns (1.040)
     - 1.442 ns (0.880)
   * - Clock tree after repair, setup and hold WNS (margin)
     - 1.528 ns (0.650), 0.121 ns
     - 1.488 ns (0.550), 0.124 ns
   * - Clock insertion at ss, skew (sign-off)
     - 3.143 ns, 0.346 ns
     - 3.632 ns, 0.280 ns
   * - Skew at ss, clock report, with and without spares
     - 0.348, 0.276 ns
     - 0.292, 0.277 ns
   * - Global route, setup and hold WNS (margin)
     - 1.577 ns (0.390), 0.100 ns
     - 1.552 ns (0.330), 0.111 ns
   * - Global-route overflow
     - 8 gcell edges
     - 4 gcell edges
   * - Correlation, 500 worst endpoints
     - -0.083 to +0.127 ns, 0 outside 0.52 ns
     - -0.047 to +0.144 ns, 0 outside 0.44 ns
   * - Hold after global routing, min-rules estimate against extraction
     - not measured
     - -0.020 to +0.018 ns, capacitance -2.1%
   * - Router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Sign-off setup slack, ss (tt, ff)
     - 1.728 ns (4.311, 4.868)
     - 1.659 ns (3.563, 4.068)
   * - Sign-off hold slack, ff (tt, ss)
     - 0.099 ns (0.208, 0.451)
     - 0.094 ns (0.191, 0.435)
   * - Placed cells, cell area
     - 37,074, 458,904 um2
     - 38,246, 470,490 um2
   * - Wire length
     - 2.087 m
     - 2.034 m
   * - Power, workload, typical
     - 95.9 mW (sign-off, 77 MHz, estimate)
     - 88.4 mW (own estimate, 90.9 MHz)
   * - Static IR drop, worst rail
     - 0.049% (sign-off)
     - 0.223% (own estimate)
   * - Decap, spare cells
     - 7.9 nF a rail, 380 spares (370 left)
     - 7.85 nF a rail, 380 spares

Release 2.0's power and IR drop in this table are this run's own estimate. Sign-off's,
at 11.0 ns on the same layout, are 103.8 mW and 0.051% (run record *Release 2.0 signed
off*); the other figures are unchanged there.

Other figures of the run: mutants 28 of 30 and 19 of 20 (the same three survivors as
before), coverage 99.59% of lines and 99.43% of branches, the register comparison
pairing all 7,416 registers with 97 of 22,632 compare points left to 20,000 random
cycles, and port skew 0.155 ns.

Excerpts
--------

``16_release_2_0_signoff/`` holds the run's excerpts as ``make run-excerpts`` wrote
them: clock insertion and skew at three corners, the worst setup and hold paths by
class, the stage margins and correlation, decap, DRC and LVS, sign-off's ir check as it
stood, and the power estimate. The worst setup path at ss runs from the window's column
sums into lane 1's segmentation gradient, through a chain of full adders (1.659 ns). The
worst hold path at ff runs from ``scan_in[2]`` into a chain's first flip-flop (0.094 ns), and the worst between
registers has 0.110 ns.

What failed on the way
----------------------

- The first 2.0 floorplan derived its outline 1.38 um wider than release 1.1's, and the
  data-flow pin placement then moved 99 pin shapes; the pin check failed on the first
  hand-off LEF. The outline and the pins now come from release 1.1.
- The first partial sign-off runs failed power and ir as above, and noted that the
  antenna check skipped the SRAMs' inputs for want of a gate area in the kit's LEF.
  The configuration now names the set-up's copy of the LEF with one, and the check
  covers them.
- The run's own excerpt step stopped at the IR excerpt, since sign-off's ir check named
  no rail. The excerpt now quotes the check as it stood with its pending reason.
