Ilhabela-RSC integration notes
==============================

``rsc`` is a hard block with six line-buffer SRAMs in two rows of three and all logic in
the band between them. Signals use met1 to met4 only, and the block's met5 straps are
segments of the chip grid. The stream from the strip DMA enters on the west edge and the
halftoner interface leaves on the east edge. This document gives what the chip team
needs to place, supply, clock, reset and test the block. The behaviour at the ports is in
*Ilhabela-RSC interface*, and the reasons behind the figures are in *Ilhabela-RSC
specification*.

These notes describe release 4.0 on the 46% outline of 2,794.26 by 1,752.64 um,
section Compact outline gives what differs on the compact outline of 2,349.44 by
1,469.76 um, section Narrow derivative gives release 5.0's derivative for strips of
at most 1,024 pixels on its own outline of 2,386.24 by 1,469.76 um, and section The
10.0 ns grade gives release 6.0, which replaces release 4.0 on the 46% outline. Release 4.0 has release 3.1's function and ports, runs ``clk_pix`` at
11.0 ns (90.9 MHz), and draws less power through 56 more clock gates, 121 in all. Each
SRAM's clock is gated by its select, each FIFO entry's by its write, each line-buffer
read register's by its read flag, and the held registers' by the union of their loads
(*Ilhabela-RSC specification*, section Power). It is a new synthesis and layout on both
outlines, not an ECO. Figures measured on the layout (clock insertion delay and skew,
decap, scan chain lengths, spare cells, power and IR drop) come from release 4.0's
recorded sign-off run, of commit ``0c822ca`` (run record *Release 4.0 signed off*),
which ended in SIGNOFF PASS on both outlines.

Replacing releases 2.0, 3.0 and 3.1
-----------------------------------

Release 4.0 on the 46% outline drops in where release 2.0 was placed, and on the compact
outline where release 3.0 or 3.1 was placed. Each keeps the outline of the release that
it replaces, and every signal pin and every met5 supply strap in position, layer, side
and order. Its LEF equals that release's LEF except for the pins' antenna areas, which
follow the new routing. ``make pins-check`` compares the outline and every pin shape in
the hand-off LEF with the outline's pin table and fails on any difference. In the
recorded run the outline and all 89 pins matched on both outlines, in 462 shapes on the
46% outline and 399 on the compact one.

The ports are unchanged, and the function is release 3.1's. With ``unmatched_interp``
set, an edge pixel that no template hits leaves with tag 0 in place of tag 1, so that
the halftoner screens its interpolated value as contone (*Ilhabela-RSC interface*,
section Output pixels). A chip that replaces release 2.0 or 3.0 therefore sees that one
change, and a chip that replaces release 3.1 sees none. With the bit clear every output
equals that of releases 2.0 and 3.0. The latency stays 10 ``clk_pix`` cycles on both
paths (110 ns at 11.0 ns), and the port budgets and the minimum reset length are
unchanged.

The integrator swaps the views listed below and keeps the block's placement and the
chip's wiring to its pins. The chip is then timed again with the new Liberty and SPEF,
and its clock tree is balanced against the new insertion delays, which sections Clocks
and budgets and Compact outline give with their change from the earlier releases. After
a scan test both resets must be applied before the block is used again, because shift
and capture leave the FIFOs, the window and every state machine holding the chains'
data (*Ilhabela-RSC specification*, section Test).

Views
-----

``make handoff`` builds every view from a clean checkout and the installed tools, after
the stages that it needs, into ``build/rsc_lp/handoff``, and ``make
OUTLINE=rsc_lp_compact handoff`` does the same for the compact outline into
``build/rsc_lp_compact/handoff``. The LEF, Liberty and SDC are also committed, under
``handoff/rsc_lp`` and ``handoff/rsc_lp_compact``, with the set-up files that both
outlines share under ``handoff/tech``. Sign-off checks that the views just built equal
the committed ones. The same layout gives the same bytes in every view, and each
folder's ``manifest.tsv`` lists each view with its size and SHA-256 for the release
notes.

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
     - ``tech/`` (committed once, in ``handoff/tech``)
     - Cell list, routing layers, layer RC at each corner and stage margins, as the
       technology set-up writes them.

