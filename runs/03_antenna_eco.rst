Antenna ECO after detailed routing
==================================

Routed runs so far have left one to four met4 nets a few percent over the
side-area ratio limit in sign-off's antenna check, while the router's own check after
detailed routing reported none. The first routed run had three (100.4%, 100.1% and
156% of the limit), and the repair margin at global route has since gone up to 70%.
The run recorded here, with five horizontal taps, still had one:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 89 s
           fail nets: 1 nets break an antenna rule: net9540 on met4 at _4404_/B
           (ratio 3462.60, at most 3410.04)

Cause
-----

We read the detailed route's DEF in OpenROAD's check_antennas with two cell views.
With the kit's cell LEF the check finds nothing. With the cell LEF that sign-off reads it
finds net9540 at exactly sign-off's figures. The kit's LEF gives the antenna diode
(sky130_fd_sc_hd__diode_2) an ANTENNAGATEAREA of 0.4347 um2, as large as its
diffusion, and sign-off's view has none. A diode already on the net therefore counts as
a gate and divides the ratio. net9540 drives input B of an and2_1 (0.126 um2 of gate)
and carries one diode from the repair at global route, so its met4 side ratio reads
4.45 times lower with the kit's view:

.. list-table::
   :header-rows: 1

   * - Cell view
     - met4 side ratio of net9540 at _4404_/B
     - Limit
   * - Kit's cell LEF (diode counted as a gate)
     - 778.11
     - 3410.04
   * - Without the diode's gate area, as sign-off reads it
     - 3462.60
     - 3410.04

The router's own check gives the same two figures with the same two views, so it is
the flow's cell view that hides these nets, not the router's checker. The repair at
global route reads the same view, so no margin there can be relied on to clear them.

Fix
---

A new stage, ``15_antenna``, runs between detailed routing and fill. OpenROAD's
check_antennas reads ``14_drt.def`` with the technology LEF, the SRAM's run-time LEF
and a run-time copy of the cell LEF without the diode's gate area, and lists every gate
pin over a limit with its ratio and limit. Each diode adds 0.4347 um2 of diffusion,
which raises the met1 to met4 side-area limit by 174 along the technology LEF's PWL, so
the list asks for enough diodes to cover the excess on the pin's worst layer. The
router then places the diodes on the pin, legalizes them with every other cell locked,
destroys the touched nets' wires and routes them again incrementally. The same check
reads ``15_antenna.def``, and the flow stops if any pin is still listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Detailed route (``14_drt``)
     - After the ECO (``15_antenna``)
   * - OpenROAD check, kit's cell view
     - 0
     - 0
   * - OpenROAD check, sign-off's cell view
     - 1 pin (net9540, 3462.60 against 3410.04)
     - 0
   * - Sign-off antenna
     - FAIL, 1 net
     - PASS
   * - Diodes in the layout
     - 46
     - 47
   * - Router violations
     - 0
     - 0
   * - Setup WNS, slow corner, global-route estimate
     - 1.773 ns
     - 1.773 ns
   * - Hold WNS, fast corner, global-route estimate
     - 0.098 ns
     - 0.098 ns

The diode moved 2.7 um in legalization, no other cell moved, and only net9540's wiring
changed. The stage took 3.7 s, each check about 10 s, and ``make route gds`` from the
detailed route 84 s in all. Sign-off's placement, routing and antenna checks then
passed on the final layout (``--only antenna,routing,placement``). Two dry runs of the
ECO on copies of the database, with three and two diodes asked for on two pins (one of
them an SRAM data input) and with an empty list, placed, routed and checked clean. The
check after the ECO was seen to stop make when given the detailed route's DEF in place
of the ECO's.

Root fix
--------

The technology set-up now writes the cell LEF that every stage reads without the
diode's gate area, and the repair at global route is back at a 30% margin. On the next
run the router's own check after detailed routing and the check before the ECO agreed
at zero, and the ECO stage placed no diode:

.. code-block:: text

   Antenna violations: 0
   Antenna ECO: 0 diodes on 0 gate pins

The ECO stage stays in the flow as the check that stops it if a pin is still over.

Open points
-----------

- Our check reads the SRAM's run-time LEF, which has gate areas on the macro inputs.
  Sign-off's view has none, and it reports those inputs as not checked.
- Timing before and after the ECO is the global-route estimate. Sign-off's slack,
  electrical, DRC and LVS checks were not run on this layout.
- The ECO runs once. A pin that its own rerouting pushes over a limit stops the flow
  instead of starting a second round. This was not seen.
