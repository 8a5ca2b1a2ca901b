Correlation after global routing
================================

The first ``make signoff`` run with five horizontal taps (commit ``614dc30``) met
every stage margin but missed the correlation target. The estimate at global routing
used the set-up's layer RC scaled by one factor of 0.71, the ratio of drawn to global
wire length on the first routed layout.

.. code-block:: text

   Correlation after global routing, 500 worst endpoints
     largest gap, estimate less extracted: -0.717 ns at core.stepper.state[1]$_DFFE_PP0P_/D
     outside 4% of the period: 9, not found extracted: 0
     wire capacitance: estimate 397.1 pF on 39157 nets, extracted 408.0 pF on 39168 nets, -2.7%

Cause
-----

The nine endpoints (the top bits of lane 1's horizontal sum and the stepper's state)
end long chains of small gates on short nets. Along the stepper path the estimate put
0.018 pF on a four-load net that extraction gave 0.013 pF, and the data path came out
8.68 ns against 7.96 ns extracted. The router measures global routes by adding one gcell
(6.9 um) to every wire, so a short net reads about twice its drawn length, while the
per-layer totals of the global routes (met1 548 mm, met2 722 mm, met3 611 mm, met4 183
mm) were close to the drawn ones (722, 667, 466 and 238 mm). Short nets lie mostly on
met1 and met2 and long ones on met3 and met4, so one factor for all layers cannot fit
both.

Attempts
--------

Each row judges the same routed layout. The first three keep one factor.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Largest gaps (ns)
     - Endpoints outside 0.52 ns
     - Total capacitance
   * - Global routes, factor 0.71 on every layer
     - -0.717
     - 9
     - -2.7%
   * - The same, with lower layer adjustments (met1 and met2 at 0.2) for fewer detours
     - -0.715
     - 10
     - -3.0%
   * - Placement estimate on the global-route stage
     - -0.686
     - 12
     -
   * - Global routes, met1 0.55, met2 0.6, met3 0.8, met4 0.9
     - -0.347 to 0.371
     - 0
     - -10.5%
   * - Global routes, met1 0.6, met2 0.65, met3 1.0, met4 1.1
     - -0.540 to 0.196
     - 3
     - +3.4%
   * - Global routes, met1 0.5, met2 0.55, met3 1.05, met4 1.15
     - -0.309 to 0.323
     - 0
     - -3.4%

The last row is now the flow's setting. Its factors were fitted on this layout and
judged on the same layout, so the fit itself is not yet an independent check. The next
routed run of this block, and the next block, should judge it afresh and refit if the
gap grows.