Each timing model is written in a session of its own, with one corner's cells and
parasitics loaded, so that no other corner's delays reach it. The model writer leaves
out exceptions with ``-to``, here the bounds and hold exceptions between the two clocks,
so the models can be tighter than the block.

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
chip's tree must balance against the insertion delays below. The ``st_*`` outputs are
quasi-static and take the halftoner's budget only because their reader is not
specified.

Insertion delay and skew are measured by ``flow/clock_report.tcl`` at every register,
spare flip-flop and SRAM clock pin, with the extracted parasitics of each corner, as
late rising-edge arrivals after the clock pin. The registers behind the clock gates
count among the registers, and the report counts the 68 spare flip-flops apart from
them. Each SRAM's ``clk0`` hangs behind its own clock gate, whose clock pin is on the
register tree, so the SRAM figures include the gate. The table gives the recorded run
of ``0c822ca``, and shift mode gives the same figures.

.. list-table:: Clock insertion delay and skew of release 4.0 on the 46% outline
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
     - 3.595 to 3.822 ns (3.716)
     - 0.226 ns
     - 3.583 to 3.798 ns
     - 3.571 to 3.684 ns
   * - clk_pix
     - tt_025C_1v80
     - 1.984 to 2.110 ns (2.044)
     - 0.126 ns
     - 1.977 to 2.094 ns
     - 1.933 to 2.019 ns
   * - clk_pix
     - ff_n40C_1v95
     - 1.317 to 1.409 ns (1.361)
     - 0.091 ns
     - 1.316 to 1.395 ns
     - 1.276 to 1.345 ns
   * - clk_fab
     - ss_100C_1v60
     - 2.109 to 2.249 ns (2.199)
     - 0.141 ns
     - none
     - none
   * - clk_fab
     - tt_025C_1v80
     - 1.158 to 1.229 ns (1.201)
     - 0.071 ns
     - none
     - none
   * - clk_fab
     - ff_n40C_1v95
     - 0.774 to 0.823 ns (0.802)
     - 0.049 ns
     - none
     - none

Over all ``clk_pix`` sinks, spares and SRAMs included, the skew is 0.251 ns at
ss_100C_1v60, 0.177 ns at tt_025C_1v80 and 0.133 ns at ff_n40C_1v95, against 0.226,
0.126 and 0.091 ns for the registers alone. The SRAM clock pins arrive up to 24 ps ahead
of the earliest register at the slow corner, and the spare flip-flops up to 12 ps. The
report fails at the slow corner on a clock whose skew over all its sinks exceeds 0.30 ns
or whose latest arrival exceeds 4.4 ns.

Against release 2.0 (its recorded run of ``7d5f180``) the mean arrival at the registers
at ss_100C_1v60 is 0.112 ns earlier on ``clk_pix`` (3.716 against 3.828 ns) and 0.620 ns
later on ``clk_fab`` (2.199 against 1.579 ns). On ``clk_fab``, 528 of the 598 registers
are now FIFO entries behind their write gates.

