Release 6.0, budget and first layout
====================================

Release 6.0 (level ``rsc_fast``) closes release 4.0's block at a ``clk_pix`` period of
10.0 ns on the 46% outline. This record covers the budget on release 4.0's layout, the
first layouts at the grade and the runs that decided the placement settings, up to
global routing. Every run used the flow of this change with the settings in its row
(``make OUTLINE=rsc_fast groute``), 8 threads a run.

Budget
------

We first timed release 4.0's recorded 46% layout against ``constraints/rsc_fast_func.sdc``
with ``flow/stage_margins.py``, unchanged, in a scratch folder. Only the placed stage
missed its margin.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage, release 4.0's layout
     - ``clk_pix`` at 10.0 ns
     - Margin
     - ``clk_fab``
   * - Placed
     - 0.440
     - 0.800
     - 2.838
   * - Tree
     - 0.789
     - 0.500
     - 0.625
   * - Global route
     - 0.828
     - 0.300
     - 1.077
   * - Final, extracted
     - 0.746
     - 0
     -

The worst placed path ran from ``core.window.lane_vertical[91]`` to
``core.lanes[1].hfilter.product_low[1][17]``::

   core.lanes[1].hfilter._3958_/COUT (sky130_fd_sc_hd__fa_1)   1.026   2.516
   core.lanes[1].hfilter._3968_/SUM  (sky130_fd_sc_hd__fa_1)   1.113   3.629
   core.lanes[1].hfilter._3972_/COUT (sky130_fd_sc_hd__fa_2)   0.788   4.417
   core.lanes[1].hfilter._3980_/COUT (sky130_fd_sc_hd__fa_2)   0.762   5.179
   ...
   data arrival 8.784, required 9.223, slack 0.440

Four full adders of the 11.0 ns netlist take 3.7 ns of it at ss. The specification's
section The 10.0 ns grade lists the other classes and the order of the fixes.

First layout
------------

Synthesis at the grade gave 29,688 cells (29,353 at 11.0 ns) and aimed at 8.5 ns. After
placement every internal class stood at 1.09 ns or more, and only ``m_ready`` into
``core.output_unit.count`` missed, at 0.667 ns on 2 endpoints. Its path runs through the
port's input buffer, two inverters on a long wire and six levels of count logic into a
reset flip-flop with 0.68 ns of setup. A setup repair to the placed margin, added to the
placement stage of this outline alone, took the placed figure to 1.290 ns. It resized
8,208 cells and rebuilt 238 cones of logic for +0.1% of cell area.

Congestion
----------

The first layout's global route overflowed 4 gcell edges by one track each, two across
the column x 1,097 to 1,104 um at y 490 and 552 um on nets of the configuration
registers and the matchers, and two at x 1,352 to 1,366 um on the window's nets. The
matchers of both lanes stand together at x 849 to 1,247 um and y 520 to 862 um, against
the north edge of macro 3 (``buffers[3]``, x 1,055.7 to 1,738.8 um), and the column at
x 1,097 um held overflow in four of the six runs below.

.. list-table::
   :header-rows: 1
   :widths: 40 10 22 14 14

   * - Run (settings of the 46% outline, and)
     - Overflow
     - Tightest area
     - Tree stage
     - Global route
   * - First layout: density 0.5, default route target
     - 4
     - 102%, x 1,573 y 718
     - 1.108 ns
     - 1.190 ns
   * - 1. Route target 0.9
     - 7
     - 94%, x 1,118 y 511
     - 1.059 ns
     - 1.120 ns
   * - 2. Strips 30 um deep along each macro's pin edge that take cells up to half their
       area during global placement
     - 8
     - 105%, x 1,504 y 704
     - 0.916 ns
     - 0.949 ns
   * - 3. Density 0.4
     - 2
     - 94%, x 1,352 y 842
     - 0.870 ns
     - 0.969 ns
   * - 3a. Route target 0.8
     - 4
     - 94%, x 1,118 y 511
     - 0.910 ns
     - 1.021 ns
   * - 3b. Density 0.35
     - 3
     - 95%, x 1,518 y 676
     - 0.734 ns
     - 0.971 ns
   * - 3c. Density 0.4 and route target 0.8 (kept)
     - 1
     - 90%, x 1,090 y 511
     - 0.833 ns
     - 0.895 ns

The route target alone (runs 1 and 3a) left the matchers' edges crowded, and the strips
along the pin edges moved the matchers up and the overflow with them (y 559 to 621 um).
A lower density spread the band and took the count down, and with the route target of
0.8 one edge was left, again in the column at x 1,097 to 1,104 um (y 524 um, 13 tracks
of capacity, 14 used). That column's gcells lie beside a met4 strap of ``vccd1``
(x 1,105.0 to 1,106.6 um), whose via stacks take tracks on every row. Detailed routing
of the kept settings ended with 0 violations. The edge stays listed in
``signoff/pending`` with these attempts.

Not checked here: the placed figure of runs 1 to 3b, which the congestion runs did not
report, and any run with another seed. The kept layout's placed figure is 1.241 ns
(``make OUTLINE=rsc_fast place``).
