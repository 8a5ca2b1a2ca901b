Closing sign-off
================

``make signoff SIGNOFF_FLAGS=--record`` of commit ``b1682df`` ended in SIGNOFF PASS at
``rsc``, and every check of our own passed in the same run: the stage margins and the
correlation figures, clock-tree slew, the floorplan and scan targets, the placed-design
checks, the bench in the simulator, latency, scan shift, the four-state starts and the
clock reports. The run took 27.5 minutes on a build folder that already held the layout
(synthesis and the layout had been built from the same scripts about an hour before).
The record it wrote is ``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      16 of 16 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 545 s
   PASS  lvs          10 of 10 items passed, 736 s
   PASS  drc          3 of 3 items passed, 1496 s
   figures: ... power_mw=95.87 period_ns=13 setup_slack_ns=1.7276 hold_slack_ns=0.098682 ...
   SIGNOFF PASS rsc: 30 passed; not applicable: frozen, levels, faults, record

What changed since the second whole sign-off
--------------------------------------------

The bench gained three checks from the specification: ``s_ready`` at every ``clk_fab``
edge of a flush against the handshake's edge-by-edge timing, a second reset at each
step of a flush, and each line buffer's selects per line against the reference model.
They caught three of the five mutants that had survived. The layout gained 380 spare
cells after global placement and 199,949 decap cells before detailed routing. The
estimate after global routing now prices taut wires along the global routes by the
kit's extraction rules, in place of four fitted layer factors (run record *Global-route
estimate at its cause*). The register comparison's exception lists twelve registers by
name in place of two wildcards.

Two own scripts failed on the new spare flip-flops before the run and were fixed: the
placed-design check found 1,672 spare supply pins off their nets (``connect_supplies`` is
now called after the spares are made), and the scan chain trace took the spare
flip-flops' tied scan enable for a fault (it now counts them as spares and fails if a
chain reaches one). A first start with ``--record --release`` together was refused by
sign-off ("CI and releases compare figures with the record; write it in a run of your
own").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Second whole sign-off (``2a53731``)
     - Closing run (``b1682df``)
   * - Verdict
     - SIGNOFF OPEN, mutants
     - SIGNOFF PASS
   * - Mutants, all and control
     - 25 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Setup slack, func, ss / tt / ff
     - 2.127 / 4.282 / 4.844 ns
     - 1.728 / 4.311 / 4.868 ns
   * - Hold slack, ff / tt / ss
     - 0.104 / 0.203 / 0.438 ns
     - 0.099 / 0.208 / 0.451 ns
   * - Setup slack, shift, ss
     - 16.126 ns
     - 16.308 ns
   * - Stage margins, clk_pix (placement, tree, global route)
     - 1.151 / 1.976 / 1.983 ns
     - 1.151 / 1.528 / 1.577 ns (needed 1.040 / 0.650 / 0.390)
   * - Correlation, 500 worst endpoints
     - -0.325 ns worst gap, 0 outside (a later check found 326 outside)
     - -0.083 to +0.127 ns, 0 outside
   * - Wire capacitance, estimate against extracted
     - -3.3%
     - -2.3% (403.7 against 413.3 pF)
   * - Placed cells, cell area
     - 37,454, 467,198 um2
     - 37,074, 458,904 um2
   * - Static IR drop, each rail
     - 0.049%
     - 0.049% (0.883 mV)
   * - Power at the workload, typical
     - 95.2 mW
     - 95.9 mW, 61.0 mW of it in the SRAMs (estimate)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean (293,561 instances, 39,088 nets)

Setup at ss fell by 0.4 ns, and the loss came in with the clock tree: the stage after
the tree reads 1.528 ns against 1.976 ns before, while placement reads the same
1.151 ns. The tree now also clocks the 76 spare flip-flops, and the ``clk_pix`` skew at
ss rose from 0.261 ns (the same script on the layout of the second whole sign-off) to
0.348 ns. The worst path is the parser's length check (``parser.config_first[0]`` to
``parser.malformed``, eight full adders in a row), whose launch clock arrives 0.27 ns
after its capture clock. We have not split the loss further. The slack left is 13% of
the period.

Worst paths by class
--------------------

From ``make run-excerpts``, which times the corner again from sign-off's own inputs and
agreed with sign-off's endpoint slacks to 0.5 ps in every class. The five worst paths
of each class, with every stage's delay, are in ``08_closing_signoff/paths_func_setup.txt``
and ``paths_func_hold.txt`` beside this file.