Paths through the SRAMs are timed from the macro's only view, which is typical, with
twice the cells' derate (0.90 early, 1.10 late, against 0.95 and 1.05). Every SRAM read
and address path is therefore an estimate, at every corner. In the recorded run the
block's worst functional setup slack at ss_100C_1v60 was 1.877 ns on the 46% outline and
1.533 ns on the compact one, and its worst hold slack at ff_n40C_1v95 was 0.085 and
0.081 ns.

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
final layout's extracted wires at the typical corner (tt_025C_1v80). The IR-drop check
takes that power, each SRAM at its typical Liberty power plus the 8 mW that the
specification assumes, and feeds each rail over the block's met5 straps. The supply
current is the power over 1.80 V, and it flows in on ``vccd1`` and out on ``vssd1``.
The table gives both outlines in the recorded run of ``0c822ca``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (sign-off, recorded run)
     - 46% outline
     - Compact outline
   * - Power at 90.9 MHz
     - 92.15 mW
     - 90.46 mW
   * - Internal, switching, leakage
     - 30.36, 13.68 and 0.11 mW, with the SRAMs' Liberty power
     - 29.52, 12.84 and 0.11 mW
   * - Clock network, registers, other logic
     - 10.05, 13.87 and 9.73 mW
     - 8.99, 13.85 and 9.13 mW
   * - SRAMs
     - 58.50 mW: 1.75 mW each by Liberty, plus 8 mW each
     - 58.48 mW: 1.75 mW each by Liberty, plus 8 mW each
   * - Supply current on each rail
     - 51.2 mA
     - 50.3 mA
   * - Static IR drop, ``vccd1``
     - 0.882 mV, 0.049%, worst at an SRAM
     - 0.906 mV, 0.050%, worst at an SRAM
   * - Static IR drop, ``vssd1``
     - 0.881 mV, 0.049%, worst at an SRAM
     - 0.615 mV, 0.034%, worst at an SRAM
   * - Decap between the rails
     - 7,877.7 pF in 199,962 cells
     - 3,279.6 pF in 87,529 cells

All 150,356 pins on the 46% outline and 150,182 on the compact one were annotated. The
specification's limits (section Power) are 93.5 mW on the 46% outline and 92.0 mW on the
compact one, at least 10% under the releases that each replaces. The worst standard
cell drops 0.125 mV on the 46% outline and 0.160 mV on the compact one.

The worst drop is at the SRAMs, and it depends on where their current enters their
supply rings, which their LEF doesn't say. For release 2.0, drawn evenly round each ring
instead of at its met4 sides, it came to about 5.3 mV (0.29%) (run record *Power and IR
drop by sign-off at 11.0 ns*). Either way the block leaves most of the 2% to the chip's
grid. The SRAM figures rest on their typical Liberty and the 8 mW each, so
power and IR drop are estimates.

Decap fills every free gap of three sites or more, and its capacitance comes from the
kit's cell netlists simulated at 1.8 V and 1 MHz.

The table sets these figures beside those of the releases that release 4.0 replaces,
each from its own recorded sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 4.0, 46% outline
     - Release 2.0 (run of ``7d5f180``)
     - Release 4.0, compact outline
     - Release 3.1 (run of ``e79038e``)
   * - Power at 90.9 MHz
     - 92.15 mW
     - 103.79 mW
     - 90.46 mW
     - 102.42 mW
   * - Supply current on each rail
     - 51.2 mA
     - 57.7 mA
     - 50.3 mA
     - 56.9 mA
   * - Static IR drop, ``vccd1`` and ``vssd1``
     - 0.882 and 0.881 mV
     - 0.917 and 0.918 mV
     - 0.906 and 0.615 mV
     - 0.943 and 0.640 mV

The power is 11.2% under release 2.0's on the 46% outline and 11.7% under release 3.1's
on the compact one.

Compact outline
---------------

Release 4.0 on the compact outline (``OUTLINE=rsc_lp_compact``) is the same block on
release 3.0's die of 2,349.44 by 1,469.76 um (3.453 mm2, 1.599:1), for a slot of at most
3.50 mm2. Its function, ports, latency, budgets, clocks, resets, scan chains and
tie-offs are those of the 46% outline, and so are this document's sections on them. Its
views are built into ``build/rsc_lp_compact/handoff``, and the LEF, Liberty and SDC are
committed in ``handoff/rsc_lp_compact``. It replaces release 3.0 or 3.1 and is not a
drop-in for release 2.0, since the outline, pin positions and supply straps differ.

Pins keep release 1.1's names, layers, sides, order and spacing, moved 141.44 um down
with the band, and the east pins stand at x 2,349.44 um. The table is generated from
the compact final DEF by ``make OUTLINE=rsc_lp_compact pin-table``.

