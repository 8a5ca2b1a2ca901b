Ilhabela-RSC integration notes
==============================

``rsc`` is a hard block of 2,794.26 by 1,752.64 um with six line-buffer SRAMs in two
rows of three and all logic in the band between them. Signals use met1 to met4 only,
and the block's met5 straps are segments of the chip grid. The stream from the strip
DMA enters on the west edge and the halftoner interface leaves on the east edge. This
document gives what the chip team needs to place, supply, clock, reset and test the
block. The behaviour at the ports is in *Ilhabela-RSC interface*, and the reasons
behind the figures are in *Ilhabela-RSC specification*.

These notes describe release 2.0, and section Compact outline gives what differs in
release 3.0, its compact derivative. Release 2.0 has release 1.1's function, ports, outline and
pins, and runs ``clk_pix`` at 11.0 ns (90.9 MHz) instead of 13.0 ns, for an engine of
65 pages per minute. It is a new synthesis and layout, not an ECO. Figures measured on
the layout (clock insertion delay and skew, decap, scan chain lengths and spare cells,
power and IR drop) come from release 2.0's recorded sign-off run, of commit ``7d5f180``
(*Release 2.0 signed off* in the run records), which ended in SIGNOFF PASS.

Replacing release 1.1
---------------------

Release 2.0 drops in where release 1.1 was placed. Its outline is release 1.1's,
2,794.26 by 1,752.64 um, and so is every signal pin and every met5 supply strap in
position, layer, side and order. The ports and their behaviour are unchanged, and the
latency stays 10 ``clk_pix`` cycles on both paths (110 ns at 11.0 ns). The integrator
swaps the views listed below and keeps the block's placement and the chip's wiring to
its pins. The chip is then timed again with the new Liberty and SPEF, and its clock tree
is balanced against the new insertion delays. The port budgets are unchanged in
nanoseconds. A reset sequence that met release 1.1's 104 ns also meets the new minimum
of 88.9 ns.

An engine slower than 65 pages per minute runs the same block on a longer ``clk_pix``
period. The minimum reset length then follows the slower clock (104 ns with ``clk_pix``
at 13.0 ns).

``make pins-check`` compares the outline and every pin shape in the hand-off LEF with a
table generated from release 1.1's hand-off LEF (``flow/pins_release_1_1.tsv``) and
fails on any difference. In the recorded run the outline and all 89 pins (462 shapes)
matched.

Views
-----

``make handoff`` builds every view from a clean checkout and the installed tools, after
the stages that it needs, into ``build/handoff``. The small views are also committed
under ``handoff/``, and sign-off checks that the ones just built equal them. The same
layout gives the same bytes in every view, and ``build/handoff/manifest.tsv`` lists each
view with its size and SHA-256 for the release notes.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - Content
   * - GDS
     - ``rsc.gds``
     - The routed block merged with the kit's cell and SRAM layouts, without dates
       in its headers.
   * - LEF
     - ``rsc.lef`` (committed)
     - Abstract with the pins, the met5 supply straps and the obstructions of every
       layer the block uses.
   * - Liberty
     - ``lib/rsc_MODE_CORNER.lib`` (committed)
     - Timing models of the functional (``func``) and scan shift (``shift``) modes
       at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, without the block's own port
       drivers.
   * - Netlist
     - ``rsc.v``, ``rsc_pg.v``
     - Final netlist without fill, and the same with supply connections for LVS.
   * - SPEF
     - ``rsc_slow.spef``, ``rsc_typical.spef``, ``rsc_fast.spef``
     - Parasitics of the final layout by the kit's maximum, nominal and minimum
       extraction rules.
   * - SDC
     - ``sdc/rsc_func.sdc``, ``sdc/rsc_shift.sdc`` (committed)
     - Each mode's constraints, standalone, on the built clock tree.
   * - Set-up
     - ``tech/`` (committed)
     - Cell list, routing layers, layer RC at each corner and stage margins, as the
       technology set-up writes them.

Each timing model is written in a session of its own, with one corner's cells and
parasitics loaded, so that no other corner's delays reach it. The model writer leaves out exceptions with ``-to``, here the
bounds and hold exceptions between the two clocks, so the models can be tighter than
the block.

The constraints in ``constraints/`` take the mean clock arrival from the sign-off
installation's SDC helpers and read only where it is installed. The standalone copies
have those arrivals resolved on the final layout into reference pins, chosen at the slow
corner, and read without the helpers. The SRAM timing in every view rests on the macro's
typical view and is an estimate.

Ports and pin sides
-------------------

