Ilhabela-RSC integration notes
==============================

``rsc`` is a hard block of 2,794.26 by 1,752.64 um with six line-buffer SRAMs in two
rows of three and all logic in the band between them. Signals use met1 to met4 only,
and the block's met5 straps are segments of the chip grid. The stream from the strip
DMA enters on the west edge and the halftoner interface leaves on the east edge. This
document gives what the chip team needs to place, supply, clock, reset and test the
block. The behaviour at the ports is in *Ilhabela-RSC interface*, and the reasons
behind the figures are in *Ilhabela-RSC specification*.

These notes describe release 2.0. It has release 1.1's function, ports, outline and
pins, and runs ``clk_pix`` at 11.0 ns (90.9 MHz) instead of 13.0 ns, for an engine of
65 pages per minute. It is a new synthesis and layout, not an ECO. Figures measured on
a layout (clock insertion delay and skew, IR drop, decap, power, scan chain lengths and
spare cells) are still release 1.1's and are marked as such. They come from release
1.1's sign-off run (*Release 1.1 ECO* in the run records) or from the closing run of
release 1.0's layout, which that ECO left unchanged below metal, and release 2.0's
sign-off run will replace them.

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
table generated from release 1.1's hand-off LEF (``tests/cases/release_1_1_pins.tsv``)
and fails on any difference.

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

Insertion delay and skew are measured by ``flow/clock_report.tcl`` at every register
and SRAM clock pin, with the extracted parasitics of each corner, as late rising-edge
arrivals after the clock pin. Shift mode gives the same figures. The table below gives
release 1.1's figures, which release 2.0's new clock tree will change. Its ``clk_pix``
registers include the 76 spare flip-flops, which take the earliest arrivals (without
them the skew at ss_100C_1v60 is 0.276 ns).

.. list-table:: Clock insertion delay and skew of release 1.1
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Clock
     - Corner
     - Registers, min to max (mean)
     - Registers, skew
     - SRAM clock pins, min to max
   * - clk_pix
     - ss_100C_1v60
     - 3.080 to 3.428 ns (3.297)
     - 0.348 ns
     - 3.152 to 3.268 ns
   * - clk_pix
     - tt_025C_1v80
     - 1.709 to 1.881 ns (1.817)
     - 0.172 ns
     - 1.751 to 1.807 ns
   * - clk_pix
     - ff_n40C_1v95
     - 1.145 to 1.252 ns (1.214)
     - 0.106 ns
     - 1.175 to 1.210 ns
   * - clk_fab
     - ss_100C_1v60
     - 1.567 to 1.609 ns (1.598)
     - 0.042 ns
     - none
   * - clk_fab
     - tt_025C_1v80
     - 0.879 to 0.907 ns (0.900)
     - 0.028 ns
     - none
   * - clk_fab
     - ff_n40C_1v95
     - 0.594 to 0.615 ns (0.610)
     - 0.021 ns
     - none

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
must not exceed the chip's limit. Release 1.1's own drop was 0.049% (0.883 mV) on each
rail, worst at the SRAMs, which leaves nearly all of the 2% to the chip's grid. The
chip grid's own share was not analysed here.

Decap fills every free gap of three sites or more. In release 1.1 that is 199,949 cells
with 7,900 pF between ``vccd1`` and ``vssd1``, from the kit's cell netlists simulated
at 1.8 V and 1 MHz. Release 1.1's power at the workload run, at the typical corner and
with ``clk_pix`` at 13.0 ns, is 95.9 mW, of which 61.0 mW in the SRAMs. The SRAM
figures rest on their typical Liberty and the 8 mW each that the specification assumes,
so power and IR drop are estimates.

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
clocks. The lengths below are release 1.1's.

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
and the chain ends reach ``scan_out``. In release 1.1 the ``unmatched_interp`` register
is the spare flip-flop ``spare_11_flop_reset``, which the ECO wired into chain 4 between
``core.lanes[1].segment.gradient_x_third[8]`` and
``core.lanes[1].segment.gradient_x_size[2]``. That chain grew from 973 to 974
flip-flops, and the other 75 spare flip-flops are not on the chains. In release 2.0 the
register is synthesized from the RTL with the others and stitched by location. Release
1.1's chains were shifted through end to end on the routed netlist (``make scan-sim``).
No test patterns were generated.

Spare cells
-----------

Spare cells for metal-only fixes are placed after global placement in 38 clusters. Each
cluster holds two ``inv_2``, two ``nand2_2``, two ``nor2_2``, a ``mux2_2``, a
``buf_4``, an ``sdfrtp_1`` and an ``sdfxtp_1``, with every input on the cluster's tie
cell (data, scan data and scan enable low, reset high), 380 cells in all. The
flip-flops are clocked by the ``clk_pix`` tree. The gates and tie cells are under
dont_touch. Instance names are ``spare_NN_KIND``, where ``NN`` is the cluster. The
points below are release 1.1's, and those round the output unit and the stepper follow
where placement puts those units.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Clusters
     - Placed round (um)
   * - 00 to 31
     - An even grid over the logic band: x = 192.4, 536.6, 880.9, 1,225.1, 1,569.4,
       1,913.6, 2,257.9 and 2,602.1, at y = 561.3, 775.5, 989.8 and 1,204.0, west to
       east and then south to north.
   * - 32 to 34
     - The output unit: (2,063.5, 855.2), (2,018.5, 881.2), (2,018.5, 829.2).
   * - 35 to 37
     - The stepper: (1,084.1, 696.7), (1,039.1, 722.6), (1,039.1, 670.7).

Detailed placement moves each cell to a legal site near its cluster's point.

In release 1.1 the ECO used ten spare cells and left 370, as the tables below give.
Release 2.0 is a new layout without an ECO, so none of its spare cells is used yet.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Cells
     - Use in release 1.1
   * - ``spare_11_flop_reset``, ``spare_11_mux2``, ``spare_11_buf``
     - The ``unmatched_interp`` register on the pixel reset, its load mux on the
       thresholds write, and a buffer that drives it to the lanes.
   * - ``spare_13_inv_a``
     - The complement of ``unmatched_interp`` for both lanes.
   * - ``spare_13_nor2_a``, ``spare_13_nor2_b``, ``spare_13_inv_b``
     - Lane 0's edge flag masked for unmatched pixels, in both polarities.
   * - ``spare_34_nor2_a``, ``spare_34_nor2_b``, ``spare_34_buf``
     - Lane 1's masked edge flag, buffered to its pins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - Placed
     - Used
     - Left
   * - ``inv_2``
     - 76
     - 2
     - 74
   * - ``nand2_2``
     - 76
     - 0
     - 76
   * - ``nor2_2``
     - 76
     - 4
     - 72
   * - ``mux2_2``
     - 38
     - 1
     - 37
   * - ``buf_4``
     - 38
     - 2
     - 36
   * - ``sdfrtp_1``
     - 38
     - 1
     - 37
   * - ``sdfxtp_1``
     - 38
     - 0
     - 38

In release 1.1, clusters 12 in the band, 32 and 33 at the output unit and 35 to 37 at
the stepper are still whole.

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
- Hold after global routing is not correlated with extraction at the fast corner,
  because the estimate there uses the slow corner's extraction rules (see the
  *Ilhabela-RSC correlation record*).
