Compact outline, judged at placement and global route
=====================================================

The compact outline (``rsc_compact``) takes the netlist of release 2.0 into a 1.6:1 die
of at most 3.50 mm2. This record covers its floorplan and the runs that decided it, up
to global routing. Every figure here comes from the layouts of commit ``3182a11``
(``make OUTLINE=rsc_compact route`` and ``make OUTLINE=rsc route``) unless a row says
otherwise. The 46% outline's layout in the same commit has the final DEF of release 2.0
(SHA-256 ``761b2090...``).

Floorplan
---------

The floorplan script derives the die from the netlist at the outline's starting
utilization. At 65% it gave a die of 2,349.44 x 1,469.76 um (3.453 mm2, 1.599:1) with a
core of 2,309.20 x 1,417.12 um and 521 rows. The three macro columns take 2,049.3 um of
the core's width, and the 259.9 um left over is shared by the west space, the two
channels and the east end, at 64.86 um each. The band between the macro rows runs from
449.18 to 1,033.22 um (584 um, against 867 um on the 46% outline).

The starting utilization is bounded from both sides. At 64% the derived die is
3.504 mm2, over the slot. At 66% the channels come to about 60 um, the least that
carries the macros' control-pin wires on this kit, and above that the macros no longer
fit. 65% is the one whole percentage with room on both sides. The 87 signal pins need
291 um of the west edge and 132 um of the east edge, both well inside the band.

The six SRAMs keep their two rows facing the band in line order. With 260 um of spare
width no other arrangement fits three macros in a row, and two rows of three leave the
band as tall as the outline allows.

