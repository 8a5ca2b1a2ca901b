Narrow outline, judged at placement and global route
=====================================================

The narrow derivative (level ``rsc_narrow``) takes its own netlist, synthesized with
``RSC_NARROW``, and six ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros into a 46% outline.
This record covers the floorplan and the runs that decided it, up to global routing and
the clock report. Each attempt below is the flow of commit ``f6cd209`` with the
narrow outline's settings given in its row (``make OUTLINE=rsc_narrow place``, then
global routing); the final settings are those of ``f790b6a``.

Floorplan
---------

The floorplan stage derived the outline from 379,298 um2 of cells (7,407 flip-flops as
scan twins) and 1,144,275 um2 of macros: die 2,386.24 x 1,469.76 um (1.624:1,
3.507 mm2), 524 rows, bottom margin 24.48 um, starting utilization 46.64%. The band
runs from 421.98 to 1,052.26 um (630 um), and the macro columns stand at x 246.56,
952.66 and 1,658.76 um with gaps of 226.32 um. The floorplan check passed first time
but for the pin sides: ``pins.tcl`` moved the ports by half the change in die height,
which holds only while both outlines have the same macro and bottom margin, so three
status pins landed 61 um from the band's middle. The ports now keep their distance from
the band's middle as measured between the macro rows (moved by -145.52 um), and the
compact outline's pins came out unchanged (-141.44 um).

Congestion
----------

The plan took the compact outline's route target of 0.9. Global routing then overflowed
five met1 edges by one track each. Three lay just above the south macro of column 2,
x 1,787 um and y 427 to 462 um, where the wires from that macro's data and mask pins
leave its edge among the horizontal filter's cells. Two lay in the band's middle
(x 973 to 1,014 um, y 683 um) on the matchers' nets.

.. list-table::
   :header-rows: 1
   :widths: 40 10 22 14 14

   * - Run (narrow outline settings)
     - Overflow
     - Tightest area
     - Placed setup
     - Setup at global route
   * - Plan: route target 0.9
     - 5
     - 97%, x 1,504 y 442 (south pin edge)
     - 1.538 ns
     - 1.597 ns
   * - 1. Target 0.9, placement density 0.4 in place of 0.5
     - 4
     - 93%, x 1,532 y 455 (south pin edge)
     - 1.566 ns
     - 1.576 ns
   * - 2. Target 0.9, strips 30 um deep along each macro's pin edge that take cells up
       to half their area during global placement
     - 1
     - 91%, x 1,007 y 731 (band middle)
     - 1.401 ns
     - 1.470 ns
   * - 3. Target 0.8 and the strips of attempt 2
     - 2
     - 91%, x 1,753 y 787 (band middle)
     - 1.188 ns
     - 1.655 ns
   * - 3b. Target 0.8 alone
     - 0
     - 92%, x 1,490 y 455 (south pin edge)
     - 1.505 ns
     - 1.662 ns

Spreading the whole band (attempt 1) left the pin edges crowded. The strips cleared the
pin edges but not the middle, and with the lower target they gave two edges. A target
of 0.8 alone, which swells the cells under the placer's crowded route estimate,
ended with none, and the strips left the flow again. The first version of the strips
also took the macros' own keep-outs off after placement, because a hard blockage reads a
density of 0. Release 4.0's layouts showed it: the compact outline's DEF no longer
equalled its recorded one. The script was mended before the runs in the table, and both
release 4.0 layouts rebuilt to their recorded DEFs (``64cf27ca`` and ``f05f6fff``).

Clock tree
----------

The first routed layout, at target 0.8, failed our clock report: ``clk_pix`` arrivals
spread 0.343 ns at the slow corner, against the limit of 0.30 ns. The earliest pin was a
macro's ``clk0`` (3.857 ns), and the macros' own arrivals spread from 3.857 to 4.199 ns.
The placer had left the SRAM gates among their enable logic, 53 to 641 um from the
macros' clock pins, and the long wire behind each gate made the macro's arrival follow
the wire rather than the tree. The 1-kbyte macro's ``clk0`` lies on the long edge that
faces the band, so the detailed placement stage now moves each SRAM gate in front of it
(``sram_gate_at_pin``), where the legalizer leaves it 14 to 19 um from the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layout
     - Overflow
     - Router violations
     - ``clk_pix`` skew, slow
     - Earliest pin
   * - Target 0.8, gates where the placer left them
     - 0
     - 0
     - 0.343 ns
     - macro 1 ``clk0``
   * - Target 0.8, gates at the pins (final)
     - 1
     - 0
     - 0.292 ns
     - macro 5 ``clk0``
   * - 4. As the final, with keep-outs of 10 um in place of 5
     - 0
     -
     - 0.383 ns
     - a filter register

With the gates moved, one met1 edge overflowed again by one track, at x 1,787 um and
y 421 to 428 um, along the same south macro's pin edge. Keep-outs of 10 um around the
macros (attempt 4) cleared it and moved the tightest area to the band's middle (86%),
but the clock tree built on that placement spread 0.383 ns, over the limit, with a
configuration branch late and filter registers early. The final layout keeps the 5 um
keep-outs. Its one overflowed edge stays listed in ``signoff/pending`` with these
attempts, and detailed routing clears it (0 router violations).

Final layout
------------

Setup slack of ``clk_pix`` at the slow corner was 1.505 ns after placement (margin
0.880 ns), 1.369 ns after the tree and its repair, and 1.564 ns at global route, with
hold at 0.060 ns at the fast corner. The clock report held every clock within 0.30 ns
and 4.40 ns at the slow corner in both modes (``clk_pix`` 0.292 ns, ``clk_fab``
0.104 ns).

Not checked here: the clock tree's spread on other placements of the same netlist. The
skew of 0.292 ns lies 8 ps inside the limit, and attempt 4 shows that a change of
placement can move it by 0.09 ns.