.. include:: pins_rsc_compact.rst

The met5 straps keep the chip grid's width (1.6 um), pitch (27.2 um for each net) and
phase: 52 of ``vssd1`` centred at 46.24 + 27.2k um and 52 of ``vccd1`` at 59.84 + 27.2k
um (k = 0 to 51), from x 0 to 2,349.44 um. The block is placed, as on the 46% outline,
at a y offset that puts 46.24 um on a ``vssd1`` strap centre of the chip grid. A slot of
3.50 mm2 at 1.6:1 is about 1,479 um high, so the slot leaves 9 um of height to find that
phase. The chip grid must bring each rail to those straps, 50.3 mA at 1.80 V for the
90.46 mW of the workload in the recorded run (section Power), with its own drop inside
the chip's share of the limit. The block's own share, measured from the straps, is
0.050% on ``vccd1`` and 0.034% on ``vssd1``.

The compact outline's clock trees give the figures below in the recorded run of
``0c822ca``, in both modes, with 66 spare flip-flops.

.. list-table:: Clock insertion delay and skew of release 4.0 on the compact outline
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
     - 3.683 to 3.923 ns (3.809)
     - 0.240 ns
     - 3.716 to 3.891 ns
     - 3.630 to 3.824 ns
   * - clk_pix
     - tt_025C_1v80
     - 1.977 to 2.138 ns (2.078)
     - 0.161 ns
     - 2.046 to 2.118 ns
     - 1.966 to 2.057 ns
   * - clk_pix
     - ff_n40C_1v95
     - 1.296 to 1.413 ns (1.375)
     - 0.118 ns
     - 1.362 to 1.402 ns
     - 1.295 to 1.348 ns
   * - clk_fab
     - ss_100C_1v60
     - 2.001 to 2.130 ns (2.082)
     - 0.129 ns
     - none
     - none
   * - clk_fab
     - tt_025C_1v80
     - 1.094 to 1.153 ns (1.129)
     - 0.059 ns
     - none
     - none
   * - clk_fab
     - ff_n40C_1v95
     - 0.727 to 0.764 ns (0.748)
     - 0.036 ns
     - none
     - none

Over all ``clk_pix`` sinks the skew is 0.293 ns at ss_100C_1v60, 0.172 ns at
tt_025C_1v80 and 0.118 ns at ff_n40C_1v95, and the SRAM clock pins arrive up to 53 ps
ahead of the earliest register at the slow corner. Against releases 3.0 and 3.1, whose
ECO kept release 3.0's tree (recorded run of ``3182a11``), the mean arrival at the
registers at ss_100C_1v60 is 0.409 ns later on ``clk_pix`` (3.809 against 3.400 ns) and
0.388 ns later on ``clk_fab`` (2.082 against 1.694 ns).

The compact outline has 33 spare clusters, 330 cells. Clusters 00 to 26 form a grid of 9
by 3 over the band's logic, which spans x 255.1 to 2,089.4 um in the recorded run, and
27 to 29 stand round the output unit and 30 to 32 round the stepper.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Clusters
     - Placed round (um)
   * - 00 to 26
     - x = 357.0, 560.8, 764.6, 968.5, 1,172.3, 1,376.1, 1,579.9, 1,783.7 and
       1,987.5, at y = 549.9, 741.2 and 932.5, west to east and then south to north.
   * - 27 to 29
     - The output unit: (2,082.1, 706.2), (2,037.1, 732.2), (2,037.1, 680.3).
   * - 30 to 32
     - The stepper: (808.5, 579.2), (763.5, 605.2), (763.5, 553.2).

All 330 are free: 66 each of ``inv_2``, ``nand2_2`` and ``nor2_2``, and 33 each of
``mux2_2``, ``buf_4``, ``sdfrtp_1`` and ``sdfxtp_1``.

Release 4.0 has release 3.1's function in its RTL, so the tag change is synthesized with
the rest of the logic and uses no spare cell. Release 3.1 was a metal-only ECO on
release 3.0's layout that took five of its spare cells, and that use does not carry
over to release 4.0's new layout.