Every signal pin is on met3, in the band between the macro rows. On the west edge the
scan inputs come lowest, then the pixel clock, its reset and the status outputs, then
the stream from the strip DMA with the fabric clock and its reset. On the east edge the
scan outputs come lowest and the halftoner interface above them. The table below is
generated from the final DEF by ``make pin-table``, and positions are the pins' origins
in block coordinates.

.. include:: pins.rst

Every input and every functional output has its own buffer inside the block, and each
``scan_out`` is driven by the gate that holds it low outside test. The budgets assume a
``sky130_fd_sc_hd__buf_2`` driving each input and 10 fF on every port.

Clocks and budgets
------------------

The two clocks are asynchronous, and the block synchronizes every crossing itself.

.. list-table::
   :header-rows: 1
   :widths: 16 26 26 32

   * - Clock
     - Functional
     - Scan shift
     - Uncertainty (setup, hold)
   * - clk_pix
     - 11.0 ns (90.9 MHz)
     - 40 ns (25 MHz)
     - 3% of the period, 50 ps
   * - clk_fab
     - 11.111 ns (90 MHz)
     - 40 ns (25 MHz)
     - 3% of the period, 50 ps

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Clock
     - Input delay (max, min)
     - Output delay (max, min)
   * - ``s_data``, ``s_valid``, ``s_last``, ``s_ready``
     - clk_fab
     - 5.0, 0.0 ns
     - 5.0, 0.0 ns
   * - ``m_*``, ``m_ready``
     - clk_pix
     - 5.2, 0.0 ns
     - 5.2, 0.0 ns
   * - ``st_*``
     - clk_pix
     -
     - 5.2, 0.0 ns
   * - ``scan_in[0]``, ``scan_out[0]``
     - clk_fab
     - 25% of the period
     - 25% of the period
   * - ``scan_in[7:1]``, ``scan_out[7:1]``
     - clk_pix
     - 25% of the period
     - 25% of the period
   * - ``scan_en``, ``scan_mode``
     - both
     - 25% of the period
     -

The same budgets hold in both modes, so at 25 MHz the scan ports get 10 ns. They count
from the mean clock arrival at the block's registers, which the views carry as
reference pins, so the chip's timer sees the block's own clock insertion delay. The
chip's tree must balance against the insertion delays below. The
``st_*`` outputs are quasi-static and take the halftoner's budget only because their
reader is not specified.

Insertion delay and skew are measured by ``flow/clock_report.tcl`` at every register,
spare flip-flop and SRAM clock pin, with the extracted parasitics of each corner, as
late rising-edge arrivals after the clock pin. The report counts the 76 spare
flip-flops apart from the registers. The table gives the recorded run, and shift mode
gives the same figures.

.. list-table:: Clock insertion delay and skew of release 2.0
   :header-rows: 1
   :widths: 12 16 22 14 18 18

   * - Clock
     - Corner
     - Registers, min to max (mean)
     - Registers, skew
     - Spare flip-flops, min to max
     - SRAM clock pins, min to max
   * - clk_pix
     - ss_100C_1v60
     - 3.655 to 3.932 ns (3.828)
     - 0.277 ns
     - 3.640 to 3.897 ns
     - 3.745 to 3.902 ns
   * - clk_pix
     - tt_025C_1v80
     - 2.023 to 2.156 ns (2.107)
     - 0.134 ns
     - 2.014 to 2.153 ns
     - 2.073 to 2.163 ns
   * - clk_pix
     - ff_n40C_1v95
     - 1.353 to 1.441 ns (1.406)
     - 0.088 ns
     - 1.345 to 1.440 ns
     - 1.387 to 1.449 ns
   * - clk_fab
     - ss_100C_1v60
     - 1.530 to 1.593 ns (1.579)
     - 0.062 ns
     - none
     - none
   * - clk_fab
     - tt_025C_1v80
     - 0.859 to 0.897 ns (0.889)
     - 0.039 ns
     - none
     - none
   * - clk_fab
     - ff_n40C_1v95
     - 0.581 to 0.610 ns (0.603)
     - 0.029 ns
     - none
     - none

The spare flip-flops sit on the ``clk_pix`` tree so that an ECO can use them without
touching it, and they arrive up to 15 ps ahead of the earliest register. Over all
``clk_pix`` sinks, spares and SRAMs included, the skew is 0.292 ns at ss_100C_1v60,
0.148 ns at tt_025C_1v80 and 0.104 ns at ff_n40C_1v95, against 0.277, 0.134 and
0.088 ns for the registers alone.

