Ilhabela-RSC correlation record
===============================

After global routing the flow times the block on wire parasitics estimated from the
global routes. The global-route stage repairs on that estimate, and the stage margin of
3% of the period is judged on it. The specification (Correlation) asks that the
estimated setup slack of the 500 worst endpoints lie within 4% of the period of the
extracted slack, which is 0.44 ns for ``clk_pix`` at 11.0 ns (0.52 ns at release 1.x's
13.0 ns) and 0.444 ns for ``clk_fab``, and that the total wire capacitance lie within
5% of the extracted total. Both are judged at the slow corner, against the extraction
of the routed layout by the kit's worst-case rules.

Method
------

The global-route stage and the stage-margin check both call ``apply_global_route_rc``
in ``flow/slack.tcl`` before they estimate wires on the global routes, so the repair and
the check see the same estimate. The proc reads the kit's worst-case extraction rules
(``rules.openrcx.sky130A.max.calibre``), the file that the slow corner is extracted
with. From then on the router estimates each net along taut wires that follow its
global route, and prices them by those rules. No factor is applied. Placement and the
clock tree keep the set-up's per-layer values (*Ilhabela-RSC flow*, Technology set-up).

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Setting
     - Value
     - Meaning
   * - ``global_route_rules``
     - ``max``
     - Which of the kit's rules files (``min``, ``nom`` or ``max``) the estimates on
       global routes read. It follows the corner that the correlation is judged at.

The rules hold for every corner of a session, so the fast corner is also estimated with
the worst-case rules after global routing (see Hold at the fast corner).

Why the set-up's values were left
---------------------------------

The set-up gives one R and C per um for each layer. On global routes that carried two
errors, which the per-layer factors of the earlier flow (met1 0.5, met2 0.55, met3 1.05,
met4 1.15) hid in four numbers fitted to one layout.

First, with those values the router measures a global route from gcell centre to gcell
centre, which adds a gcell (6.9 um) to every wire. A net under 20 um then reads about
twice its drawn length. Second, the set-up's C puts a neighbour on each side at two
tracks, as for half the tracks in use. That fits nets of 20 to 100 um. Long nets run
with fewer close neighbours and extract lower, while short nets gain capacitance at
their pin access, which a value per um leaves out.

The table shows both on the main layout, by drawn length, as the difference from
extraction. The columns are the estimate on the global routes with the set-up's values
and no factor, the drawn length of each layer times the set-up's value (the length
made right), the placement estimate on the same database (Steiner trees between the
pins), and the estimate from the rules. The run record *Global-route estimate at its
cause* says how each was made.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Drawn length
     - Extracted
     - Global routes, set-up values
     - Drawn length, set-up values
     - Placement estimate
     - Global routes, rules
   * - under 20 um
     - 42.4 pF
     - +83.2%
     - -10.7%
     - +3.8%
     - -2.1%
   * - 20 to 100 um
     - 117.5 pF
     - +38.0%
     - +3.1%
     - +7.3%
     - +0.1%
   * - 100 to 500 um
     - 213.5 pF
     - +27.6%
     - +14.0%
     - +15.8%
     - +0.1%
   * - over 500 um
     - 34.6 pF
     - +35.4%
     - +34.9%
     - +37.8%
     - +0.7%
   * - all nets
     - 408.0 pF
     - +37.0%
     - +10.1%
     - +13.9%
     - -0.1%

Taking the added gcell away, or taking short nets from the placement estimate, would
still leave the total 10% to 14% high, outside the 5% limit. The rules cover both
errors, so we use them and keep no factor.

Layouts
-------

Nothing in the method was set from a layout. The rules file follows from the corner
that the correlation is judged at, and there is no factor to fit. We traced the cause
on the main layout, the one of the second whole sign-off of release 1.0 (five taps,
1.6:1, 46%, 408.0 pF extracted on 39,168 nets). Three variants only judged the method.
They were built from commit ``b24f09a`` with the make variables of Layout variants in
the *Ilhabela-RSC flow*, and they had no part in any choice here. All four layouts ran
``clk_pix`` at 13.0 ns, so their limit was 0.52 ns.

