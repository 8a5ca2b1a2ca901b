Global-route overflow on the 46% outline, worked at its cause
=============================================================

Release 4.0's layout on the 46% outline (``rsc_lp``) leaves 15 gcell edges one track over
after global routing, and release 6.0's (``rsc_fast``) one. Detailed routing clears both
(0 router violations), and both stand in ``signoff/pending``. This record gives three
attempts on ``rsc_lp`` and one on ``rsc_fast``. Each ran from the floorplan through global
routing in a scratch build folder of its own (``make OUTLINE=... groute``, 8 threads),
from ``5774568`` with the settings in its row, and was judged there. Slack is ``clk_pix``
at ss on the global routes, and hold at ff. The clock figures are the pixel registers'
and SRAM pins' arrivals at ss on the global routes, from a scratch script that routes the
stage again and estimates its parasitics. On the recorded layouts that estimate came
within 0.03 ns of the extracted clock report (skew 0.223 against 0.251 ns on ``rsc_lp``,
0.257 against 0.274 ns on ``rsc_fast``).

The column on ``rsc_lp``
------------------------

Ten of the 15 edges stand in one column of gcells, x 1,083 to 1,090 um and y 800 to 903
um, one track over a capacity of 11 to 15. The column lies east of a ``vccd1`` strap on
met4 (x 1,077.9 to 1,079.5 um), whose via stacks to the met1 rails take tracks on every
row. The congestion report names 118 nets through it. Most are the template registers of
``config_registers`` and both lanes' matchers, which the placer packs round x 1,090 um:
each template bit fans out to the matcher of each lane, and the two matchers' own nets
cross between them. Eleven more are long single-fanout nets of repair buffers at x 608
to 1,018 um, carrying read data to ``core.linebuf.read_registers[1]`` at x 1,250 to
1,294 um. The placement map shows the logic in one body over the middle of the band,
about 1,200 um of its 2,754 um with small groups either side, at the density of 0.5 that
release 4.0 places with.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - ``rsc_lp`` (margins 0.880, 0.550, 0.330 ns)
     - Overflow
     - Placed
     - Tree
     - Global route
     - Hold
     - Skew, latest
   * - Release 4.0 as recorded: density 0.5, default route target
     - 15
     - 1.410
     - 1.388
     - 1.798
     - 0.111
     - 0.223, 3.800
   * - 1. Release 6.0's settings: density 0.4, route target 0.8, SRAM gates at their
       pins and sized on the routes, gate bypass at 0.22 ns
     - 0
     - 1.735
     - 1.385
     - 1.508
     - 0.108
     - 0.346, 3.914
   * - 2. Density 0.4 and route target 0.8 only
     - 0
     - 1.735
     - 1.293
     - 1.523
     - 0.114
     - 0.358, 3.934
   * - 3. Release 4.0's placement, the column capped at 50% density
     - 13
     - 1.380
     - 1.759
     - 1.729
     - 0.094
     - 0.271, 3.611

The clock report holds ``clk_pix`` to a skew of 0.30 ns and a latest arrival of 4.4 ns at
this grade.

1. Release 6.0 took its own edges on this outline from 4 to 1 with these settings, so
   they came first. The lower density spread the body over more of the band and the column
   cleared, with every stage margin met. The tree then spread the pixel registers from
   3.568 to 3.914 ns: the latest are template registers behind their gates, and the
   gated branches' mean arrivals ranged from -0.066 to +0.206 ns of the free registers'
   before routing. A skew of 0.346 ns misses the clock report's 0.30 ns, and extraction
   has read 0.02 to 0.03 ns worse than this estimate.
2. The SRAM gate settings were made for the macros' clock slew at 10.0 ns, which
   release 4.0 meets without them, so this run kept only the placement. The column
   stayed clear, and the skew was no better: 0.358 ns, with
   ``core.linebuf.read_registers[2]`` latest at 3.934 ns. The spread follows the
   wider placement, not the SRAM gates.
3. To keep release 4.0's tree, this run kept its placement and capped the density at
   50% in x 1,070 to 1,105 um and y 785 to 915 um only, with a partial placement
   blockage that guided global placement and was removed before legalization (a
   scratch change to ``flow/global_place.tcl``, not kept). The skew stayed at 0.271 ns,
   but the overflow moved out of the box to 13 edges: beside the next straps at x 952,
   1,111 and 1,139 um, at x 1,408 to 1,421 um on the window's nets, and two at the north
   macros' pin edge at y 1,283 to 1,318 um.

No attempt reached 0 edges with every limit held at global route, so release 4.0's
layout stays as it is and there is no release 4.1. The pending row gives these figures.

The edge on ``rsc_fast``
------------------------

Release 6.0's one edge, x 1,097 to 1,104 um and y 517 to 524 um, lies west of the
``vccd1`` strap at x 1,105.0 um, 15 tracks used of 14. Its 15 nets are the same kind:
``templates[16]`` and its neighbours into both matchers, which stand within 20 um of the
strap, and two long read-data nets to ``read_registers[1]``.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - ``rsc_fast`` (margins 0.800, 0.500, 0.300 ns)
     - Overflow
     - Placed
     - Tree
     - Global route
     - Hold
     - Skew, latest
   * - Release 6.0 as recorded
     - 1
     - 1.112
     - 1.069
     - 1.123
     - 0.112
     - 0.257, 3.667
   * - Density capped at 50% in x 1,091 to 1,119 um, y 483 to 559 um, two gcells each
       side of the strap, as in attempt 3 above
     - 0
     - 1.118
     - 1.073
     - 1.050
     - 0.096
     - 0.313, 3.397

The edge cleared, and every margin held, but the tree came out 0.3 ns earlier and wider:
registers 3.086 to 3.397 ns and macros 3.083 to 3.257 ns, a skew of 0.313 ns against the
clock report's 0.30 ns. Release 6.0's layout stays as it is and there is no release 6.1.

What this shows
---------------

On this outline every placement that clears these columns spreads the body of the logic,
and the tree builder balances the wider spread of gated branches to 0.31 to 0.36 ns, where
the recorded layouts reached 0.22 to 0.26 ns. Clearing the overflow for good therefore
needs the tree to balance gated branches more tightly, not another placement setting. The
edges stay listed, and detailed routing clears them on both layouts.

Not checked here: any attempt past global routing, power, other placement seeds, and the
fast corner's clock arrivals.