Paths through the SRAMs are timed from the macro's only view, which is typical, with
twice the cells' derate (0.90 early, 1.10 late, against 0.95 and 1.05). Every SRAM read
and address path is therefore an estimate, at every corner.

Power
-----

The block's supply pins are its met5 straps, ``vccd1`` and ``vssd1``. They run across
the whole width of the block and match the chip grid's met5, so the block is placed
with its straps on the chip's straps and the two grids meet with no change. Inside the
block, met4 straps and a via4 onto each SRAM's own stripes carry the supply down, and
the SRAMs' stripes are reached from met5 only.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Width and pitch (each net)
     - 1.6 um and 27.2 um, the chip grid's
   * - Straps
     - 63 of ``vssd1`` and 62 of ``vccd1``, alternating every 13.6 um
   * - Centres in block coordinates
     - ``vssd1`` at 46.24 + 27.2k um (k = 0 to 62), ``vccd1`` at 59.84 + 27.2k um
       (k = 0 to 61)
   * - Length
     - 0 to 2,794.26 um

The block is therefore placed at a y offset that puts 46.24 um on one of the chip's
``vssd1`` strap centres. The chip must not route signals on met5 over the block,
because the block's straps take the layer.

The static IR-drop limit is 2% of the supply on each rail, 36 mV at 1.80 V, with each
SRAM taken at 8 mW. The drop analysis feeds the block at its met5 straps, so the 2%
covers the drop from the straps to the cells. In a hierarchy the drops of the levels
add, so the limit is divided between them: the chip's grid must bring the supply to
the block's straps within its own share, and the block's share and the chip's together
must not exceed the chip's limit. The chip grid's own share was not analysed here.

Sign-off's power check runs the top-level testbench's workload on the final netlist at
the signed-off period, ``clk_pix`` at 11.0 ns against ``clk_fab`` at 11.111 ns, with the
final layout's extracted wires at the typical corner (tt_025C_1v80). All 151,096 pins
were annotated. The IR-drop check takes that power, each SRAM at its typical Liberty
power plus the 8 mW that the specification assumes, and feeds each rail over the
block's met5 straps.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure (sign-off, recorded run)
     - Value
   * - Power at 90.9 MHz
     - 103.8 mW
   * - Internal, switching, leakage
     - 41.2, 14.5 and 0.11 mW, with the SRAMs' Liberty power
   * - Clock network, registers, other logic
     - 10.8, 20.0 and 9.6 mW
   * - SRAMs
     - 63.4 mW: 2.57 mW each by Liberty, plus 8 mW each
   * - Static IR drop, ``vccd1``
     - 0.917 mV, 0.051%, worst at an SRAM
   * - Static IR drop, ``vssd1``
     - 0.918 mV, 0.051%, worst at an SRAM

The worst standard cell drops 0.12 mV. The worst drop is at the SRAMs, and it depends
on where their current enters their supply rings, which their LEF doesn't say. Drawn
evenly round each ring instead of at its met4 sides, it would be about 5.3 mV (0.29%)
(run record *Power and IR drop by sign-off at 11.0 ns*). Either way the block leaves
most of the 2% to the chip's grid. The SRAM figures rest on their typical Liberty and
the 8 mW each, so power and IR drop are estimates.

Decap fills every free gap of three sites or more. In the recorded run the decap step
placed 199,298 cells with 7,850.5 pF between ``vccd1`` and ``vssd1``, from the kit's cell
netlists simulated at 1.8 V and 1 MHz.

Compact outline
---------------

Release 3.0 (``OUTLINE=rsc_compact``) is the same block on a die of 2,349.44 by
1,469.76 um (3.453 mm2, 1.599:1), for a slot of at most 3.50 mm2. Its function, ports,
latency, budgets, clocks, resets, scan chains and tie-offs are release 2.0's, and so are
this document's sections on them. Its views are built into ``build/rsc_compact/handoff``
and the LEF, Liberty and SDC are committed in ``handoff/rsc_compact``. It is not a
drop-in for release 2.0: the outline, pin positions and supply straps differ.

Pins keep release 1.1's names, layers, sides, order and spacing, moved 141.44 um down
with the band, and the east pins stand at x 2,349.44 um. The table is generated from
the compact final DEF by ``make OUTLINE=rsc_compact pin-table``.

.. include:: pins_rsc_compact.rst