The variants' global-route stages ran with the earlier factors, but none of them
repaired on the routes (no "After repair" line in their stage logs), so their routes
owe nothing to either estimate. On the main layout the global-route stage was run again
with the new estimate and gave the same database, with equal slack tables and equal
estimated SPEF.

Every figure below is from ``flow/stage_margins.py`` of commit ``c1f8e85``, with the
estimate of commit ``86bfde9``, on copies of each layout's global-route and final
databases and its slow-corner SPEF. A slack gap is the estimated slack less the
extracted one, so a negative gap is pessimistic.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - Main layout
     - ``var_h3``
     - ``var_b``
     - ``var_rows``
   * - Make variables
     - none
     - ``H_TAPS=3 DIE_ASPECT=1.3``
     - ``H_TAPS=5 START_UTILIZATION=0.40``
     - ``NORTH_LINES=odd``
   * - Role
     - cause traced
     - judged only
     - judged only
     - judged only
   * - Slack gap, 500 worst endpoints
     - -0.076 to +0.127 ns
     - -0.098 to +0.103 ns
     - -0.074 to +0.119 ns
     - -0.176 to +0.102 ns
   * - Within 1% of the period
     - 500
     - 500
     - 500
     - 496
   * - Outside 4% of the period
     - 0
     - 0
     - 0
     - 0
   * - Wire capacitance, estimate and extracted
     - 407.7 and 408.0 pF, -0.1%
     - 358.6 and 359.5 pF, -0.2%
     - 406.6 and 407.1 pF, -0.1%
     - 399.9 and 400.1 pF, -0.1%

By drawn length, and by the layer that carries most of a net's drawn wire, the estimate
differs from extraction as follows (extracted capacitance in brackets):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Nets
     - Main layout
     - ``var_h3``
     - ``var_b``
     - ``var_rows``
   * - under 20 um
     - -2.1% (42.4 pF)
     - -2.9% (35.6 pF)
     - -2.9% (40.1 pF)
     - -2.7% (40.0 pF)
   * - 20 to 100 um
     - +0.1% (117.5 pF)
     - -0.3% (105.6 pF)
     - -0.2% (119.3 pF)
     - 0.0% (116.8 pF)
   * - 100 to 500 um
     - +0.1% (213.5 pF)
     - +0.2% (200.7 pF)
     - +0.1% (220.9 pF)
     - +0.1% (216.4 pF)
   * - over 500 um
     - +0.7% (34.6 pF)
     - +0.4% (17.6 pF)
     - +2.4% (26.9 pF)
     - +2.0% (26.8 pF)
   * - mostly met1
     - -0.9% (138.8 pF)
     - -1.1% (123.1 pF)
     - -0.9% (144.3 pF)
     - -0.6% (137.3 pF)
   * - mostly met2
     - +0.2% (133.5 pF)
     - +0.1% (115.7 pF)
     - +0.1% (126.5 pF)
     - +0.2% (126.6 pF)
   * - mostly met3
     - +1.2% (91.1 pF)
     - +1.2% (77.3 pF)
     - +1.2% (93.4 pF)
     - +1.2% (91.1 pF)
   * - mostly met4
     - -1.0% (44.7 pF)
     - -1.2% (43.4 pF)
     - -1.2% (42.9 pF)
     - -1.5% (45.1 pF)

The earlier per-layer factors, judged by the same check on the same databases, missed
on the layout they were fitted to and on two of the three variants. Every one of
their misses is a scan enable pin of a ``clk_fab`` register, timed from ``scan_en``,
where they were 0.44 to 0.60 ns pessimistic against a limit of 0.444 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Earlier factors
     - Main layout
     - ``var_h3``
     - ``var_b``
     - ``var_rows``
   * - Slack gap, 500 worst endpoints
     - -0.558 to -0.425 ns
     - -0.343 to +0.056 ns
     - -0.566 to +0.314 ns
     - -0.595 to +0.171 ns
   * - Outside 4% of the period
     - 326
     - 0
     - 360
     - 439
   * - Wire capacitance
     - -3.3%
     - -1.8%
     - -1.5%
     - -2.4%