.. code-block:: text

   Worst setup paths by class, mode func, corner ss_100C_1v60
   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     16227       1.728       1.869
   Input to register                                           88       2.072       3.348
   Register to output                                          30       4.274       5.566
   SRAM read (from a macro's clock pin)                       192       3.618       3.800
   SRAM address and data (into a macro's input pin)           258       7.946       8.042
   Reset recovery and removal                                3442       5.130       5.168

   Worst hold paths by class, mode func, corner ff_n40C_1v95
   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     16231       0.099       0.105
   Input to register                                           68       0.106       0.127
   Register to output                                          30       0.389       0.435
   SRAM read (from a macro's clock pin)                       192       6.841       6.849
   SRAM address and data (into a macro's input pin)           258       0.315       0.368
   Reset recovery and removal                                3438       0.128       0.267

The five worst register-to-register setup paths are the parser's length check (1.728 ns),
then the horizontal filter's products and sums of lane 1 (1.810 to 1.842 ns) and a
segmentation gradient (1.869 ns). The worst hold paths are the stepper's phase pipeline,
flop to flop with no gate between them (0.099 ns).

Clocks
------

Measured by ``flow/clock_report.tcl`` at every register and SRAM clock pin, late
rising-edge arrivals after the clock pin. Shift mode gave the same figures. The spare
flip-flops take the earliest ``clk_pix`` arrivals; without them the skew at ss is
0.276 ns. Sign-off's own clock figure, over one level's registers, was 0.346 ns of skew
and 3.143 ns of latency.

.. code-block:: text

   corner         clock    sinks       count       min      max     mean     skew
   ss_100C_1v60   clk_pix  registers    6893     3.080    3.428    3.297    0.348
   ss_100C_1v60   clk_pix  macros          6     3.152    3.268    3.232    0.116
   ss_100C_1v60   clk_fab  registers     598     1.567    1.609    1.598    0.042
   tt_025C_1v80   clk_pix  registers    6893     1.709    1.881    1.817    0.172
   tt_025C_1v80   clk_pix  macros          6     1.751    1.807    1.785    0.056
   tt_025C_1v80   clk_fab  registers     598     0.879    0.907    0.900    0.028
   ff_n40C_1v95   clk_pix  registers    6893     1.145    1.252    1.214    0.106
   ff_n40C_1v95   clk_pix  macros          6     1.175    1.210    1.193    0.035
   ff_n40C_1v95   clk_fab  registers     598     0.594    0.615    0.610    0.021

IR drop, decap, DRC and LVS
---------------------------

.. code-block:: text

   drop/vccd1: pass, 0.049056 % (at most 2), 0.883 mV at core.linebuf.buffers[1].sram.macro (537.97, 240.91)
   drop/vssd1: pass, 0.049056 % (at most 2), 0.883 mV at core.linebuf.buffers[0].sram.macro (537.97, 1524.37)
     worst standard cells, vccd1: 0.116 mV at clkbuf_5_9__f_clk_pix and core.vfilter._2480_ (1419, 884)

   Decap cells: 199949
   Decap on vssd1: 7899.6 pF
   Decap on vccd1: 7899.6 pF

   DRC: pass, 0 markers from 236 KLayout rules (SRAM inside not checked, density not checked)
   LVS: pass, 0 opens, 0 shorts, 293561 instances, 39088 nets and 89 ports compared

The worst drop of ``vccd1`` is at the three SRAMs of the south row and that of
``vssd1`` at the three of the north row. The decap filled every free gap of three sites or more, and detailed routing still ended
with 0 violations. Static IR drop is unchanged by decap, which carries no static
current. The full IR excerpt, the DRC and LVS counts, the clock reports, the stage
margins and the decap report are in ``08_closing_signoff/``.

Pictures
--------

``layout.png`` shows the routed block: the six SRAMs in two rows of three, the logic
band between them, the met3 pins on the west and east edges, and the wiring (met1 to
met4) that is densest in the middle of the band. ``placement_density.png`` shows the
placement density in 10 um bins with the macros. The logic sits in one cluster in the
middle of the band, about 60% to 80% dense, with the input unit as a smaller cluster to
the west. The small dots along the rows of the band are the spare-cell clusters, and the
vertical stripes are the well-tap columns. The channels between the SRAMs stay empty
under their soft blockages.

Not checked
-----------

Density (DRC), the SRAMs' inside (DRC and LVS), dynamic IR drop, hold correlation after
global routing at the fast corner, and test patterns. The SRAMs' timing and power rest
on their typical view and the specification's 8 mW each, so those figures are
estimates.
