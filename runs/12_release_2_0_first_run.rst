Release 2.0, first run at 11.0 ns
=================================

Release 1.1's RTL was synthesized and laid out with ``clk_pix`` at 11.0 ns, the
specification's new grade, with the tree of commit ``0123270`` (one synthesis of the
current RTL, the outline still derived from the netlist's area). Release 1.1's own
placed figures at 13.0 ns suggested about 1.7 ns to find: its placed ``clk_pix`` WNS
was 1.151 ns, and the grade takes 1.94 ns from every path (2.0 ns of period, less
0.06 ns of uncertainty) while the placement margin falls from 1.04 to 0.88 ns.

Nothing had to be found. Synthesis aims short of the period by the placement margin and
a guard band, and spends any slack beyond that aim on area. At 13.0 ns the aim was
11.05 ns, so most paths were built small and slow. At 11.0 ns the same RTL was mapped
for an aim of 9.35 ns with 559 cells more (29,165 against 28,606, +2%), and every class
of path came out at 1.7 ns or more after placement, against a margin of 0.88 ns.

.. code-block:: text

   Note: [FLOW-040] 29165 cells, 7416 of them registers, area 2052991.2; the clock of 11.00 ns is met with 1.69 ns to spare
   Placed setup clk_pix: WNS 1.713 ns, TNS 0.000 ns, 0 endpoints under the margin of 0.880 ns (0.000 ns in all): meets
   Placed setup clk_fab: WNS 2.770 ns, TNS 0.000 ns, 0 endpoints under the margin of 0.889 ns (0.000 ns in all): meets

Placed paths by class
---------------------

``flow/path_classes.tcl`` sorts every ``clk_pix`` endpoint into a class (the unit of its
register, a port, or the SRAM read) and gives each class's worst placed slack at the slow
corner. The release 1.1 column is release 1.0's placed database (the layout that release
1.1 kept) timed at 13.0 ns. No endpoint of either run is under its margin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.1, 13.0 ns
     - Release 2.0, 11.0 ns
     - Change
   * - Parser (length check, header decode)
     - 1.151 ns
     - 1.922 ns
     - +0.771
   * - Column stepper
     - 1.218 ns
     - 1.949 ns
     - +0.731
   * - Vertical filter
     - 1.472 ns
     - 1.829 ns
     - +0.357
   * - Horizontal filter, lane 0
     - 1.573 ns
     - 1.724 ns
     - +0.151
   * - Horizontal filter, lane 1
     - 1.643 ns
     - 1.713 ns
     - +0.070
   * - Segmentation, lane 1
     - 1.784 ns
     - 1.892 ns
     - +0.108
   * - Segmentation, lane 0
     - 1.966 ns
     - 1.855 ns
     - -0.111
   * - From ``m_ready`` (5.2 ns budget)
     - 2.282 ns
     - 1.903 ns
     - -0.379
   * - SRAM read
     - 2.749 ns
     - 1.985 ns
     - -0.764
   * - Window
     - 2.912 ns
     - 1.802 ns
     - -1.110
   * - Template matcher, lanes 0 and 1
     - 3.472 and 3.951 ns
     - 2.717 and 2.254 ns
     -
   * - From ``scan_en``
     - 3.911 ns
     - 1.736 ns
     - -2.175

Classes whose logic synthesis had left slow at 13.0 ns (the parser's ripple length check,
the stepper's accumulators, the filters' sums) gained slack, although the grade took
1.94 ns from every path. Classes with fixed delays lost about the difference: the SRAM read keeps
the macro's access time, ``m_ready`` its 5.2 ns budget, and the ``scan_en`` net its
buffering, which the placed estimate now times against the shorter period.

Through routing
---------------

The rest of the flow ran unchanged. Stage lines and the first ``signoff run --only
slack,electrical`` on this layout:

.. code-block:: text

   Clock tree: setup WNS -0.092 ns TNS -4.573 ns (slow), hold WNS 0.070 ns TNS 0.000 ns (fast)
   After repair: setup WNS 1.105 ns TNS 0.000 ns (slow), hold WNS 0.121 ns TNS 0.000 ns (fast)
   Global route: setup WNS 1.189 ns TNS 0.000 ns (slow), hold WNS 0.092 ns TNS 0.000 ns (fast)
   Global route overflow: 4 gcells
   Router violations: 0
   PASS  electrical   19 of 19 items passed, 138 s
   PASS  slack        45 of 45 items passed, 139 s
   figures: period_ns=11 setup_slack_ns=1.2324 hold_slack_ns=0.093937

The negative line after the tree is the clock-gating check of the configuration's
global clock gate, which the tree reaches 1.38 ns before its last register
(CTS-0927). The repair after the tree closes it, as at 13.0 ns.

What it decided
---------------

- The 11.0 ns grade needs no change of architecture, pipeline or latency. The latency
  stays 10 cycles on both paths.
- Three findings of this run led to changes: the outline came out 1.38 um wider than
  release 1.1's (so the floorplan now keeps release 1.1's outline), global routing
  still overflowed 4 gcell edges (*Global-route overflow in release 2.0*), and the pin
  placement was to move 99 pin shapes once the outline was fixed (ports now take release
  1.1's positions from its pin table).
