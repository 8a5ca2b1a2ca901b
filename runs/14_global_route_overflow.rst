Global-route overflow in release 2.0
====================================

Release 1.0 ended global routing with 8 overflowed gcell edges, which detailed routing
cleared, at the window's column extraction. Release 2.0 was to end with none, fixed at
the cause. It still ends with 4 to 6, and detailed routing still clears them. The
target stays open, with the cause below and four attempts that missed it.

Cause
-----

On the first 2.0 layout (*Release 2.0, first run at 11.0 ns*) two of the four edges lay
in the window and two in the template matcher. Later layouts moved them, and every
layout since the fixed outline has them in the window alone: three at the column
extraction and one at the column reduction (largest and smallest of five).

Each of the 80 entering-column bits is chosen from up to 24 sources: the row rotation
(one of six line buffers) and the byte select (one of four bytes) merge in synthesis
into one choice with decoded selects, fed by 192 read registers. In the first layout the
patch at x 1,450 to 1,530 um and y 820 to 870 um held 197 window gates, and its gcells
needed these nets per layer (tracks of nets, per gcell):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * -
     - met1
     - met2
     - met3
     - met4
   * - Patch
     - 6.8
     - 7.4
     - 6.1
     - 4.0
   * - Band
     - 3.2
     - 4.5
     - 3.8
     - 1.2
   * - Free in the patch
     - 1.0
     - 0.3
     - 1.3
     - 1.1

Cell area there was 49.8%, an ordinary density for the band, but the pin density was at
the band's 95th percentile. On the busiest edges 15 to 16 of the extraction's own nets
(decoded selects of fanout 6 to 27, read data from registers 200 to 300 um away, and
gate-to-gate nets) meet about 14 tracks left after the supply grid.

Attempts
--------

Each was judged at global route, with the stage's estimate and layer adjustments
unchanged. The clock-tree script alone moves the count by about two edges from one
layout to the next, so a count within that scatter is no fix.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Attempt
     - Overflow
     - Tightest area
     - Setup WNS at global route
   * - None (the layout of the same netlist)
     - 4
     - 98%
     - 1.494 ns
   * - 1. One site of padding on each side of the extraction gates and the matcher's
       first-hit gates (found as the fan-in cones of ``entering*`` and ``group_*``)
     - 12 to 14
     - 108%
     - 1.339 to 1.690 ns
   * - 2. Attempt 1 and the column reduction's and template compares' cones
     - 1 to 3
     - 90 to 93%
     - 1.417 to 1.516 ns
   * - 3. The rotation moved ahead of the read registers in the RTL, so that five row
       registers take the rotated words and only the 4-to-1 byte select stays in the window
     - 6
     - 96%
     - 1.311 ns
   * - 4. The byte selects moved ahead of the read registers in the RTL, so that each
       line buffer registers only the three bytes the window can take (144 flip-flops
       beside the macros) and the window's choice falls from 24 sources to 6
     - 4
     - 102%
     - 1.905 ns

Padding lowered the density as intended: the extraction's bins fell from 49% of cell area
and 22.2 pins per 100 um2 to 36.5% and 17.5 with two sites, and the bins over the band's
90th percentile from 17 to 4. The extraction's own nets on its busiest edges stayed at 15
to 16 in all seven layouts counted, because spread gates only lengthen the same nets.
Attempt 2's count lies within the scatter, and its remaining edges carried through traffic
(the line buffers' write data, configuration buses, scan enable and resets).

Attempt 3 changes the pipeline, so it had a design review first. The review found no
functional fault but showed that the farthest macro lies at least 1,283 um from any place
for the row registers, in the half cycle after the macro's read data appears, and that the
plan's timing budget left that wire out. The trial placement then gave 1.315 ns after the
tree's repair, with 6 edges over, all but two again in the window (its reduction and the
new rotation's outputs). The change was not taken into the RTL.

Attempt 4 had its own design review and cut the extraction's data pins from about
2,160 to 720. It passed the bench's workload, stalls, sizes, reset_both and unmatched
runs in a trial copy. Global routing still overflowed 4 edges: two in the window (one
at the column reduction) and two on the top level's own logic near x 1,140 um, with
the tightest area at 102%. The overflow moved rather than fell, so the change was not
taken into the RTL either.

Placement with the router's congestion map (``-routability_driven``) gave the same
placement as without it, since the placer already reads the routing estimate.

Still open
----------

``signoff/pending`` lists the overflow under ``global_route_overflow`` with its figure.
Detailed routing ends with 0 violations and sign-off's routing check passes. Once the
extraction's wiring was cut to a third (attempt 4), the same count of edges appeared at
other logic, each over by one track. What holds the count at a few edges is then the
global router's reserve on each layer (the adjustments of 0.45, 0.35, 0.1 and 0.1 on
met1 to met4), which the stage keeps so that detailed routing stays fast and clean.
That reserve was not changed, since the target asks for 0 overflow at the same
estimate.

.. image:: 14_global_route_overflow/hotspot.png
   :alt: The recorded run's global route at the window, with the overflowed edges marked

The picture is the recorded run's global route (``make build/flow/reports/hotspot.png``):
read registers green, entering-column registers yellow, the extraction's select gates
magenta, and rulers on the overflowed edges.
