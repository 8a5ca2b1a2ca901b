Ilhabela-RSC integration notes
==============================

``rsc`` is a hard block of 2,782.30 by 1,739.04 um with six line-buffer SRAMs in two
rows of three and all logic in the band between them. Signals use met1 to met4 only,
and the block's met5 straps are segments of the chip grid. The stream from the strip
DMA enters on the west edge and the halftoner interface leaves on the east edge. This
document gives what the chip team needs to place, supply, clock, reset and test the
block. The behaviour at the ports is in *Ilhabela-RSC interface*, and the reasons
behind the figures are in *Ilhabela-RSC specification*. Layout figures are from the
run of commit ``daca35c``.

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

Every pin is on met3. The pins stand in windows of the band between the macro rows,
which runs from 449.18 to 1,302.50 um, with a 120 um window at its mid-height.

.. list-table::
   :header-rows: 1
   :widths: 38 12 24 26

   * - Ports
     - Edge
     - y (um)
     - Clock
   * - ``scan_in[7:0]``, ``scan_en``, ``scan_mode``
     - west
     - 449.18 to 815.84
     - both
   * - ``clk_pix``, ``rst_pix_n``, ``st_*``
     - west
     - 815.84 to 935.84
     - clk_pix
   * - ``s_data[31:0]``, ``s_valid``, ``s_last``, ``s_ready``, ``clk_fab``,
       ``rst_fab_n``
     - west
     - 935.84 to 1,302.50
     - clk_fab
   * - ``scan_out[7:0]``
     - east
     - 449.18 to 815.84
     - both
   * - ``m_data[15:0]``, ``m_tag[3:0]``, ``m_keep[1:0]``, ``m_valid``, ``m_last``,
       ``m_frame_last``, ``m_ready``
     - east
     - 815.84 to 1,302.50
     - clk_pix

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
     - 13.0 ns (77 MHz)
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
``clk_pix`` tree of the run of ``daca35c`` reached its registers 2.38 to 3.99 ns after
the pin at the slow corner, and the chip's tree must balance against that. The
``st_*`` outputs are quasi-static and take the halftoner's budget only because their
reader is not specified.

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
     - 62 of ``vssd1`` and 62 of ``vccd1``, alternating every 13.6 um
   * - Centres in block coordinates
     - ``vssd1`` at 46.24 + 27.2k um, ``vccd1`` at 59.84 + 27.2k um, k = 0 to 61
   * - Length
     - 0 to 2,782.30 um

The block is therefore placed at a y offset that puts 46.24 um on one of the chip's
``vssd1`` strap centres. The chip must not route signals on met5 over the block,
because the block's straps take the layer.

The static IR-drop limit is 2% of the supply on each rail, 36 mV at 1.80 V, with each
SRAM taken at 8 mW. The drop analysis feeds the block at its met5 straps, so the 2%
covers the drop from the straps to the cells. In a hierarchy the drops of the levels
add, so the limit is divided between them: the chip's grid must bring the supply to
the block's straps within its own share, and the block's share and the chip's together
must not exceed the chip's limit. The static drop of the run of ``daca35c`` has not
been measured yet.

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
on both must be asserted. Each must last at least 8 cycles of the slower clock (104 ns
at the functional clocks, 320 ns at 25 MHz), and both clocks must run while either is
asserted and for 16 cycles of each clock after its release. Either reset may also be
asserted alone, in mid-traffic.

A reset of either domain starts a flush of the input FIFO, a four-phase handshake
between the two sides, and ``s_ready`` stays low until it is over. While the pixel
domain is in reset ``m_valid`` is low, and ``s_ready`` falls within 4 ``clk_fab``
cycles. What each reset clears, and what the ports do during and after it, is given in
*Ilhabela-RSC interface*, section Resets. With ``scan_mode`` high the reset pins drive
the flip-flops directly, so that the tester controls them.

Scan
----

Full scan with eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds the 598
``clk_fab`` flip-flops and chains 1 to 7 hold 933 or 934 ``clk_pix`` flip-flops each,
so no chain crosses between the clocks. The tester drives ``scan_mode`` and
``scan_en`` high while it shifts at 25 MHz on both clocks. ``scan_en`` opens every
clock gate and selects the scan inputs. ``scan_mode`` deselects every SRAM, so
shifting never writes a line, holds the SRAM read registers, bypasses the reset
synchronizers and lets the chain ends out on ``scan_out``, which is held low while
``scan_mode`` is low.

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