Pins keep release 1.1's layers, sides, order and spacing, and their distance from the
band's middle, which lies 141.44 um lower than on the 46% outline. East pins move to
the east edge. ``flow/pins_rsc_compact.tsv`` is made from the compact hand-off LEF, and
``make pins-check`` holds the LEF to it and to release 1.1's order. The order check
was seen to fail on a copy of the LEF with ``clk_fab`` moved by two tracks ("the pins
moved by 2 different offsets").

Spare clusters now follow a pitch of about 210 um over the band instead of a fixed
8 x 4 grid. That gives the 46% outline its 8 x 4 grid again and the compact one 9 x 3,
plus three clusters at the output unit and three at the stepper (330 cells in 33
clusters, against 380 in 38). Decap fills the free sites before detailed routing:
87,577 cells and 3.30 nF a rail, against 199,298 cells and 7.85 nF.

Congestion
----------

The first compact layout ended global routing with 23 overflowed gcell edges, against
4 on the 46% outline, and detailed routing still had no violation. Twenty of them were
horizontal. The cell density in the 3 x 3 gcells round them, 24 to 77%, was the band's
ordinary range (median 49% on both outlines). Of the 309 nets over those edges, 214 spanned 60 um or more, mostly
repair buffers' nets 200 to 900 um long between the configuration registers, the
matchers and the window. The band is a third shorter, so the same east-west traffic
has a third fewer horizontal tracks.

Two changes followed, both in ``flow/outline_rsc_compact.tcl``:

* The placer's route estimate put its worst 1% of gcells at 1.03 of its target of 1.0
  and swelled no cell. With a target of 0.9 it swells cells under the crowded routes.
* The port registers are held in 200 um strips at the west and east edges (below). This
  spreads the logic over the band's whole length instead of one cloud in its middle.

Each was judged over placement seeds, since one layout's count moves by several edges
with the seed:

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Compact layout (global route)
     - Overflowed edges, seeds 0, 2, 3, 4, 5
     - Mean
   * - Pins centred on the band, route target 1.0 and 0.9 (seed 0 only)
     - 23 and 9
     -
   * - Pins at their distance from the band's middle, route target 1.0
     - 28, 6, 5, 10, 7
     - 11.2
   * - The same, route target 0.9
     - 18, 1, 3, 7, 6
     - 7.0
   * - Port registers held, route target 1.0
     - 3, 6, 4, 4, 8
     - 5.0
   * - Port registers held, route target 0.9 (the flow's setting)
     - 3, 1, 3, 3, 5
     - 3.0

The flow keeps the placer's default seed, which gives 3 edges. They lie under the
north macros at x 600 to 800 um (``congestion_rsc_compact.png``), on long nets of the
template registers and the matchers. The 46% outline still has its 4 at the window's
column extraction. Neither setting is used on the 46% outline, whose layout stays
release 2.0's. The overflow stays a listed item, with both figures.

Port registers
--------------

On the 46% outline the registers behind the ``m_*`` outputs stand 649 to 683 um from
the east edge, and those after the ``s_*`` inputs up to 569 um from the west edge.
The compact outline sets a reach of 250 um. The global placement script puts the
registers of each port group into an inclusive region 200 um deep across the band, and
``make port-registers`` fails if any group ends up further out. Without the regions the
compact layout had its input registers drift to 295 um from the west edge.

.. code-block:: text

   rsc_compact, final layout (port_registers_rsc_compact.txt)
   registers after s_* inputs            33    161.9   707.2   219.9   884.0  west 161.9 to 219.9  within 250.0 um
   registers before s_* outputs           1    208.4   701.8   219.9   704.5  west 208.4 to 219.9  within 250.0 um
   registers before m_* outputs          25   2129.8   704.5  2159.2   788.8  east 190.2 to 219.6  within 250.0 um

The placer keeps them at the strips' inner edges, near the logic they talk to. The output
unit's 408 registers now reach to 190 um of the east edge, against 649 um.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - 46% outline (release 2.0)
     - Compact outline
   * - Die, core
     - 2,794.26 x 1,752.64 um (4.897 mm2), 4.669 mm2
     - 2,349.44 x 1,469.76 um (3.453 mm2), 3.272 mm2
   * - Starting utilization, placed
     - 45.89%, 47%
     - 64.93%, 66%
   * - Placement wire length (HPWL), global-route wire length
     - 1.613 m, 2.872 m
     - 1.547 m, 2.798 m
   * - Global-route usage, overflowed edges, tightest area
     - 15.6%, 4, 99%
     - 27.5%, 3, 94%
   * - Placed setup WNS, clk_pix (margin 0.880 ns)
     - 1.442 ns (``core.lanes[0].hfilter``)
     - 1.237 ns (from port ``m_ready``)
   * - Setup WNS at global route, hold WNS
     - 1.552 ns, 0.111 ns
     - 1.252 ns, 0.095 ns
   * - Router violations after detailed routing
     - 0
     - 0

The compact outline's worst placed class is the ``m_ready`` input, with its 5.2 ns input
delay, to 36 endpoints in the output unit. Every class meets the placement margin. Placed classes, worst first:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - 46% outline
     - Compact outline
   * - from port ``m_ready``
     - 1.638 ns
     - 1.237 ns
   * - ``core.vfilter``
     - 1.673 ns
     - 1.470 ns
   * - ``core.lanes[0].hfilter``, ``[1]``
     - 1.442, 1.615 ns
     - 1.720, 1.760 ns
   * - ``parser``
     - 2.172 ns
     - 1.769 ns
   * - ``core.lanes[0].segment``, ``[1]``
     - 2.116, 1.899 ns
     - 1.935, 1.930 ns
   * - ``core.window``
     - 1.958 ns
     - 1.997 ns
   * - ``core.stepper``
     - 2.102 ns
     - 2.040 ns
   * - SRAM read
     - 2.046 ns
     - 2.665 ns

Pictures: ``placement_density_rsc.png`` and ``placement_density_rsc_compact.png``
(``flow/picture_density.tcl``), and ``congestion_rsc.png`` and
``congestion_rsc_compact.png`` (``flow/picture_congestion.tcl``: placement density with
a box round each overflowed gcell of the router's report).

Not checked here: the seed counts rest on one netlist, and the route target was tried
at 0.9 only.
