Ilhabela-RSC flow
=================

The block is built by synthesis and then by our own layout stages, one Tcl script and
one database per stage, all driven by make. Before either runs, a technology set-up is
written from the installed sky130A kit into ``build/tech``. The set-up only tightens or
removes what the kit gives, so the kit's own decks apply unchanged, and later blocks are
meant to reuse it with the stages. Figures below are from the run of commit
``daca35c`` unless another run is named.

Technology set-up
-----------------

``flow/tech/setup.py`` reads the library's Liberty at three corners, its LEF, the
kit's extraction rules and the SRAM views. It stops on a rule that matches no cell, on
a cell that lacks a view and is not excluded, and on extraction tables whose wire width
differs from the LEF, and a failed run leaves no partial set-up.

The cell list (``cells.tsv``) names every one of the 437 cells with its status and, for
an excluded cell, the reason. The rules are kept in ``flow/tech/cell_rules.tsv``, one
pattern, scope and reason a line, and the first rule that matches decides.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Status
     - Cells
     - Reasons
   * - kept
     - 287
     - Used by every step.
   * - excluded from all steps
     - 87
     - Second-supply cells (34), latches (17), the kit's DRC exclusion list (11),
       three-state drivers and inverters (12), drive strength 0 (7), clock gates
       without a test enable (3), probe cells (2), the spare-cell cluster (1).
   * - excluded from synthesis
     - 36
     - Scan flip-flops (24), swapped in by the scan stage, and clock buffers and
       inverters (12), kept for the clock tree.
   * - hold repair only
     - 12
     - Delay cells and clock delay buffers.
   * - physical
     - 15
     - Fill and decap (9), well taps (5) and the antenna diode (1), placed by the flow.

Signals route on met1 to met4, and met5 is left to the chip grid. ``layers.tcl``
carries that range with each layer's direction and pitch from the technology LEF.

The per-layer R and C for estimates before extraction come from the kit's extraction
rules at each corner. For each layer the script takes the coupling and fringe table
over the layer below and under the layer above (met4 has only the layer below, since
met5 carries no signals), at a neighbour distance of two tracks less the wire width,
which models about half the tracks in use. C is twice the sum of coupling and fringe,
one neighbour on each side, and R is the table's resistance per um. Signal wires are
estimated on met2 and met3, and clock wires on met3 and met4. The slow corner takes the
maximum rules and the fast corner the minimum ones.

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 24 24

   * - Layer
     - Neighbour (um)
     - Slow, R (ohm/um) and C (fF/um)
     - Typical
     - Fast
   * - met1
     - 0.54
     - 1.6647, 0.2192
     - 1.2376, 0.1821
     - 0.9367, 0.1588
   * - met2
     - 0.78
     - 1.6647, 0.1922
     - 1.2376, 0.1574
     - 0.9367, 0.1390
   * - met3
     - 1.06
     - 0.2322, 0.2543
     - 0.1709, 0.2158
     - 0.1270, 0.1851
   * - met4
     - 1.54
     - 0.2322, 0.1847
     - 0.1709, 0.1543
     - 0.1270, 0.1402

The stage margins are written in ``flow/tech/stage_margins.tsv`` as shares of each
period and turned into ``margins.tcl`` and ``margins.json``. They shrink as the
estimate firms up. The table also gives the worst setup slack at the slow corner in the
run of ``daca35c``, as ``stage_margins.txt`` reports it:

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - Stage
     - Share
     - clk_pix margin, WNS
     - clk_fab margin, WNS
   * - after placement
     - 8%
     - 1.040 ns, 1.556 ns
     - 0.889 ns, 2.736 ns
   * - after the clock tree
     - 5%
     - 0.650 ns, 1.541 ns
     - 0.556 ns, 2.437 ns
   * - after global routing
     - 3%
     - 0.390 ns, 1.317 ns
     - 0.333 ns, 2.231 ns

Two run-time copies of the SRAM views complete the set-up. The Liberty copy drops the
0.04 ns slew limit on the address and mask buses (three statements), which no cell of
the kit meets and which would stop the flow's repair. The constraints hold those pins
to the design limit instead. The LEF copy gives each of the macro's 59 input pins a
gate area of 0.06 um2, so that antenna repair also protects the nets into the macros.

A run-time copy of the cell LEF leaves out the antenna diode's gate area. The kit gives
``sky130_fd_sc_hd__diode_2`` an ``ANTENNAGATEAREA`` as large as its diffusion, so the
router counted each diode as a gate and read a protected net's ratios up to 4.45 times
lower than sign-off, which reads the cells without it (see the run record of the
antenna ECO). Taking the line out only tightens the check.

Stages
------