The 10.0 ns grade
-----------------

Release 6.0 (``OUTLINE=rsc_fast``) is release 4.0's block closed at a ``clk_pix`` period
of 10.0 ns (100 MHz), for an engine of 71 pages per minute at 1200 dpi, counted as
release 1.1 was sized, with 24.5% of the need left for the strip DMA and the engine
(*Ilhabela-RSC specification*, section The 10.0 ns grade). It drops in where release 4.0
was placed on the 46% outline. The outline, every pin in position, layer, side and
order, and the met5 straps are release 4.0's, and ``make OUTLINE=rsc_fast pins-check``
compares the hand-off LEF with a table made from release 4.0's committed LEF. In the
recorded run the outline and all 89 pins in 462 shapes matched. The function, ports,
port budgets in ns, resets, scan chains, tie-offs and latency of 10 ``clk_pix`` cycles
(100 ns at 10.0 ns) are release 4.0's, and so are this document's sections on them. The
halftoner's budget of 5.2 ns now leaves 4.5 ns inside the block, and the minimum reset
length stays 88.9 ns because ``clk_fab`` is still the slower clock.

The integrator swaps the views of ``build/rsc_fast/handoff`` (the LEF, Liberty and SDC
are committed in ``handoff/rsc_fast``) for those of ``rsc_lp``, times the chip again and
balances its tree against the insertion delays below. Each level names its SPEF files
by corner, so ``rsc_fast.spef`` in every level's folder holds the ff_n40C_1v95
parasitics and not release 6.0's. The chip grid must bring each rail 53.0 mA at 1.80 V
for the 95.44 mW of the 10.0 ns workload in the recorded run. The block's own share of
the drop, measured from the straps, is 0.050% on each rail.

Each SRAM's clock gate stands in front of its macro's ``clk0``, and the clock trees give
the figures below in the recorded run of release 6.0, in both modes, with 84 spare
flip-flops.

.. list-table:: Clock insertion delay and skew of release 6.0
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
     - 3.409 to 3.683 ns (3.528)
     - 0.274 ns
     - 3.422 to 3.577 ns
     - 3.498 to 3.585 ns
   * - clk_pix
     - tt_025C_1v80
     - 1.882 to 2.019 ns (1.944)
     - 0.137 ns
     - 1.894 to 1.983 ns
     - 1.926 to 1.958 ns
   * - clk_pix
     - ff_n40C_1v95
     - 1.251 to 1.348 ns (1.297)
     - 0.097 ns
     - 1.265 to 1.329 ns
     - 1.272 to 1.303 ns
   * - clk_fab
     - ss_100C_1v60
     - 1.973 to 2.111 ns
     - 0.138 ns
     -
     -

Narrow derivative
-----------------

Release 5.0's narrow derivative (``OUTLINE=rsc_narrow``) is the block for strips of at
most 1,024 source pixels, with six ``sky130_sram_1kbyte_1rw1r_32x256_8`` line buffers on
its own die of 2,386.24 by 1,469.76 um (3.507 mm2, 1.624:1). Its ports, budgets, clocks,
resets, scan chains, tie-offs and latency are those of release 4.0, and so are this
document's sections on them, but a frame wider than 1,024 pixels is malformed
(*Ilhabela-RSC interface*, section Narrow derivative). It replaces no earlier release:
its outline, pin positions and supply straps are its own. Its views are built into
``build/rsc_narrow/handoff``, and the LEF, Liberty and SDC are committed in
``handoff/rsc_narrow``.

At 11.0 ns the block sustains 65 pages per minute at 1200 dpi in strips of 1,024
pixels, counted as release 1.1 was sized, with 23% of the need left for the strip DMA
and the engine (*Ilhabela-RSC specification*, section Throughput of the derivative).
The strip DMA must cut each strip into frames of at most 4,096 lines.