The met5 straps keep the chip grid's width (1.6 um), pitch (27.2 um for each net) and
phase: 52 of ``vssd1`` centred at 46.24 + 27.2k um and 52 of ``vccd1`` at 59.84 + 27.2k
um (k = 0 to 51), from x 0 to 2,349.44 um. The block is placed, as release 2.0 is, at a
y offset that puts 46.24 um on a ``vssd1`` strap centre of the chip grid. A slot of
3.50 mm2 at 1.6:1 is about 1,479 um high, so the slot leaves 9 um of height to find that
phase. The chip grid must bring each rail to those straps, about 57 mA at 1.80 V for the
102.4 mW of the workload, with its own drop inside the chip's share of the limit. The
block's own share, measured from the straps, is 0.052% on ``vccd1`` and 0.036% on
``vssd1``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (recorded run of ``3182a11``)
     - Release 3.0
     - Release 2.0
   * - Power at 90.9 MHz, typical
     - 102.4 mW
     - 103.8 mW
   * - Static IR drop, ``vccd1`` and ``vssd1``
     - 0.943 mV (0.052%) and 0.640 mV (0.036%)
     - 0.917 mV and 0.918 mV (0.051%)
   * - Decap between the rails
     - 3,296.4 pF in 87,577 cells
     - 7,850.5 pF in 199,298 cells
   * - Clock insertion at ss, ``clk_pix`` and ``clk_fab`` (mean at the registers)
     - 3.400 ns and 1.694 ns
     - 3.828 ns and 1.579 ns
   * - Spare cells
     - 330 in 33 clusters
     - 380 in 38 clusters

The compact outline's 33 spare clusters form a grid of 9 by 3 at a pitch of about
210 um over the band's logic, clusters 00 to 26, with 27 to 29 round the output unit and
30 to 32 round the stepper, in the same kinds as release 2.0's. In release 3.0 all are
free. In the recorded run the logic spans x 254.4 to 2,079.8 um.

Release 3.1
-----------

Release 3.1 (``OUTLINE=rsc_compact_eco``) is release 3.0 with one functional change: with
``unmatched_interp`` set, an edge pixel that no template hits carries tag 0 in place of
tag 1 (*Ilhabela-RSC interface*, section Output choice). It is a metal-only ECO on
release 3.0's routed layout. Ports, pins, outline, LEF, placement, clock tree, fill,
decap, via4 and met5 are release 3.0's, so the integrator swaps the netlists, SPEF,
Liberty, constraints and GDS and keeps everything else. The standalone constraints can
name another register as the reference pin of a port budget, because the budgets take
the register whose clock arrives nearest the mean, and the new wires moved the arrivals
by a few picoseconds.

The change takes five spare cells: both ``nor2_2`` and the ``buf_4`` of cluster 16 for
lane 0, and both ``nor2_2`` of cluster 08 for lane 1. 325 spare cells are left for the
next ECO:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Kind
     - Left
   * - ``inv_2``, ``nand2_2``
     - 66 each, in all 33 clusters
   * - ``nor2_2``
     - 62, in every cluster but 08 and 16
   * - ``buf_4``
     - 32, in every cluster but 16
   * - ``mux2_2``, ``sdfrtp_1``, ``sdfxtp_1``
     - 33 each, in all 33 clusters

SRAM port 1
-----------

Port 1 of each SRAM is unused and tied off inside the block: ``csb1`` high, ``clk1``
low and ``addr1`` to zero, by tie cells beside each macro. The wires to the pins on the
macro's outer edge run through the 20 um margin between core and die, inside the
block's obstructions, and ``dout1`` is left open. The integrator has nothing to
connect.

Resets
------

Each domain has its own active-low reset, ``rst_pix_n`` and ``rst_fab_n``, which
asserts asynchronously and is released through a synchronizer of that domain. At power
on both must be asserted. Each must last at least 8 cycles of the slower clock (88.9 ns
with ``clk_pix`` at 11.0 ns, 320 ns at 25 MHz), and both clocks must run while either is
asserted and for 16 cycles of each clock after its release. Either reset may also be
asserted alone, in mid-traffic.

A reset of either domain starts a flush of the input FIFO, a four-phase handshake
between the two sides, and ``s_ready`` stays low until it is over. After a fabric
reset alone ``s_ready`` returns 10 or 11 ``clk_fab`` edges after the release with
``clk_pix`` at 11.0 ns (11 or 12 at 13.0 ns), and a crossing in silicon can add one
edge. While the pixel domain is in reset ``m_valid`` is low, and ``s_ready`` falls
within 4 ``clk_fab`` cycles. What each reset clears, and what the ports do during and
after it, is given in *Ilhabela-RSC interface*, section Resets. With ``scan_mode`` high
the reset pins drive the flip-flops directly, so that the tester controls them.

