Ilhabela-RSC flow
=================

The block is built by synthesis and then by our own layout stages, one Tcl script and
one database per stage, all driven by make. Before either runs, a technology set-up is
written from the installed sky130A kit into ``build/tech``. The set-up only tightens or
removes what the kit gives, so the kit's own decks apply unchanged, and later blocks are
meant to reuse it with the stages. The same stages build release 2.0's 46% outline and
release 3.0's compact one (section Outlines). Figures below are from release 2.0's
recorded sign-off run, of commit ``52e3337`` with ``clk_pix`` at 11.0 ns, unless another
run is named.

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
recorded run, as ``stage_margins.txt`` reports it:

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - Stage
     - Share
     - clk_pix margin, WNS
     - clk_fab margin, WNS
   * - after placement
     - 8%
     - 0.880 ns, 1.442 ns
     - 0.889 ns, 3.237 ns
   * - after the clock tree
     - 5%
     - 0.550 ns, 1.488 ns
     - 0.556 ns, 1.531 ns
   * - after global routing
     - 3%
     - 0.330 ns, 1.552 ns
     - 0.333 ns, 2.042 ns

Run-time copies of the SRAM views complete the set-up, one pair for each macro that a
level uses (``--macro``, given by make from the outlines' settings). The Liberty copy
drops the 0.04 ns slew limit on the address and mask buses (three statements in either
macro's view), which no cell of the kit meets and which would stop the flow's repair.
The constraints hold those pins to the design limit instead. The LEF copy gives each
input pin a gate area of 0.06 um2 (59 pins of the 2-kbyte macro, 57 of the 1-kbyte
one), so that antenna repair also protects the nets into the macros. ``kit.tcl`` and
``kit.json`` list the copies and the kit's GDS by macro name.

A run-time copy of the cell LEF leaves out the antenna diode's gate area. The kit gives
``sky130_fd_sc_hd__diode_2`` an ``ANTENNAGATEAREA`` as large as its diffusion, so the
router counted each diode as a gate and read a protected net's ratios up to 4.45 times
lower than sign-off, which reads the cells without it (see the run record of the
antenna ECO). Taking the line out only tightens the check.

Stages
------

Each stage opens the database of the one before it, applies the set-up (excluded
cells, layer RC, routing layers) and saves its own database and DEF in the outline's
folder, ``build/rsc_lp/flow`` for the 46% outline and ``build/rsc_lp_compact/flow`` for
the compact one. Settings are in ``flow/settings.tcl``, grouped by stage, and each outline's own in
``flow/outline_rsc.tcl`` and ``flow/outline_rsc_compact.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Database
     - Stage
   * - ``01_floorplan``
     - Die, core and rows. The stage derives the outline from the synthesized netlist
       at the outline's starting utilization, as the specification's Floorplan section
       does, and prints it. Each outline then keeps the die of the release that it
       drops in for (``die_size`` in its settings): release 1.1's on the 46% outline,
       and the one that release 3.0 derived at 65% on the compact one. A fixed die
       must leave whole rows and sites and meet the macros' routing-cell rule
       (``flow/floorplan.tcl``).
   * - ``02_macros``
     - Six SRAMs in two rows of three by query, with even spare width, 5 um
       keep-outs and soft blockages in the channels.
   * - ``03_pins``
     - Every signal port in the layer, size and order of release 1.1's pin table
       ``flow/pins_release_1_1.tsv`` (``flow/pins.tcl``). On release 1.1's outline each
       port keeps its position. On another outline the ports keep their spacing and
       their distance from the band's middle, rounded to whole met3 tracks, and the
       east ports move to the east edge. The stage stops on a port that the table
       leaves out or a name that is no port.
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
     - Timing-driven global placement at a target density of 0.5. Where the outline
       sets a reach for the port registers (the compact one, 250 um), the registers
       behind the ``s_*`` and ``m_*`` ports are first put in inclusive regions 50 um
       narrower than the reach, across the band at their edges. Where it sets a route
       target (the compact one, 0.9), the placer swells cells under routes that its
       estimate puts above that share of their capacity.
   * - ``09_scan_stitch``
     - Eight chains by location, chain 0 for ``clk_fab``, and each scan-output gate
       moved beside its pin.
   * - ``10_resize``
     - A buffer on every port, then slew, capacitance and fanout repair, which also
       builds the scan enable tree.
   * - ``11_placed``
     - Spare cells, then detailed placement. Clusters of ten spare cells (two
       inverters, two NAND2, two NOR2, a MUX2, a buffer and two scan flip-flops, on
       one tie cell) are placed by ``flow/detail_place.tcl``: a grid at a pitch of
       about 210 um over the band, spanning the 2nd to 98th percentile of the
       registers' x, and three each round the output unit and the stepper. In release
       4.0 the 46% outline gets 7 by 4 and 34 clusters, the compact one 9 by 3 and 33,
       and in release 5.0 the narrow one 9 by 3 and 33 (section Spare cells). Where the
       outline sets ``sram_gate_at_pin`` (the narrow one), each SRAM's clock gate is
       first moved in front of its macro's ``clk0``. The grid spans the logic
       and not the core, because clusters at the band's empty ends stood far from any
       register and the tree reached their flip-flops ahead of every register. The
       gates keep dont_touch, and the flip-flops are left free of it so that the tree
       builder clocks them. Cells inside a port-register strip join its group
       before legalization, which would otherwise push them out of it.
   * - ``12_cts``
     - Clock trees with a skew bound. Each SRAM's clock gate is taken off its net
       before the trees are built and hung on the register tree after, through a
       buffer beside the nearest leaf, which moves up the tree while the macro is
       late by over half a level. The net from the gate to ``clk0`` gets no tree.
       Each gated branch is brought toward its clock's free registers by the sizes of
       its gate and of the buffers behind it, which switch only while it is open, and
       a small bank that is still late has its gate drive its registers directly.
       Free leaves far from the mean are resized. Then the constraints are read again
       on the built tree, with setup and hold repair.
   * - ``13_grt``
     - Global route on met1 to met4 with layer adjustments, repair on the routes where
       a margin is missed, and antenna repair with a 30% ratio margin.
   * - ``14_drt``
     - Decap in every free gap of three sites or more, then detailed route, the
       router's violation count and the antenna check. The decap capacitance of each
       cell comes from an AC simulation of the kit's cell netlist at 1.8 V
       (``flow/tech/decap_cap.py``), and ``reports/decap.txt`` gives the total on each
       rail.
   * - ``15_antenna``
     - Antenna ECO: the antenna check lists every gate pin over a limit, diodes are
       placed on those pins with every other cell locked, after the decap cells
       beside each pin are taken out, and the touched nets are routed again. The flow
       stops if the check still lists a pin afterwards.
   * - ``final``
     - Plain fill in the gaps that decap left, supply connections of every cell,
       final database and DEF.

After the stages, the GDS is merged from the final DEF with the kit's cell and SRAM
layouts, the routed layout is drawn, parasitics are extracted at the slow, typical and
fast corners (one corner per session), and the hand-off views are written. The
*Ilhabela-RSC integration notes* list those views.

Release 4.0 plan
----------------

Release 4.0 keeps both outlines, their pins, floorplans, power grids and spare
clusters, and changes the clock structure. The specification (section Power) gives the
measures and their expected savings. In layout they need the following.

*SRAM clock gates.* Each macro's ``clk0`` is driven by its own gate. The tree step
today takes each macro's clock pin off the tree and hangs it, through a buffer of its
own, on the leaf nearest the pin. With a gate in front, the gate's clock pin is handled
that way instead, and the net from the gate to ``clk0`` is a single point-to-point net
that needs no tree. The channels between macros carry soft blockages that keep placed
logic out, and ``clk0`` lies on each macro's west edge, about 41 um from the band, so the
plan was for the tree step to place each SRAM gate by script beside its macro's clock
pin. No script does so. The placer puts each gate among its enable logic, 56 to 656 um
from its macro's ``clk0`` in release 4.0's recorded layouts. The tree step reports that
distance, hangs the gate's clock pin on the register tree and leaves the wire to
``clk0`` as one net, and the clock report holds the macro's pin within the skew and
arrival limits.

*Gated banks.* The FIFO entry gates and the read-register gates each drive 23 to 33
flip-flops, which the tree builder buffers behind the gate and balances against the
free branches. The clock report of our own covers these branches, the SRAM pins and the
spares, and fails if a clock's skew at the slow corner exceeds the tree's bound of
0.30 ns or its latest arrival exceeds 4.4 ns (40% of the period). Hold is closed at the
fast corner as before.

*Clock tree for power.* The 46% outline's trees use twice the compact's buffers for the
same sinks. The sink clusters, buffer sizes and level balancing are set from the trees'
own reports so that the 46% outline comes near the compact's count, within the same
skew, insertion and slew limits.

*Placement.* The placer prices the registers' clock pins, so that it lines up the
registers of a clock for short leaf nets.

*Judging the measures.* Each measure is judged at global routing, where the tree and the
gated branches exist, with a power estimate of our own: the stage's netlist is simulated on the workload, its
activity is read into the timer with the typical corner and estimated parasitics, and
8 mW is added for each SRAM, as sign-off does. The estimate is correlated once with
sign-off's figure on a routed layout, and the same estimate runs on the workload's
frames at 1x, 1.5x, 2x and 4x alone, so that the saving is seen at each scale.

*Spare cells.* The spare clusters stay as in releases 2.0 and 3.0, and their places are
listed here once the layouts are final.

Release 5.0 plan
----------------

Release 5.0 takes the flow to a second macro. The narrow derivative (level
``rsc_narrow``) uses ``sky130_sram_1kbyte_1rw1r_32x256_8`` where release 4.0 uses
``sky130_sram_2kbyte_1rw1r_32x512_8``, and later blocks will bring macros of their own,
so no flow script names a macro or its size.

*The macro from the settings.* Each outline's settings (``flow/outline_*.tcl``) name the
macro as ``sram_master``, and make reads the name from there. The technology set-up
writes run-time views for every macro that a level uses (``--macro`` once for each):
the Liberty copy without the 0.04 ns pin slew limit, and the LEF copy with a gate area
on every input pin for the antenna check. ``kit.tcl`` and ``kit.json`` list them by
macro name, and the layout scripts, synthesis, the GDS merge and the power tables take
the level's macro from there. Its size comes from its LEF, its keep-out from
``macro_halo``, and its pin and supply layers from the LEF's shapes, which the macro
grid joins to the met5 straps. The constraints derate the kit's SRAM cells by a pattern,
and each sign-off configuration names its level's macro, model and LEF copy.

*The RTL variant.* The narrow level is synthesized with ``RSC_NARROW`` defined, into
its own folder. Release 5.0 ran its benches and sign-off from a root folder of links,
because the benches then read their cases from ``tests/cases`` alone. Since release 6.0
the benches take the case folder as ``+cases=``, and the narrow level's runs whose cases
differ read ``tests/cases/narrow`` from the checkout.

*Outline and floorplan.* The specification (section Floorplan of the derivative) gives
the outline, the macro columns and channels, the band, the port-register strips, the
grid and the pins. The stages are release 4.0's, with the narrow outline's settings.
The pin table of the narrow outline is generated from its first routed layout, as the
compact outline's was, and the pin check holds later layouts to it.

*Judging.* Each floorplan is judged at placement and global routing: the placed setup
margin of 8% of the period (0.88 ns), the global route's overflow, the correlation
figures and the placed and routed pictures. Detailed routing starts only with no
overflow and the slack near its margins. Where global routing overflows, its cause is
read from the congestion map and the tightest gcells, and at most three attempts at
that cause are made, each in a run record, before the overflow is listed as open.

Release 6.0 plan
----------------

Release 6.0 (level ``rsc_fast``) closes release 4.0's block at a ``clk_pix`` period of
10.0 ns on the 46% outline, as a drop-in for ``rsc_lp``. The specification (section The
10.0 ns grade) gives the limits, the budget and the order of the fixes.

*Constraints and synthesis.* ``constraints/rsc_fast_func.sdc`` sets the 10.0 ns period
and shares every other line with the 11.0 ns grade. The RTL is release 4.0's, with no
define, and synthesis runs at the grade into ``build/synth_fast``, so releases 4.0's and
5.0's netlists are untouched.

*Outline.* ``flow/outline_rsc_fast.tcl`` keeps release 4.0's die, macro rows and pin
table. Its other settings each come from a report: the latest clock arrival of 4.0 ns
(40% of the period), a setup repair at placement to the placed margin, a placement
density of 0.4 with a route target of 0.8 (run record *Release 6.0, budget and first
layout*), and three settings of the clock tree (run record *Release 6.0, clock tree*).
The pin check compares the hand-off LEF with a table made from release 4.0's committed
LEF on the same outline.

*Clock tree, spares and decap.* The tree builder, its skew bound and the gated branches
are as on release 4.0's 46% layout, with the clock report's latest arrival at 4.0 ns.
Each SRAM gate stands in front of its macro's ``clk0`` (``sram_gate_at_pin``), the
global-route stage sizes each SRAM's gate and buffer again on the routes
(``sram_clock_trim``), and a gate keeps its buffers where driving its registers itself
would pass 0.22 ns of slew at ss (``gate_bypass_slew``). The narrow outline already
places its gates at the pins, no other outline sets the last two, and the other layouts
are unchanged. Spare clusters and decap are placed by the
same stages.

*Clock insertion.* On the recorded layout of ``rsc_fast``, from the recorded sign-off run
of release 6.0 (``2988089``), the latest arrival of ``clk_pix`` at ss is 3.683 ns, 37% of
the period. We traced three of its paths on the final database with the slow extracted
parasitics and the functional constraints, timed as the clock report times them (late
arrivals, derate included). They lead to the latest register, the capture register of
the worst setup path (lane 0's ``gradient[8]``) and the latest SRAM ``clk0``
(``buffers[2]``). The root is the port's drive (0.143 ns from the constraints' driving
cell) and two ``clkbuf_16``, one beside the west pin and one 665 um further east. They
carry the clock to the tree's two second-level buffers, 1,342 and 1,445 um east of the
pin near the middle of the band. Each cell of the table gives the levels and their
delay in ns.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Segment
     - Latest register (``cfg_step_y[0]``)
     - Capture of the worst path
     - SRAM ``clk0``
   * - Root, west pin to the second level
     - 2, 1.020
     - 2, 1.021
     - 2, 1.020
   * - Tree buffers
     - 4, 1.293
     - 5, 2.027
     - 6, 1.792
   * - Clock gate (``sdlclkp``)
     - 1, 0.350
     - none
     - 1, 0.405
   * - Buffers behind the gate
     - 2, 0.708
     - none
     - none
   * - Leaf, last buffer to the pin
     - 1, 0.312
     - 1, 0.362
     - 1, 0.368
   * - Arrival, late (early)
     - 3.683 (3.332)
     - 3.410 (3.086)
     - 3.585 (3.244)
   * - Wire delay in the arrival
     - 0.068
     - 0.072
     - 0.061

The SRAM's leaf is its own buffer, and its gate stands after that buffer and drives
``clk0`` directly. No gate stands behind another, so every gated path has exactly one
gate level. Sign-off's timer puts the worst path's launch at 3.408 ns and its capture at
3.084 ns, within 0.007 ns of ours.

The root cannot move while the pin keeps its place, and its wires cost only 0.04 ns, so
a next layout gains most in depth. The tree has 719 leaves of a median 9 registers, and
leaves of about twice as many registers would halve their number and take one level out
of each path, about 0.25 ns by our estimate (a level costs 0.23 to 0.47 ns here, and
the larger leaves would be a little slower). There are no gate levels to merge, but all
458 pins later than the free registers' latest arrival of 3.601 ns lie behind gates, so
holding the gated branches to it would gain a further 0.08 ns (also an estimate). No
layout change is made for this now.

*Verification.* The locked 10.0 ns bench runs at sign-off on RTL and netlists. Our own
checks add the workload's line overhead at each scale at 10.0 ns (``make
bench-ratio``) and the reset-phase bench at 10.0 ns, where ``clk_pix`` is the faster
clock.

*Judging.* As for release 5.0: at placement and global routing, with at most three
attempts at the cause of any overflow, each in a run record.

Spare cells
-----------

The spare clusters of release 4.0 stand at these points, from the placement logs of
the recorded run (run record *Release 4.0 signed off*), those of release 5.0's narrow
outline from its placement log of ``f790b6a``, which the recorded run of release 5.0
rebuilds unchanged (run record *Release 5.0 signed off*), and those of release 6.0 from
its placement log in the recorded run of release 6.0. Detailed placement moves each
cell to a legal site near its cluster's point, and every cluster is unused. Release
6.0's placement density of 0.4 spreads the logic over more of the band, so its grid has
nine columns where release 4.0's has seven.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Clusters
     - 46% outline (um)
     - Compact outline (um)
     - Narrow outline (um)
     - Release 6.0 (um)
   * - Band grid
     - 00 to 27: x = 651.0, 871.1, 1,091.2, 1,311.3, 1,531.4, 1,751.5 and 1,971.6, at
       y = 561.3, 775.5, 989.8 and 1,204.0, west to east and then south to north
     - 00 to 26: x = 357.0, 560.8, 764.6, 968.5, 1,172.3, 1,376.1, 1,579.9, 1,783.7 and
       1,987.5, at y = 549.9, 741.2 and 932.5, west to east and then south to north
     - 00 to 26: x = 414.0, 614.8, 815.6, 1,016.4, 1,217.2, 1,418.1, 1,618.9, 1,819.7
       and 2,020.5, at y = 530.4, 737.1 and 943.9, west to east and then south to north
     - 00 to 35: x = 564.5, 767.7, 971.0, 1,174.2, 1,377.4, 1,580.6, 1,783.8, 1,987.0
       and 2,190.3, at y = 561.3, 775.5, 989.8 and 1,204.0, west to east and then south
       to north
   * - Output unit
     - 28 to 30: (2,071.1, 933.4), (2,026.1, 959.4), (2,026.1, 907.5)
     - 27 to 29: (2,082.1, 706.2), (2,037.1, 732.2), (2,037.1, 680.3)
     - 27 to 29: (2,106.5, 652.4), (2,061.5, 678.4), (2,061.5, 626.4)
     - 36 to 38: (2,277.1, 842.4), (2,232.1, 868.4), (2,232.1, 816.4)
   * - Stepper
     - 31 to 33: (1,124.6, 1,043.8), (1,079.6, 1,069.8), (1,079.6, 1,017.8)
     - 30 to 32: (808.5, 579.2), (763.5, 605.2), (763.5, 553.2)
     - 30 to 32: (1,054.8, 552.9), (1,009.8, 578.9), (1,009.8, 526.9)
     - 39 to 41: (1,162.4, 1,079.5), (1,117.4, 1,105.5), (1,117.4, 1,053.5)
   * - Cells
     - 340 in 34 clusters
     - 330 in 33 clusters
     - 330 in 33 clusters
     - 420 in 42 clusters

Earlier releases
----------------

Releases 3.1, 3.0 and 2.0 are built from commit ``d34c488``, whose flow holds release
3.1's metal-only ECO stage and its plan (*Ilhabela-RSC release 3.1*). Release 4.0 starts
again from the RTL, so main has no ECO stage, and a metal-only ECO on release 4.0 would
follow the same form from its routed layout.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - What it holds
   * - ``flow/check_floorplan.py``
     - The placed DEF and the settings against the floorplan and scan targets:
       starting utilization within 1 point of the outline's (46% or 65%), aspect ratio
       within 3% of 1.6,
       die margins, macro count, rows, orientation, order, top edges, spacing and
       west space, keep-outs, channel blockages, pin sides, chain count, chain 0 on
       ``clk_fab``, balanced pixel chains, full scan coverage, the scan enable tree
       and the routing layers. A layout variant is held to its own utilization,
       aspect ratio and macro order, which the check prints first.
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
   * - ``flow/clock_report.tcl``
     - Clock insertion delay and skew of both clocks at every register, spare
       flip-flop and SRAM clock pin, for each mode at each corner, from the hand-off
       parasitics, with the spare flip-flops counted apart. It fails on a clock without
       sinks and on a pin without an arrival, and at the slow corner on a clock whose
       skew over all its sinks, gated branches and SRAM pins included, exceeds 0.30 ns
       or whose latest arrival exceeds 4.4 ns. It was seen to fail on a trial layout
       whose SRAM gates hung where the macro pins used to (skew 0.796 ns).
   * - ``flow/scan_chains.py`` and ``tb/rsc_scan_tb.sv`` (``make scan-sim``)
     - The eight chains traced in the final netlist from each ``scan_out`` gate back to
       its ``scan_in``, then shifted end to end in the simulator. The trace fails on a
       flip-flop that is not a scan flop or lies in no chain, on a scan enable or a
       clock gate's test enable that does not come from ``scan_en``, and on a spare
       flip-flop in a chain. The gate check was seen to fail on a netlist with one
       gate's test enable cut.
   * - ``tb/rsc_gating_*_tb.sv`` (``make gating``, ``make gating-verilator``)
     - The line buffers and both FIFOs, each on its own, with writes and reads against
       a scoreboard across enable changes, pixel and fabric resets, capture pulses and
       entries to and exits from shift, four-state in the simulator and two-state in
       its Verilator build from random registers. A probe counts each gate's clock
       edges against the loads that it must pass, checks that the test enable is
       ``scan_en`` and that the clock passes every edge in shift. Each bench fails if
       fewer checks than its floor ran. All 26 hand-made mutants of the gates (wrong
       entry, late or early enable, enable held open, test enable low, ``scan_mode``
       left out) fail the bench of their unit.
   * - ``flow/power_estimate.tcl``, ``flow/power_breakdown.py`` (``make power-estimate``,
       ``power-breakdown``, ``power-signoff-breakdown``)
     - Our own power estimate of a layout stage: the stage's netlist simulated on the
       workload or on its frames of one scale, its dump read into the timer with the
       stage's parasitics at the typical corner, and 8 mW added for each SRAM. It fails
       if under 95% of the pins are annotated. The breakdown groups sign-off's or the
       estimate's per-instance table by class and unit, and gives each SRAM's select
       duty, the clock tree by branch and each register bank's clock and output
       activity.
   * - ``tests/ratio_bench.py`` (``make ratio-bench-check``, ``make bench-ratio``)
     - Generates the top-level testbench for ``clk_pix`` at 11.0 ns from the 13.0 ns
       one and fails if the output differs from the committed ``tb/rsc_ratio_tb.sv``,
       which sign-off runs. ``bench-ratio`` then runs its workload in the simulator and
       holds the line overhead at each scale to the specification's limit, where
       sign-off gives only the worst. It fails on a missing log, header, figure or
       overhead line, or ``clk_pix`` not measured at 11.0 ns. The comparison was seen
       to fail on a scratch copy of the 13.0 ns bench with one limit changed.
   * - ``tb/rsc_reset_phase_tb.sv`` (``make reset-phase``)
     - Fabric resets that land on a pixel reset's flush, at 13.0, 11.0 and 10.0 ns, with
       ``s_ready`` held at every ``clk_fab`` edge to the flush timing rules of the
       interface. At 13.0 ns it fails unless the pixel request's return sets the
       ``s_ready`` edge in some case.
   * - ``tb/rsc_reset_sweep_tb.sv`` (``make reset-sweep``, ``reset-sweep-short`` in
       landing)
     - Each reset alone and both, over 200 phases of ``clk_pix`` (40 in landing) and the
       times of the pins, at 13.0, 11.0 and 10.0 ns. A census of the flush timing rules
       picks the cases, one in every window of the rules at least. Each case holds both
       sides' flush registers and ``s_ready`` to the rules at every edge, the words taken
       to the words given, the next frame to the reference model and the edges after the
       last release to 24. It fails where a window has no case. It was seen to fail on a
       scratch RTL with a third flop on the fabric request (run record *Reset crossings
       at every clock phase*).
   * - ``flow/check_pins.py`` (``make pins-check``)
     - The outline and every pin shape of the hand-off LEF against the outline's pin
       table, in position, layer, side and order: release 1.1's for the 46% outline,
       ``flow/pins_rsc_compact.tsv`` (generated from release 3.0's hand-off LEF) for the
       compact one. Then every
       signal pin against release 1.1's layer, side, direction and size, all moved by
       one offset along their edges, so that order and spacing hold. Any difference
       fails. The second comparison was seen to fail on a copy of the compact LEF with
       one pin moved by two tracks.
   * - ``flow/port_registers.tcl`` (``make port-registers``, and
       ``port-registers-placed`` in landing)
     - Where the input and output units' registers and the registers at the ``s_*``
       and ``m_*`` ports stand against their edges. The compact outline fails if a
       port group stands further than 250 um from its edge; release 2.0 has no reach
       and is only reported. The check was seen to fail with the reach set to 150 um.

After a sign-off run, ``make run-excerpts`` writes the excerpts for its run record into
the outline's ``flow/reports`` folder: the clock reports above, the five worst setup paths at
ss_100C_1v60 and hold paths at ff_n40C_1v95 of each path class, timed again from
sign-off's own inputs and held to its endpoint slacks (``flow/path_excerpts.tcl``), the
power figures, the worst IR-drop points and the DRC and LVS counts from sign-off's
report, and the placement density picture. The record text is refused if the layout is not the one that
sign-off checked. ``make signoff`` runs it last.

How to run
----------

The whole flow, from the set-up to the hand-off views and the checks after routing, for
the 46% outline, the compact one, the narrow derivative and the 10.0 ns grade::

   make tech synth place route gds handoff route-checks
   make OUTLINE=rsc_lp_compact place route gds handoff route-checks
   make OUTLINE=rsc_narrow place route gds handoff route-checks
   make OUTLINE=rsc_fast place route gds handoff route-checks

The checks that landing runs on the placed design::

   make placed-checks flow-check port-registers-placed
   make OUTLINE=rsc_lp_compact placed-checks flow-check port-registers-placed
   make OUTLINE=rsc_narrow placed-checks flow-check port-registers-placed
   make OUTLINE=rsc_fast placed-checks flow-check port-registers-placed

The benches and sign-off's function checks of the narrow RTL, and the 10.0 ns bench::

   make OUTLINE=rsc_narrow function bench-sim bench-ratio reset-phase reset-sweep latency xprop gating
   make OUTLINE=rsc_fast FUNCTION_CHECKS=lock,design,bench function

Make rebuilds a stage when its inputs change, and every stage writes its log to the
level's ``flow/logs`` folder.

Outlines
~~~~~~~~

``OUTLINE`` selects the level. The levels share the technology set-up, release 4.0's
two levels share the synthesized netlist in ``build/synth``, the narrow derivative has
its own in ``build/synth_narrow``, synthesized with ``RSC_NARROW`` defined, and release
6.0 its own in ``build/synth_fast``, synthesized against ``constraints/rsc_fast_func.sdc``.
Each level has its own stages, stamps, hand-off views, benches on its netlist and
sign-off configuration. The layout scripts see the outline's own name, ``rsc``,
``rsc_compact``, ``rsc_narrow`` or ``rsc_fast``, which selects its settings and its SRAM
macro.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * -
     - ``OUTLINE=rsc_lp`` (unset)
     - ``OUTLINE=rsc_lp_compact``
     - ``OUTLINE=rsc_narrow``
     - ``OUTLINE=rsc_fast``
   * - Release
     - 4.0 on the 46% outline, a drop-in for release 2.0
     - 4.0 on the compact outline, a drop-in for release 3.0 and 3.1
     - 5.0, the narrow derivative, on its own 46% outline
     - 6.0, the 10.0 ns grade on the 46% outline, a drop-in for ``rsc_lp``
   * - Settings
     - ``flow/outline_rsc.tcl``: 46%, release 1.1's die, the 2-kbyte macro
     - ``flow/outline_rsc_compact.tcl``: 65%, release 3.0's die, the 2-kbyte macro,
       route target 0.9, port register reach 250 um
     - ``flow/outline_rsc_narrow.tcl``: 46%, a derived die, the 1-kbyte macro, route
       target 0.8, port register reach 250 um, SRAM gates at the pins
     - ``flow/outline_rsc_fast.tcl``: 46%, release 1.1's die, the 2-kbyte macro, latest
       clock arrival 4.0 ns, setup repair at placement, density 0.4, route target 0.8,
       SRAM gates at the pins and trimmed on the routes, gate bypass up to 0.22 ns of
       slew
   * - Netlist
     - ``build/synth/rsc.v``
     - ``build/synth/rsc.v``
     - ``build/synth_narrow/rsc.v``
     - ``build/synth_fast/rsc.v``
   * - Layout, hand-off views
     - ``build/rsc_lp/flow``, ``build/rsc_lp/handoff``
     - ``build/rsc_lp_compact/flow``, ``build/rsc_lp_compact/handoff``
     - ``build/rsc_narrow/flow``, ``build/rsc_narrow/handoff``
     - ``build/rsc_fast/flow``, ``build/rsc_fast/handoff``
   * - Committed views
     - ``handoff/rsc_lp/``, with the set-up files of ``handoff/tech``
     - ``handoff/rsc_lp_compact/``, with the same set-up files
     - ``handoff/rsc_narrow/``, with the same set-up files
     - ``handoff/rsc_fast/``, with the same set-up files
   * - Pin table
     - ``flow/pins_release_1_1.tsv``
     - ``flow/pins_rsc_compact.tsv``
     - ``flow/pins_rsc_narrow.tsv``
     - made from ``handoff/rsc_lp/rsc.lef``
   * - Sign-off
     - ``signoff/rsc_lp.toml``, ``build/signoff/rsc_lp``
     - ``signoff/rsc_lp_compact.toml``, ``build/signoff/rsc_lp_compact``
     - ``signoff/rsc_narrow.toml``, ``build/signoff/rsc_narrow``
     - ``signoff/rsc_fast.toml``, ``build/signoff/rsc_fast``

``make signoff`` runs the four levels side by side, each in a make of its own that logs
to ``build/signoff/LEVEL.log``, and the benches of each RTL variant once. ``make ci``
places all four outlines, runs the narrow RTL's function checks and benches, and runs
the 10.0 ns bench through sign-off's lock, design and bench checks.

The top-level benches read their cases from ``tests/cases`` unless a run names another
folder with ``+cases=``. The narrow level's runs of the workload, configuration,
configuration cut, malformed and sizes cases name ``tests/cases/narrow``, in its
sign-off's bench data and in our own make targets, and every level runs from the
checkout, so sign-off's lock check runs on every level.

Layout variants
~~~~~~~~~~~~~~~

A variant of the layout is built from the same scripts by make variables, in a build
folder of its own. We use variants to check the global-route estimate on layouts other
than the main one. Make refuses a variant in the main folder, ``build``.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Variable
     - Unset
     - Meaning
   * - ``H_TAPS``
     - the RTL's, 5
     - Horizontal taps, given to synthesis. The stages see it through the netlist.
   * - ``DIE_ASPECT``
     - 1.6
     - Die width over height.
   * - ``START_UTILIZATION``
     - the outline's, 0.46 or 0.65
     - Starting utilization as a fraction, from which the core area is sized.
   * - ``NORTH_LINES``
     - ``even``
     - The line buffers whose SRAMs form the north row, ``even`` or ``odd``. Each
       column keeps one pair of consecutive lines, and both rows still face the band.

Without ``DIE_ASPECT`` and ``START_UTILIZATION`` the 46% outline keeps release 1.1's die.
A variant that sets either of them derives its own outline from the netlist.

A variant's set-up, netlist, databases, logs and reports all lie under its folder, so
the paths of this document read with the folder in place of ``build`` (for example
``build/var_h3/flow/reports/placed.txt``). The variables that are set reach the stages
in their environment and are written into each stage's stamp, so a changed value reruns
the stages. Every make call on a variant folder must give the same variables, because
a call without them puts the committed settings back and redoes the stages. For
example::

   make BUILD=build/var_h3 H_TAPS=3 DIE_ASPECT=1.3 tech synth place route route-checks
   make BUILD=build/var_h3 H_TAPS=3 DIE_ASPECT=1.3 flow-check

The floorplan stage stops on an aspect ratio that is not a positive number or a
utilization outside 0 to 1 (46 instead of 0.46), and the macro stage stops where the
three macro columns no longer fit across the core. With five taps at 46% they fit at
1.06:1 and not at 1.04:1 (the floorplan and macro stages of ``b24f09a`` alone).

The three variants below were built from commit ``b24f09a``, in release 1.0 with
``clk_pix`` at 13.0 ns, so their margins are those of that period. Slack is the worst
``clk_pix`` setup slack at the slow corner, from ``stage_margins.py`` for the estimated
stages and from its extracted table (``margins/final.tsv``) for the routed layout.
Every variant held the floorplan check with its own targets and the landing checks on
the placed design, and routed with no router violation and no antenna violation.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Figure
     - ``var_h3``
     - ``var_b``
     - ``var_rows``
   * - Variables
     - ``H_TAPS=3 DIE_ASPECT=1.3``
     - ``H_TAPS=5 START_UTILIZATION=0.40``
     - ``NORTH_LINES=odd``
   * - Cells after synthesis
     - 25,532
     - 28,490
     - 28,490
   * - Die (um), aspect ratio
     - 2,494.80 x 1,918.56, 1.300
     - 3,000.34 x 1,891.36, 1.586
     - 2,794.26 x 1,752.64, 1.594
   * - Starting utilization
     - 46.00%
     - 39.67%
     - 45.85%
   * - Slack after placement (margin 1.040 ns)
     - 2.140 ns
     - 0.956 ns, misses
     - 1.162 ns
   * - After the clock tree (0.650 ns)
     - 2.199 ns
     - 0.900 ns
     - 1.596 ns
   * - After global routing (0.390 ns)
     - 2.307 ns
     - 1.131 ns
     - 1.497 ns
   * - Routed and extracted
     - 2.291 ns
     - 0.867 ns
     - 1.566 ns
   * - Global-route overflow
     - 1 gcell
     - 6 gcells
     - 2 gcells
   * - Detailed wire
     - 1,874,619 um
     - 2,118,028 um
     - 2,062,908 um
   * - Correlation, 500 worst endpoints, with the layer factors of ``b24f09a``
     - 1 outside 4%, largest gap +0.537 ns, capacitance -1.8%
     - 0 outside, -0.416 ns, -1.5%
     - 0 outside, -0.432 ns, -2.4%

In ``var_b`` a single path (``parser.malformed`` at 0.956 ns, the next at 1.116 ns)
missed the placement margin, because the wider core at 40% stretches the parser's wires.
Both that miss and the one endpoint of ``var_h3`` beyond the correlation limit (a
line-buffer read register, where the estimate was 0.537 ns optimistic against a limit
of 0.52 ns) make ``route-checks`` fail on those folders. They are results about the
variants, not faults of the flow, and the layouts were kept as routed.

Results
-------

Every stage margin held in the recorded run (see the table in Technology set-up), and
paths without a clock kept more than 9 ns. The placed design held the floorplan and
landing checks (0 failures). Global routing left 4 gcell edges over capacity (see the
run record *Global-route overflow in release 2.0*), which detailed routing cleared with
no violation, in 2,033,504 um of wire. The worst clock slew was 0.327 ns at the slow
corner in both modes, against the design limit of 0.75 ns.

The compact outline, in the recorded run of ``3182a11``, held every stage margin with
1.237, 1.237 and 1.252 ns on ``clk_pix`` and every correlation figure (gaps -0.108 to
+0.123 ns, wire capacitance -1.5%). It passed the floorplan, landing and port-register
checks. Global routing left 3 gcell edges over capacity (run record *Compact outline,
judged at placement and global route*), and detailed routing cleared them with no
violation, in 1,967,853 um of wire. The worst clock slew was 0.402 ns at the slow
corner.

Using the flow for another block
--------------------------------

The flow is meant to carry the next block on sky130_fd_sc_hd. Its stages are written
for a flat block with one row of macros along each long edge and the logic in the band
between them, and a block of that shape keeps most of them. It brings its own RTL,
constraints, settings and macro list, and rewrites the few scripts that know its port
names and macro arrangement.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - What the block provides
   * - ``rtl/*.sv`` and ``RTL`` in the Makefile
     - The sources, with the package first in the list.
   * - ``constraints/``, and ``SDC_FUNC``, ``SDC_SHIFT`` and ``SDC_ALL`` in the
       Makefile
     - Constraints by mode. Synthesis and the layout stages read the functional
       file, and the checks after routing time both modes.
   * - ``flow/settings.tcl`` and an outline file ``flow/outline_NAME.tcl``
     - ``top_module`` and the block's values in the Floorplan, Macros, Pins, Scan and
       Power grid sections of the settings, and in the outline file the outline
       (starting utilization and ``die_size``, which a new block leaves empty), the
       macro master (``sram_master``) and any setting that the outline changes. The
       macro count, spacing, halo and row orientations are in Macros. An outline file
       is read last, so its values stand.
   * - ``OUTLINES`` and the level tables at the top of the Makefile
     - The levels, each with its outline and RTL variant. Make reads each outline's
       macro from its file and gives every macro that a level uses to the set-up, which
       copies its Liberty and LEF; no script names a macro or its size.
   * - ``flow/macros.tcl``, ``flow/pins.tcl`` and ``flow/ties.tcl``
     - The macro arrangement, the pin positions (here release 1.1's pin table) and the
       ties of the unused SRAM port. These are written for this block and are
       rewritten for another.
   * - ``flow/check_floorplan.py``
     - The port groups by edge (``WEST_PORTS``, ``MID_PORTS``, ``EAST_PORTS``) and
       the row rules of its macro checks.
   * - The synthesis script in ``tools/``, the hand-off names and ``signoff/``
     - The top name ``rsc`` appears in the synthesis script and the netlist name
       (``build/synth/rsc.v``), in the names of the SPEF and hand-off files
       (``flow/corner.tcl``, ``flow/handoff.tcl``, ``flow/handoff.mk``,
       ``flow/route.mk``) and in the sign-off configuration.

Everything else stays as it is: the set-up's rules (``flow/tech/cell_rules.tsv`` and
``flow/tech/stage_margins.tsv``), ``flow/load.tcl`` and ``flow/tech_files.tcl``, the
make files ``flow/flow.mk``, ``flow/route.mk`` and ``flow/handoff.mk``, the other
stage scripts from the floorplan to extraction, and the checks ``check_placed.tcl``,
``stage_margins.py`` and ``clock_slew.tcl``. Three kept scripts still follow this
block's structure and need an edit where a block differs. ``scan_stitch.tcl`` puts
chain 0 on the fabric clock and the rest on the pixel clock (``fabric_clock`` and
``pixel_clock`` in the settings), ``line_index`` in ``load.tcl`` reads a macro's line
number from its instance name, and ``clock_tree.tcl`` hangs each SRAM's ``clk0`` pin
on the register tree. The correlation of the global-route estimate with extraction is
checked again on the block's first routed layout, with ``make route-checks``.

Make, Python 3 and the tools that the *Tools* document in ``tools/`` lists must be on
the path. The kit is read from ``/opt/pdk/sky130A`` unless ``PDK_ROOT`` names another
folder, and results go to ``build``, which make creates and which may be a link to a
larger disk. Synthesis and every stage run on 8 threads (``thread_count`` in the Run
section of the settings, and the synthesis script), so runs on a shared machine go one
at a time. From a clean checkout, the set-up, synthesis and placement with the landing
checks are::

   make tech synth place placed-checks flow-check

and routing, extraction at both corners and the checks after routing follow with::

   make route route-checks

The table gives each stage's inputs, besides the previous stage's database and the
set-up, and what it writes besides its database and DEF in ``build/flow`` and its log
in ``build/flow/logs``. Times are in seconds on 8 threads, from the runs of ``var_h3``
and ``var_b`` of ``b24f09a`` (see Layout variants). For the stages after placement
they are the ``Runtime`` lines of the stage logs, and for the others the wall time of
each make call. No stage took more than 1 GB (987 MB in ``14_drt`` of ``var_b``), and
the whole flow from the set-up to ``route-checks`` took 87 s for ``var_h3`` and 113 s
for ``var_b``.

.. list-table::
   :header-rows: 1
   :widths: 19 33 32 8 8

   * - Stage (make target)
     - Reads
     - Writes
     - ``var_h3``
     - ``var_b``
   * - Set-up (``tech``)
     - The kit's Liberty, LEF, extraction rules and SRAM views, ``flow/tech/``
     - ``build/tech``: ``kit.tcl``, ``layers.tcl``, ``rc_*.tcl``, ``margins.tcl``,
       ``cells.tsv``, the exclusion lists and the run-time copies of the views
     - 1.1
     - 1.1
   * - Synthesis (``synth``)
     - RTL, constraints, the set-up
     - ``build/synth``: ``rsc.v``, cell and path reports
     - 6.6
     - 7.4
   * - ``01_floorplan``
     - The synthesized netlist, the functional constraints, Floorplan settings
     -
     - 0.4
     - 0.6
   * - ``02_macros``
     - Macros settings
     -
     - 0.3
     - 0.4
   * - ``03_pins``
     - Pins settings
     -
     - 0.9
     - 1.2
   * - ``04_ties``
     - Tie cells settings
     -
     - 0.4
     - 0.5
   * - ``05_scan_swap``
     - Scan settings
     -
     - 0.5
     - 0.6
   * - ``06_taps``
     - Taps settings
     - Starting utilization in the log
     - 0.5
     - 0.7
   * - ``07_power_grid`` (``floorplan``)
     - Power grid settings
     -
     - 0.9
     - 1.1
   * - ``08_global_place``
     - Placement settings
     -
     - 7.0
     - 7.6
   * - ``09_scan_stitch``
     - Scan settings
     -
     - 0.8
     - 1.0
   * - ``10_resize``
     -
     -
     - 2.0
     - 2.2
   * - ``11_placed``
     -
     -
     - 1.0
     - 1.0
   * - Placed reports (``place``)
     - ``11_placed``, ``06_taps`` log
     - ``reports/placed.txt`` and the placed timing, design rule and congestion
       reports, ``placed.png``
     - 4.4
     - 7.3
   * - ``12_cts`` (``cts``)
     - ``slack.tcl``, the tree's skew bound
     -
     - 14.8
     - 14.6
   * - ``13_grt`` (``groute``)
     - ``slack.tcl``, the global route estimate settings
     - ``reports/groute_congestion.rpt``
     - 2.6
     - 4.1
   * - ``14_drt``
     -
     - ``reports/route_drc.rpt``, ``route_antennas.rpt``, then the antenna check's
       ``antenna_14_drt.rpt`` and ``.txt``
     - 5.8
     - 8.9
   * - ``15_antenna``
     - ``reports/antenna_14_drt.txt``
     - ``reports/antenna_eco_drc.rpt``, then ``antenna_15_antenna.rpt`` and ``.txt``
     - 2.9
     - 5.3
   * - ``final`` (``route``)
     -
     - ``final.odb``, ``final.def``, ``final.png``
     - 0.9
     - 2.2
   * - Extraction, per corner
     - ``final.odb``
     - ``build/handoff/rsc_slow.spef``, ``rsc_fast.spef``
     - 2.4
     - 3.9
   * - Checks after routing (``route-checks``)
     - ``11_placed``, ``12_cts``, ``13_grt``, ``final``, both SPEF files
     - ``reports/stage_margins.txt`` with its tables in ``margins/``, and
       ``reports/clock_slew_*.txt``
     - 8.5
     - 12.2

Correlation record
------------------

The wires after global routing are estimated from the kit's extraction rules, with no
factor. The *Ilhabela-RSC correlation record* gives the method, the figures of the main
layout and of the variants that judged it, and the steps by which the next block judges
it again.