Pins keep release 1.1's names, layers, sides, order and spacing, moved 145.52 um down
with the band, whose middle lies at y 737.12 um, and the east pins stand at
x 2,386.24 um. The table is generated from the narrow final DEF by ``make
OUTLINE=rsc_narrow pin-table``, and ``make OUTLINE=rsc_narrow pins-check`` holds the LEF
to ``flow/pins_rsc_narrow.tsv``.

.. include:: pins_rsc_narrow.rst

The met5 straps keep the chip grid's width (1.6 um) and pitch (27.2 um for each net),
but not release 4.0's phase, because the narrow die's bottom margin is 24.48 um where
release 4.0's is 32.64 um. There are 52 of ``vssd1`` centred at 38.08 + 27.2k um and 52
of ``vccd1`` at 51.68 + 27.2k um (k = 0 to 51), from x 0 to 2,386.24 um. The block is
placed at a y offset that puts 38.08 um on a ``vssd1`` strap centre of the chip grid,
which is 10.88 um mod 27.2 in block coordinates, against 19.04 um for release 4.0. The
chip grid must bring each rail to those straps, 48.2 mA at 1.80 V for the 86.68 mW of
the narrow workload in the recorded run, with its own drop inside
the chip's share of the limit. The block's own share, measured from the straps, is
0.045% on ``vccd1`` and 0.047% on ``vssd1``.

Each SRAM's clock gate stands in front of its macro's ``clk0``, 14 to 19 um from the
pin. The narrow outline's clock trees give the figures below in the recorded run of
release 5.0, in both modes, with 66 spare flip-flops.

.. list-table:: Clock insertion delay and skew of release 5.0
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
     - 3.941 to 4.179 ns (4.061)
     - 0.238 ns
     - 3.952 to 4.128 ns
     - 3.887 to 4.051 ns
   * - clk_pix
     - tt_025C_1v80
     - 2.152 to 2.283 ns (2.222)
     - 0.131 ns
     - 2.173 to 2.272 ns
     - 2.103 to 2.193 ns
   * - clk_pix
     - ff_n40C_1v95
     - 1.425 to 1.518 ns (1.475)
     - 0.092 ns
     - 1.449 to 1.512 ns
     - 1.386 to 1.445 ns
   * - clk_fab
     - ss_100C_1v60
     - 2.009 to 2.113 ns (2.083)
     - 0.104 ns
     - none
     - none
   * - clk_fab
     - tt_025C_1v80
     - 1.100 to 1.150 ns (1.137)
     - 0.050 ns
     - none
     - none
   * - clk_fab
     - ff_n40C_1v95
     - 0.733 to 0.767 ns (0.756)
     - 0.033 ns
     - none
     - none

Over all ``clk_pix`` sinks the skew is 0.292 ns at ss_100C_1v60, 0.180 ns at
tt_025C_1v80 and 0.132 ns at ff_n40C_1v95, within the clock report's limit of 0.30 ns,
and the SRAM clock pins arrive up to 54 ps ahead of the earliest register at the slow
corner. The mean arrival at the registers at ss_100C_1v60 is 4.061 ns on ``clk_pix`` and
2.083 ns on ``clk_fab``.

The narrow outline has 33 spare clusters, 330 cells, at the points that *Ilhabela-RSC
flow*, section Spare cells, lists: a grid of 9 by 3 over the band's logic, three round
the output unit and three round the stepper. All 330 are free.

SRAM port 1
-----------

Port 1 of each SRAM is unused and tied off inside the block: ``csb1`` high, ``clk1``
low and ``addr1`` to zero, by tie cells beside each macro. The wires to the pins on the
macro's outer edge run through the 20 um margin between core and die, inside the
block's obstructions, and ``dout1`` is left open. The integrator has nothing to
connect.

Resets
------

