Global-route estimate at its cause
==================================

The global-route estimate had been brought to extraction by one factor per layer
(met1 0.5, met2 0.55, met3 1.05, met4 1.15), fitted on the main layout and judged on the
same layout. This run replaced the factors by an estimate without any, and judged it on
three layout variants that had no part in it. Commits ``c1f8e85`` (the check) and
``86bfde9`` (the estimate). The layout scripts ran with 4 threads on copies of the
databases and slow-corner SPEF files of the main build and of the variants of
``b24f09a``.

Cause
-----

We wrote the global-route estimate of the main layout three ways, as SPEF: with the
set-up's values and no factor, as a placement estimate on the same database, and with
the kit's extraction rules read. We compared each net's capacitance with extraction,
grouped by the drawn length that the router reports for the final layout. We also
summed each net's drawn length per layer times the set-up's value for that layer.

With the set-up's values the router measures a global route from gcell centre to gcell
centre, a gcell (6.9 um) more per wire. Nets under 20 um came out 83% over extraction,
and all nets 37% over. With the drawn lengths the total was still 10% over, because the
set-up's C, which takes a neighbour at two tracks on each side, is too high for long
nets (+35% over 500 um) and too low for short ones (-11% under 20 um). The placement
estimate, which has no added gcell, came out 14% over for the same reason. Neither
removing the gcell nor taking short nets from the placement estimate would have met the
5% limit. Once the kit's rules are read, the router estimates taut wires along the
global routes by the rules that extraction uses, and every length class came within
2.1% of extraction.

The check had a fault of its own. Each scan enable pin is timed from ``scan_en`` on both
clocks, so the slack table lists it twice, and ``stage_margins.py`` kept whichever
listing came last. With the worse path kept, the earlier factors left 326 of the 500
worst endpoints outside the limit on the main layout, where the records had read 0.

Fix
---

``apply_global_route_rc`` in ``flow/slack.tcl`` reads the rules file that
``global_route_rules`` names (``max``, the slow corner's) and no longer scales the
set-up's values. The global-route stage, the antenna ECO and the stage-margin check
call it as before. ``stage_margins.py`` keeps the worse of two paths to an endpoint,
prints the spread of the slack gap, and splits the wire capacitance by drawn length and
by main layer, from a length table that the extracted session now writes. It fails on a
missing or unparsed table and on an extracted net without a drawn length. It was seen
to fail on the estimate without factors (498 endpoints outside, capacitance +37.0%), on
a missing table, on a table cut short and on a table with a foreign line.

The global-route stage, run again on the main layout's clock-tree database with the new
estimate:

.. code-block:: text

   Global-route estimates from rules.openrcx.sky130A.max.calibre
   Global route: setup WNS 1.929 ns TNS 0.000 ns (slow), hold WNS 0.099 ns TNS 0.000 ns (fast)
   After antenna repair: setup WNS 1.929 ns TNS 0.000 ns (slow), hold WNS 0.099 ns TNS 0.000 ns (fast)
   Global route overflow: 5 gcells

No repair ran, as before, and the database gave the same slack table and estimated
SPEF as the main build's. The check on the main layout:

.. code-block:: text

   global route   clk_fab    11.111    1.929    0.333  meets
   global route   clk_pix    13.000    2.047    0.390  meets

   Correlation after global routing, 500 worst endpoints
     slack gap, estimate less extracted: mean -0.039 ns
       most pessimistic -0.076 ns at core.lanes[0].segment.gradient_y_pair[8]$_DFF_P_/D
       most optimistic +0.127 ns at core.lanes[1].hfilter.product_high[1][18]$_DFF_P_/D
       of the period: 500 within 1%, 500 within 2%, 500 within 4%
     outside 4% of the period: 0, not found extracted: 0
     wire capacitance: estimate 407.7 pF on 39157 nets, extracted 408.0 pF on 39168 nets, -0.1%

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Main layout
     - Per-layer factors
     - Kit's rules
   * - Global-route stage, setup WNS (slow)
     - 1.526 ns
     - 1.929 ns
   * - Global-route stage, hold WNS (fast)
     - 0.075 ns
     - 0.099 ns
   * - Check, ``clk_pix`` and ``clk_fab`` after global routing
     - 1.983 and 1.526 ns
     - 2.047 and 1.929 ns
   * - Slack gap, 500 worst endpoints
     - -0.558 to -0.425 ns
     - -0.076 to +0.127 ns
   * - Outside 4% of the period
     - 326
     - 0
   * - Wire capacitance against extraction
     - -3.3%
     - -0.1%
   * - Wire capacitance at the fast corner
     - -11.1%
     - +26.0%

The figures of the first column come from the corrected check. The stage's WNS in both
columns is at a scan enable pin of a ``clk_fab`` register. The three variants, judged
only, all passed with the new estimate (0 outside, capacitance within 0.2%), where the
factors had left 0, 360 and 439 endpoints outside. The *Ilhabela-RSC correlation
record* gives every layout's figures.

Not done or still open
----------------------

- The variants' global-route stages were not run again with the new estimate. None of
  them had repaired on the routes.
- At the fast corner the estimate reads the worst-case rules too, since one rules file
  holds for every corner of a session. Hold after global routing is not correlated.
- ``make route-checks`` and sign-off were not run on this commit. The check ran
  directly on the copies, and the clock-slew reports were not made.
- ``var_b`` misses the placement margin (``clk_pix`` 0.956 ns against 1.040 ns), which
  has nothing to do with the estimate after global routing.
- The placement and clock-tree stages still estimate with the set-up's values, which
  read the capacitance 14% high in the placement estimate above.