Each stage opens the database of the one before it, applies the set-up (excluded
cells, layer RC, routing layers) and saves its own database and DEF in
``build/flow``. Settings are in ``flow/settings.tcl``, grouped by stage.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Database
     - Stage
   * - ``01_floorplan``
     - Die, core and rows from the synthesized netlist, as the specification's
       Floorplan section derives them.
   * - ``02_macros``
     - Six SRAMs in two rows of three by query, with even spare width, 5 um
       keep-outs and soft blockages in the channels.
   * - ``03_pins``
     - Ports by edge and window on met3, from the band between the macro rows.
   * - ``04_ties``
     - Port-1 tie cells beside each macro, one for the pins near its outer edge and
       one for those near the band.
   * - ``05_scan_swap``
     - Every flip-flop to its scan twin, with ``scan_en`` on the scan enable.
   * - ``06_taps``
     - Well taps every 14 um, and the starting utilization.
   * - ``07_power_grid``
     - Met1 rails, met4 and met5 straps, via4 onto the SRAM stripes.
   * - ``08_global_place``
     - Timing-driven global placement at a target density of 0.5.
   * - ``09_scan_stitch``
     - Eight chains by location, chain 0 for ``clk_fab``, and each scan-output gate
       moved beside its pin.
   * - ``10_resize``
     - A buffer on every port, then slew, capacitance and fanout repair, which also
       builds the scan enable tree.
   * - ``11_placed``
     - Detailed placement.
   * - ``12_cts``
     - Clock trees with a skew bound, SRAM clock pins hung on the register tree,
       the constraints read again on the built tree, then setup and hold repair.
   * - ``13_grt``
     - Global route on met1 to met4 with layer adjustments, repair on the routes where
       a margin is missed, and antenna repair with a 30% ratio margin.
   * - ``14_drt``
     - Detailed route, the router's violation count and the antenna check.
   * - ``15_antenna``
     - Antenna ECO: the antenna check lists every gate pin over a limit, diodes are
       placed on those pins with every other cell locked, and the touched nets are
       routed again. The flow stops if the check still lists a pin afterwards.
   * - ``final``
     - Fill, supply connections of every cell, final database and DEF.

After the stages, the GDS is merged from the final DEF with the kit's cell and SRAM
layouts, the routed layout is drawn, parasitics are extracted at the slow and fast
corners (one corner per session), and the hand-off views are written. The
*Ilhabela-RSC integration notes* list those views.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - What it holds
   * - ``flow/check_floorplan.py``
     - The placed DEF and the settings against the floorplan and scan targets:
       starting utilization within 1 point of 46%, aspect ratio, die margins, macro
       count, rows, orientation, order, top edges, spacing and west space, keep-outs,
       channel blockages, pin sides, chain count, chain 0 on ``clk_fab``, balanced
       pixel chains, full scan coverage, the scan enable tree and the routing layers.
   * - ``flow/check_placed.tcl``
     - The placed design against the landing rules: no unconstrained endpoint, no
       constraint that matches nothing, legal macros, every supply pin on its net and
       a connected grid. The make rule also fails on the timer's warnings of missing
       objects.
   * - ``flow/stage_margins.py``
     - Setup slack at the slow corner against each stage's margin, clock by clock,
       and the correlation of the global-route estimate with extraction. It exits 1
       on a miss and on anything it cannot measure.
   * - ``flow/clock_slew.tcl``
     - Slew at every pin of the clock trees on the final layout, for each mode at each
       corner, against the SDC's clock-path limit or else its design limit.

How to run
----------

The whole flow, from the set-up to the hand-off views and the checks after routing::

   make tech synth place route gds handoff route-checks

The checks that landing runs on the placed design::

   make placed-checks flow-check

Make rebuilds a stage when its inputs change, and every stage writes its log to
``build/flow/logs``.

Results
-------

Every stage margin held in the run of ``daca35c`` (see the table in Technology
set-up), and paths without a clock kept more than 9.5 ns. The placed design held the floorplan and landing checks (0 failures). Global routing
left 10 gcells over capacity, which detailed routing cleared with no violation, in
1,923,573 um of wire. The worst clock slew was 0.387 ns at the slow corner in both
modes, against the design limit of 0.75 ns.

Correlation record
------------------

After global routing, the 500 worst endpoints' estimated setup slack must lie within
4% of the period of the extracted slack, and the total wire capacitance within 5%.

The set-up's per-um values match extraction well, but global routes run from gcell to
gcell and come out longer than the detailed wires. On the first routed layout (run
record *First routed layout*) the global routes were 2,717,712 um against 1,929,169 um
of detailed wire, 1.41 times as long. Estimated wire capacitance was then 39.3% over
the extracted, and 282 of the 500 endpoints lay outside the slack limit.

One factor for every layer, 0.71, matched the total but not the paths. With five taps
(run record *First whole sign-off*) 9 endpoints lay up to 0.717 ns pessimistic, all at
the ends of chains of short nets. The router measures a global route by adding a gcell
(6.9 um) to every wire, so a short net reads about twice its drawn length, while long
nets come out a little short. Short nets lie mostly on met1 and met2 and long ones on
met3 and met4, so the flow now scales the set-up's R and C by layer, for estimates on
the global routes only (``global_route_rc_scale`` in ``flow/settings.tcl``). Placement
and the clock tree keep the set-up's values. The run record *Correlation after global
routing* lists the six estimates that were tried.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - First routed layout, no scale
     - ``614dc30``, 0.71 on every layer
     - ``2a53731``, met1 0.5, met2 0.55, met3 1.05, met4 1.15
   * - Wire capacitance, estimate against extracted
     - +39.3%
     - -2.7% (397.1 against 408.0 pF)
     - -3.3% (394.6 against 408.0 pF)
   * - Endpoints outside 4% of the period
     - 282 of 500
     - 9 of 500
     - 0 of 500
   * - Largest slack gap, estimate less extracted
     -
     - -0.717 ns
     - -0.325 ns (limit 0.52 ns)

The factors were fitted on the layout of ``614dc30`` and the run of ``2a53731`` routed
the same layout again, so the last column is not an independent check yet. They are a
property of the block's wiring rather than of the kit: they depend on net lengths, the
layer adjustments and the gcell size. The next block should start from these factors
and refit them after its first routed run. Run ``make route-checks``, compare the
estimated and extracted slack of the worst endpoints along with the capacitance, and
move the met1 and met2 factors for short-net paths and the met3 and met4 factors for
the total. Where the capacitance agrees but the slack does not, the difference lies in
the clock or the repair, and the factors should not be bent to hide it.