Scan
----

Full scan with eight chains, ``scan_in[i]`` to ``scan_out[i]``, stitched by location
after global placement. Every chain has one clock, so no chain crosses between the
clocks. The lengths are those of the recorded run.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Flip-flops
   * - 0
     - ``clk_fab``
     - 598
   * - 1 to 7
     - ``clk_pix``
     - 974 each

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Use
   * - Functional
     - 0
     - 0
     - Normal operation. ``scan_out`` is held low.
   * - Scan shift
     - 1
     - 1
     - The tester shifts at up to 25 MHz on both clocks. Every clock gate is open and
       every flip-flop takes its scan input.
   * - Capture
     - 1
     - 0
     - One functional clock edge. The SRAMs stay deselected and their read
       registers hold, so the macros never drive unknowns into the chains.

With ``scan_mode`` high every SRAM is deselected, so shifting never writes a line, the
reset synchronizers are bypassed so that the reset pins drive the flip-flops directly,
and the chain ends reach ``scan_out``. The ``unmatched_interp`` register
(``config_registers.cfg_unmatched_interp``) is an ordinary register of the RTL and is
stitched by location like the others. In the recorded run it lies in chain 4, between
``core.vfilter.coefficient[26]`` and ``core.vfilter.coefficient[19]``. The 76 spare
flip-flops are not on the chains. In the recorded run the chains were shifted through
end to end on the routed netlist (``make scan-sim``). No test patterns were generated.

Spare cells
-----------

Spare cells for metal-only fixes are placed after global placement in 38 clusters. Each
cluster holds two ``inv_2``, two ``nand2_2``, two ``nor2_2``, a ``mux2_2``, a
``buf_4``, an ``sdfrtp_1`` and an ``sdfxtp_1``, with every input on the cluster's tie
cell (data, scan data and scan enable low, reset high), 380 cells in all. The
flip-flops are clocked by the ``clk_pix`` tree. The gates and tie cells are under
dont_touch. Instance names are ``spare_NN_KIND``, where ``NN`` is the cluster.

Clusters 00 to 31 form an even grid of 8 by 4 over the band. Along the band the grid
spans the logic, from the 2nd to the 98th percentile of the registers' x, so that the
clusters sit among the registers. Clusters 32 to 34 stand 30 um from the centre of the
output unit's cells, and 35 to 37 from the centre of the stepper's. Both rules follow
where placement puts the logic, so the points move from one layout to the next. In the
recorded run the logic spans x 357.1 to 2,056.8 um, and the points are:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Clusters
     - Placed round (um)
   * - 00 to 31
     - x = 463.3, 675.8, 888.2, 1,100.7, 1,313.2, 1,525.6, 1,738.1 and 1,950.6, at
       y = 561.3, 775.5, 989.8 and 1,204.0, west to east and then south to north.
   * - 32 to 34
     - The output unit: (2,053.3, 884.2), (2,008.3, 910.2), (2,008.3, 858.2).
   * - 35 to 37
     - The stepper: (1,003.0, 684.5), (958.0, 710.4), (958.0, 658.5).

Detailed placement moves each cell to a legal site near its cluster's point.

Release 2.0 is a new layout without an ECO, so none of its spare cells is used. All 380
are left: 76 each of ``inv_2``, ``nand2_2`` and ``nor2_2``, and 38 each of
``mux2_2``, ``buf_4``, ``sdfrtp_1`` and ``sdfxtp_1``, in all 38 clusters.

Tie-offs
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - In functional use
   * - ``scan_mode``, ``scan_en``
     - Tied low (*Ilhabela-RSC interface*, section Ports).
   * - ``scan_in[7:0]``
     - Tied to a constant when the chains are not brought out. Their value does not
       matter in functional mode.
   * - ``scan_out[7:0]``
     - May be left open. They are low in functional mode.
   * - ``st_*``
     - May be left open if the firmware does not read them.
   * - ``m_ready``
     - Driven by the halftoner. Holding it low stops the output without loss.

Not judged here
---------------

- The chip grid's own share of the IR drop, and dynamic drop.
- SRAM timing and power beyond the macro's typical view, which is derated instead.
- The timing models leave out exceptions with ``-to``, here the bounds and hold
  exceptions between the two clocks, so they can be tighter than the block.
- Test patterns and fault coverage. Only the chains' shift was simulated.
- Hold after global routing has no limit. It is compared with extraction at the fast
  corner for the record only (see the *Ilhabela-RSC correlation record*).
