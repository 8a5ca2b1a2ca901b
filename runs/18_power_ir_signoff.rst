Power and IR drop by sign-off at 11.0 ns
========================================

The top-level bench at 11.0 ns (``tb/rsc_ratio_tb.sv``, generated from the 13.0 ns bench)
is now the bench that sign-off runs, so its power and IR checks judge the workload at the
signed-off period. ``signoff run --only power,ir`` on the release 2.0 layout of
``52e3337`` (the hand-off manifest rebuilt in this session equals the release notes'
byte for byte), with commit ``5208b09``'s ``design.json``:

.. code-block:: text

   FAIL  power        4 of 5 items passed, 175 s
           fail pending/period/clk_pix: nothing fails under the pending row rsc:power:period/clk_pix: remove the row
   FAIL  ir           2 of 3 items passed, 262 s
           fail pending/*: nothing fails under the pending row rsc:ir: remove the row
           note: static, with ideal supplies: vccd1 over its 186 pin shapes on met5; vssd1 over its 189 pin shapes on met5
   figures: power_mw=103.79

Both checks failed only on their pending rows, which were then removed. Their figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Own estimate (``52e3337``)
   * - Total
     - 103.79 mW
     - 88.42 mW
   * - Internal, switching, leakage (cells and SRAM Liberty)
     - 41.19, 14.50, 0.107 mW
     - 40.99, 14.75, 0.107 mW
   * - SRAMs
     - 63.39 mW: 15.39 by Liberty plus 8.0 each
     - 48.0 mW: 8.0 each in place of Liberty's 15.43
   * - Clock, sequential, combinational
     - 10.77, 19.98, 9.65 mW
     -
   * - Pins annotated
     - 100% of 151,096
     - 96.48% of 151,626
   * - Worst drop, vccd1 and vssd1
     - 0.917 and 0.918 mV (0.051%)
     - 3.917 and 4.008 mV (0.223%)

Power. Sign-off adds the specification's 8 mW to each SRAM's Liberty power, where the
estimate put 8 mW in its place. Without the SRAMs the two agree: 40.40 mW of cells in
sign-off's whole run, 40.42 mW in the estimate's 5,000-cycle window.

IR drop. The gap is 4.4 times. To find which side it comes from, sign-off's own
solver script for vssd1 (written by the check into its run folder) was run again with
the router's solver in place of sign-off's, on the same layout, with the same instance
powers, the same sources (the 189 met5 pin shapes) and the same layer resistances. The
router's solver gave 5.30 mV where sign-off's gave 0.918 mV. Node by node:

- At the standard cells the two agree: median ratio 1.04 over the 66,730 cell nodes that
  drop more than 10 uV, and the worst cell drops 0.122 and 0.123 mV.
- They differ only at the six SRAMs, each worst at the SRAM's own node.
- With met3 set to near-zero resistance, the router's figure falls from 5.30 to 1.13 mV.
  With met4 near zero it is 4.45 mV, and with via3 near zero 5.10 mV. So the extra drop
  is in the SRAM ring's met3 sides.

The cause is where each solver draws an SRAM's current from its pins. The LEF gives each
SRAM supply as a ring of four shapes: two met4 sides, 414 um long, and two met3 sides,
680 um long, all 1.74 um wide. The met5 straps cross the met4 sides every 27.2 um, 30
vias on each SRAM. The met3 sides reach the grid only at the corners, and end to end
they are 18.4 ohm.

- The wire currents (``-em_outfile``) show that sign-off's solver draws SRAM 0's 5.88 mA
  at the middle of the two met4 sides, 2.94 mA each, a few microns from a strap's via.
- The router's solver draws it along the whole ring. 0.913 mA reaches each corner from
  the met3 sides. That is half of the met3 sides' length share (62%) of the current.
- By hand, a ring loaded evenly in this way gives:

  - 4.2 mV in the middle of a met3 side, from I R / 8 = 1.83 mA x 18.4 ohm / 8;
  - 0.64 mV down the met4 side to the first strap;
  - 0.29 mV in that via.

  That is 5.1 mV, against the router's 5.30 mV.

Neither solver is at fault. The two model the SRAM differently, and that difference
accounts for the whole gap. Sign-off's figure is the more optimistic: it has the
SRAM's current enter next to the straps. The estimate's figure is the more cautious:
it has the current drawn evenly round the ring. How the SRAM's own grid shares its
current between the ring's sides is not in its LEF, so which model is nearer the
silicon is not known here. The worst case of the two is 0.29% at sign-off's powers,
against the specification's 2%.

The estimate is retired. Sign-off now judges power and IR at 11.0 ns, and no check of
our own repeats one of sign-off's. ``flow/power_estimate.tcl``, its make rules and its
window bench are deleted. Their last figures stay in *Release 2.0 sign-off at 11.0 ns*,
and this record keeps the comparison. The script's two weaknesses went with it:

- it read the supply as the typical corner's 1.80 V instead of taking it from Liberty;
- it read its activity dump twice.
