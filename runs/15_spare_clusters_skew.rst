Spare clusters and clock skew
=============================

Release 1.x's clock tree had 0.348 ns of ``clk_pix`` skew at ss, and 0.276 ns without
the 76 spare flip-flops, which arrived earliest. The spares are clock-tree sinks so that
a metal-only ECO can use them without touching the tree.

Cause
-----

The spare clusters lay on an even grid of 8 by 4 over the whole band, but the logic
fills only its middle: the 2nd to 98th percentile of the registers' x ran from 411 to
2,059 um of a 2,754 um core on the layout where this was measured (357 to 2,057 um in
the recorded run). The clusters at the band's ends stood 365 to 730 um from
the nearest register. The tree builder reached them through ten leaves of their own,
fed by 500 to 770 um nets. It balances them by the set-up's wire values, but extraction
prices long clock wires lower, so these spare-only branches came out ahead of every
register once routed. Their depth in the tree was the same as the registers'.

Fix
---

Commit ``02fc4be`` lays the cluster grid over the span of the logic (the 2nd to 98th
percentile of the registers' x) instead of the core's width. The clusters then sit
among the registers, where an ECO can also reach them, and the tree reaches their
flip-flops through the registers' own leaves. The two groups of three clusters beside
the output unit and the stepper are unchanged.

A fix in the tree was also tried and not taken: after the tree, time it with the kit's
extraction rules and insert a clock buffer ahead of each early spare group. It brought
the spares inside the registers' spread (skew 0.324 to 0.277 ns at ss on one layout),
but it compensated for the placement instead of removing the cause, and sized each
buffer by trial.

Before and after
----------------

Rising-edge arrivals of ``clk_pix`` at ss_100C_1v60 and ff_n40C_1v95 on the final
layout, with the hand-off parasitics. The release 2.0 figures come from the recorded
run's clock reports, which now count the spare flip-flops apart from the registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - Skew, all sinks
     - Skew, registers only
     - Earliest sink
   * - Release 1.1, ss
     - 0.348 ns
     - 0.276 ns
     - a spare flip-flop
   * - Release 2.0 before the fix, ss (one layout)
     - 0.324 ns
     - 0.269 ns
     - a spare flip-flop
   * - Release 2.0, ss
     - 0.292 ns
     - 0.277 ns
     - ``spare_24_flop``, 15 ps ahead of the earliest register
   * - Release 2.0, ff
     - 0.104 ns
     - 0.088 ns
     - ``spare_25_flop``, 8 ps ahead

The spares now add 15 ps to the skew at ss, against 72 ps in release 1.1. Insertion at
ss is 3.83 ns on average (3.64 to 3.93 ns). The worst clock-tree slew is 0.327 ns at ss,
against the 0.75 ns limit.