Records made before commit ``c1f8e85`` read fewer misses for the factors (0 on the main
layout), because the check then kept the last of two listings of an endpoint, which for
a scan enable pin was its better path. The run
record *Global-route estimate at its cause* gives the details.

Closing layouts
---------------

The closing sign-off run of release 1.0 (commit ``b1682df``, ``clk_pix`` at 13.0 ns),
whose layout release 1.1 kept, judged the same estimate on a layout with spare cells and
decap, which had no part in the method either. Release 2.0's recorded sign-off run
(commit ``52e3337``, 11.0 ns) judged it on a new synthesis and layout, and release 3.0's
(commit ``3182a11``) on the same netlist in the compact outline, whose band is a third
shorter. All are from ``reports/stage_margins.txt`` of their run.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.0, ``b1682df``
     - Release 2.0, ``52e3337``
     - Release 3.0, ``3182a11``
   * - Slack gap, 500 worst endpoints
     - -0.083 to +0.127 ns, mean +0.026 ns
     - -0.047 to +0.144 ns, mean +0.000 ns
     - -0.108 to +0.123 ns, mean -0.005 ns
   * - Outside 4% of the period
     - 0 (0.52 ns)
     - 0 (0.44 ns)
     - 0 (0.44 ns)
   * - Wire capacitance, estimate and extracted
     - 403.7 and 413.3 pF, -2.3%
     - 394.1 and 403.7 pF, -2.4%
     - 395.8 and 402.0 pF, -1.5%
   * - Nets extracted
     - 38,461
     - 39,469
     - 39,351
   * - under 20 um
     - -4.4%
     - -4.3%
     - -3.3%
   * - 20 to 100 um
     - -2.0%
     - -1.8%
     - -1.3%
   * - 100 to 500 um
     - -2.0%
     - -2.2%
     - -1.2%
   * - over 500 um
     - -2.8%
     - -3.0%
     - -2.1%
   * - mostly met1
     - -4.6%
     - -4.7%
     - -3.0%
   * - mostly met2
     - -1.2%
     - -1.3%
     - -1.1%
   * - mostly met3
     - -0.4%
     - -0.2%
     - +0.0%
   * - mostly met4
     - -2.1%
     - -2.4%
     - -1.2%

On release 1.0's closing layout the extracted total rose from 408.0 to 413.3 pF against
the layout that the method was traced on, while the estimate fell from 407.7 to
403.7 pF, and the shift was largest on short nets and on met1. Decap then filled the
rows beside the cells' pins, and that layout had fewer nets (38,461 extracted against
39,168), but we have not traced what moves the extraction. Release 2.0's layout shows
the same pattern, with short nets at -4.3% and met1 at -4.7%. The figures still meet
the specification with room, and the next judgement should watch the short and met1
classes first. The compact layout, denser and with less decap, shows the same order with
smaller gaps (short nets -3.3%, met1 -3.0%).

Hold at the fast corner
-----------------------

The global-route stage also repairs hold at the fast corner (``ff_n40C_1v95``) on its
estimate, and that estimate reads the worst-case rules for both corners, because one
rules file holds for a whole session. The specification sets no limit on hold after
global routing, so the stage-margin check only measures it, for the record. It fails
only where it cannot measure, such as a missing or unparsed table, an endpoint that is
not found extracted, or an estimate that read other rules than it asked for.

The check times hold at the fast corner on the global-route database twice. The first
session reads the worst-case rules, as the stage does. The second is a session of its
own that reads the best-case rules (``rules.openrcx.sky130A.min.calibre``), the file
that the fast corner is extracted with. Each is compared with hold on the routed layout,
extracted at the fast corner by the best-case rules, over its own 500 worst endpoints.