Each domain has its own active-low reset, ``rst_pix_n`` and ``rst_fab_n``, which asserts
asynchronously and is released through a synchronizer of that domain. At power on both
must be asserted. Each must last at least 8 cycles of the slower clock (88.9 ns with
``clk_pix`` at 11.0 ns, 320 ns at 25 MHz). Both clocks must run while either reset is
asserted and for 24 cycles of the slower clock after its release. Either reset may also
be asserted alone, in mid-traffic. An engine slower than 65 pages per minute runs the
block on a longer ``clk_pix`` period, and the minimum length and the run-on then follow
the slower clock (104 ns and 312 ns with ``clk_pix`` at 13.0 ns).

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
clocks. The lengths are those of the recorded run, and both outlines have the same.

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

All 121 clock gates are ``sdlclkp`` cells with their test enable on ``scan_en``, so
every flip-flop behind a gate stays on its chain and shifts. The chain trace of the
final netlist fails on a gate whose test enable does not come from ``scan_en``, and in
the recorded run it found all 121 on ``scan_en`` on both outlines.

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
     - The tester shifts at up to 25 MHz on both clocks. Every clock gate is open,
       every flip-flop takes its scan input, and the SRAMs see the clock but stay
       deselected.
   * - Capture
     - 1
     - 0
     - One functional clock edge. The SRAMs stay deselected, their gates and the
       read registers' gates are shut, and the read registers hold, so the macros
       never drive unknowns into the chains. The other gates follow their functional
       enables.

With ``scan_mode`` high every SRAM is deselected, so shifting never writes a line, the
reset synchronizers are bypassed so that the reset pins drive the flip-flops directly,
and the chain ends reach ``scan_out``. The line buffers keep their contents through a
test, but the FIFOs, the window and every state machine hold the chains' data, so both
resets must be applied after a test before the block is used again. The
``unmatched_interp`` register (``config_registers.cfg_unmatched_interp``) is an ordinary
register and is stitched by location like the others. The spare flip-flops, 68 on the
46% outline and 66 on the compact one, are not on the chains. In the recorded run the
chains were shifted through end to end on the routed netlist of each outline (``make
scan-sim``). No test patterns were generated.

Spare cells
-----------

Spare cells for metal-only fixes are placed after global placement in clusters. Each
cluster holds two ``inv_2``, two ``nand2_2``, two ``nor2_2``, a ``mux2_2``, a
``buf_4``, an ``sdfrtp_1`` and an ``sdfxtp_1``, with every input on the cluster's tie
cell (data, scan data and scan enable low, reset high). The flip-flops are clocked by
the ``clk_pix`` tree, since a metal-only ECO cannot add a clock tree. The gates and tie
cells are under dont_touch. Instance names are ``spare_NN_KIND``, where ``NN`` is the
cluster.

The clusters form an even grid over the band at a pitch of about 210 um. Along the band
the grid spans the logic, from the 2nd to the 98th percentile of the registers' x, so
that the clusters sit among the registers. Three more clusters stand 30 um from the
centre of the output unit's cells, and three from the centre of the stepper's. Both
rules follow where placement puts the logic, so the number of grid columns and the
points move from one layout to the next. In the recorded run the logic on the 46%
outline spans x 540.9 to 2,081.7 um, which gives a grid of 7 by 4 and 34 clusters, 340
cells, at these points:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Clusters
     - Placed round (um)
   * - 00 to 27
     - x = 651.0, 871.1, 1,091.2, 1,311.3, 1,531.4, 1,751.5 and 1,971.6, at
       y = 561.3, 775.5, 989.8 and 1,204.0, west to east and then south to north.
   * - 28 to 30
     - The output unit: (2,071.1, 933.4), (2,026.1, 959.4), (2,026.1, 907.5).
   * - 31 to 33
     - The stepper: (1,124.6, 1,043.8), (1,079.6, 1,069.8), (1,079.6, 1,017.8).

Detailed placement moves each cell to a legal site near its cluster's point.

Release 4.0 is a new layout without an ECO, so none of its spare cells is used. All 340
are left: 68 each of ``inv_2``, ``nand2_2`` and ``nor2_2``, and 34 each of ``mux2_2``,
``buf_4``, ``sdfrtp_1`` and ``sdfxtp_1``, in all 34 clusters.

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