The figures are those of release 2.0's recorded sign-off run (commit ``52e3337``,
``clk_pix`` at 11.0 ns), from its ``reports/stage_margins.txt``. Extraction gives a
worst hold slack of 0.102 ns at the fast corner, at
``core.stepper.width_last[7]$_DFFE_PP_/SCD``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Worst-case rules, as the stage reads them
     - Best-case rules
   * - Worst hold slack, estimated
     - 0.111 ns
     - 0.107 ns
   * - Slack gap, mean
     - +0.002 ns
     - -0.001 ns
   * - Most pessimistic
     - -0.028 ns at ``core.stepper.pipe_quadrant[2][1]$_DFF_P_/SCD``
     - -0.020 ns at ``core.output_unit.storage[0][2]$_DFFE_PP_/SCD``
   * - Most optimistic
     - +0.062 ns at ``core.stepper.width_last[7]$_DFFE_PP_/SCD``
     - +0.018 ns at
       ``config_registers.phases[8].horizontal_taps[0].coefficient[4]$_DFFE_PP0P_/SCD``
   * - Within 1%, 2% and 4% of the period
     - 500, 500 and 500
     - 500, 500 and 500
   * - Wire capacitance, estimate and extracted
     - 394.1 and 318.5 pF, +23.7%
     - 311.8 and 318.5 pF, -2.1%

With the best-case rules every class of drawn length comes within 4.3% of the fast
extraction, as the worst-case rules do at the slow corner. With the worst-case rules
every class is 19% to 26% over. Even so, the stage's estimate stays within 0.062 ns of
the extracted hold slack at every one of its 500 worst endpoints, and we have not traced
why the heavier wires move hold so little. On this layout the estimate reads the worst
hold slack 0.009 ns high (0.111 against 0.102 ns) and is 0.062 ns optimistic at the pin
of the worst extracted slack, so its hold repair would be slightly optimistic there. In
this run the repair did not run, since setup met the stage margin and hold was positive
after global routing, and sign-off judges hold on extraction (worst slack 0.094 ns at
ff_n40C_1v95).

Limits
------

Only setup at the slow corner is held to a limit, as the specification asks. The
global-route stage still estimates the fast corner with the worst-case rules, whose wire
capacitance was 26.0% over the fast extraction on the main layout and 23.7% over in
release 2.0's recorded run (the earlier factors read 11.1% under it). Its hold repair
therefore works on a heavier fast corner than the layout will have. Most hold repair is
done in the clock-tree stage on the set-up's fast values, with a 0.12 ns margin, and
sign-off judges hold on extraction.

The estimate and the extraction both come from the router and the kit's rules, so a new
router version or rules file can move them together. The record holds for the router
version given in the *Tools* document in ``tools/``.

Judging it again
----------------

The next block, or this one after a change, judges the estimate as follows.

#. Build through routing and run ``make route route-checks``. The end of
   ``reports/stage_margins.txt`` gives the slack gap of the 500 worst endpoints, the
   count outside 4% of the period, the wire capacitance in total, by drawn length and
   by main layer. Hold at the fast corner follows, with both rules files. It has no
   limit and is read only.
#. The correlation holds when no endpoint is outside and the total is within 5%. The
   report fails otherwise.
#. Read the rows by length and layer as well. On the layouts that judged the method
   every length class came within 3% and every layer within 1.5%, and on the closing
   layouts of both releases within 5%. A class that moves by several percent shows a
   drift before the totals do.
#. Judge on at least one layout that had no part in any choice, such as a layout
   variant built by the make variables.

Nothing is fitted, so there is nothing to refit. We judge again when the kit's rules,
the extraction script, the router version, the routing layers, the gcell size or the
layer adjustments change. Where a figure misses, we find the class or layer that moved
and its cause, and change the method there. A factor that brings the totals back is
not a fix.
