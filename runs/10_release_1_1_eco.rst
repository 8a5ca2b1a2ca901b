Release 1.1 ECO
===============

Release 1.1 adds ``unmatched_interp``, bit 31 of the thresholds word, as a metal-only
ECO on release 1.0's routed database. ``make signoff SIGNOFF_FLAGS=--record`` of commit
``85cd5c3`` ended in SIGNOFF PASS, and every check of our own passed in the same run:
clock-tree slew, the floorplan and scan targets, the placed-design checks, the bench in
the simulator, latency, scan shift, the four-state starts and the clock reports. In
this kept build folder make found the stage-margin, placed-design, clock-slew and
clock reports up to date, made from the same scripts and layouts shortly before, and
the release run from a clean checkout ran every one of them afresh. The
stage margins and the correlation figures in that run are release 1.0's, measured on
its unchanged base with its own parasitics, since the ECO changes nothing that they
measure. That report equals release 1.0's closing run line for line. The record it
wrote is ``runs/signoff.csv``. The same run's excerpt step made the tables of paths
through the rerouted nets (``make eco-paths``), from its timing and from a sign-off
timing run of release 1.0's layout. The excerpts are in ``runs/10_release_1_1_eco/``.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  rtl          7 of 7 items passed, 490 s
   PASS  electrical   19 of 19 items passed, 113 s
   PASS  lvs          10 of 10 items passed, 775 s
   PASS  drc          3 of 3 items passed, 1487 s
   SIGNOFF PASS rsc: 31 passed; not applicable: levels, faults, record

Tests before the netlist
------------------------

The specification, the interface, the reference model and the vectors took the bit
first. The bench's ``unmatched`` run sets it in groups at 1x, 2x, 4x and 1.5x, with edge
pixels that no template hits, and clears it in the groups between. The generator fails
unless every set group differs from the bit-clear model in tag-1 pixels alone (28, 52,
165 and 39 pixels). ``make bench-release-1.0`` runs the same vectors on release 1.0's
RTL. The bit-clear run passed there, and the ``unmatched`` run failed as it must:

.. code-block:: text

   group 0: 22 beats differ from the model, 0 of them outside m_data
   group 2: 41 beats differ from the model, 0 of them outside m_data
   group 4: 88 beats differ from the model, 0 of them outside m_data
   group 6: 30 beats differ from the model, 0 of them outside m_data
   BENCH FAIL: 181 output beats differ from the model

On the release 1.1 RTL every run passed, and the mutant check caught 28 of 30 and 19 of
20 in control (bars 26 and 14). It drew no mutant in the new logic.

The start
---------

A build from an empty build folder gave release 1.0's GDS byte for byte, SHA-256
``21025f86818291d214613b1b786240b59a7c8c0015d8aede3c9d6a4217fa43b7``. The synthesized
netlist of the release 1.0 file list (``rtl/release_1_0`` for the four changed files)
was equal to release 1.0's before any layout stage ran. That final database is the
ECO's start, and its final DEF is the start of sign-off's frozen check.

The patch
---------

Both lanes decode their edge, hit and ink flags into one cone of gates for the value and
the 2-bit tag. The ECO leaves the tag alone and gives the value side of each lane a
masked edge flag, ``edge_pixel & (hit | ~unmatched_interp)``. An unmatched edge pixel
then takes the contone value with tag 1. Five pins carry the edge flag into the value
side alone (two in lane 0, three in lane 1), and they move to the masked flag. The
edge-and-hit term is the same for both flags and stays on the original. The register
loads bit 31 of the configuration word on the same load select as the other thresholds
bits, through a mux on the ungated pixel clock.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Spare cell
     - Cluster
     - Use
   * - ``spare_11_flop_reset``
     - 11, band
     - The ``unmatched_interp`` register, on the pixel reset (net7449), joined to
       scan chain 4
   * - ``spare_11_mux2``
     - 11, band
     - Load mux: bit 31 of the configuration word on the thresholds load select
       (net4941), the register's own output otherwise
   * - ``spare_11_buf``
     - 11, band
     - Drives the register's value 710 um east to the lanes
   * - ``spare_13_inv_a``
     - 13, band
     - Complement of ``unmatched_interp``, for both lanes
   * - ``spare_13_nor2_a``, ``spare_13_nor2_b``
     - 13, band
     - Lane 0's unmatched term and masked edge flag
   * - ``spare_13_inv_b``
     - 13, band
     - Lane 0's masked edge flag inverted
   * - ``spare_34_nor2_a``, ``spare_34_nor2_b``
     - 34, output unit
     - Lane 1's unmatched term and masked edge flag
   * - ``spare_34_buf``
     - 34, output unit
     - Drives lane 1's masked flag to its pins, 193 um away

Ten of the 380 spare cells were used, and 35 pins moved (``eco_changes.tsv``). 25 nets
were routed again: 10 new ``eco_*`` nets, four tie nets of the three clusters and 11
existing nets that gained or lost a pin. Their wire grew from 2,200.9 um to 4,489.8 um, or
2,288.9 um added (``eco_nets.tsv``). The incremental global route left 0 overflowed
gcell edges, and the detailed router 0 violations, and the antenna check found 0 nets
and 0 pins over a limit.

The stage's overflow check was run once with the base's global-route markers kept.
It counted 8 gcell edges and stopped the stage, as it must.

Frozen, equivalence and scan
----------------------------

Sign-off's frozen check compared the ECO layout with release 1.0's final DEF and found
no change to ports, pins, pin order, outline, clock tree, placement, base layers, via4
or met5: 0 cells added, removed, resized or moved, and 25 nets rerouted, which are the
ECO's 25. equiv compared the ECO netlist with the synthesized release 1.1 RTL, register
by register, and rtl with the RTL itself (116 of 22,617 compare points in the
horizontal filter's multipliers rest on random cycles). Both passed with the new
register under its spare name. The scan trace found chain 4 at 974 flip-flops, one more than in release 1.0, and every
chain shifted through end to end in the scan bench.

Timing through the rerouted nets
--------------------------------

The worst paths of the whole block did not move: setup 1.728 ns at ss and hold
0.099 ns at ff, against 1.728 and 0.099 ns in release 1.0's closing run. Through the
rerouted nets the worst setup path is now the new register's load, from the
configuration address to its D pin. The worst hold path through them is 6 ps tighter,
on an existing net that gained a pin.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Worst slack through the rerouted nets
     - Release 1.0
     - Release 1.1
     - Path in release 1.1
   * - Setup, func, ss
     - 5.636 ns
     - 5.197 ns
     - ``parser.config_address[3]`` to ``spare_11_flop_reset/D``
   * - Hold, func, ff
     - 0.224 ns
     - 0.218 ns
     - ``core.lanes[0].segment.edge_pixel`` to ``center_third[5]/SCD``
   * - Setup, shift, ss
     - 31.826 ns
     - 31.387 ns
     - the same as func
   * - Hold, shift, ff
     - 0.224 ns
     - 0.218 ns
     - the same as func

The new scan link runs from ``gradient_x_third[8]`` through ``spare_11_flop_reset`` to
``gradient_x_size[2]``. Its two hops have 0.310 and 0.230 ns of hold at ff, against
0.285 ns for the single hop that they replaced. ``eco_paths.txt`` gives every net.

DRC, LVS, IR
------------

DRC found 0 markers in 236 rules (density not checked, SRAMs not checked inside). LVS
compared 293,561 instances, 39,088 nets and 89 ports and was clean. Static IR drop was
0.049% on each rail, as in release 1.0. Power at the workload was 95.87 mW (estimate).

The base's global-route hotspot
-------------------------------

Release 1.0's global route ends with 8 gcell edges over capacity by one track each,
which detailed routing cleared. Routing 12_cts globally again in memory, with the
stage's settings, gave the same congestion report byte for byte. Seven of the edges lie
in a 97 by 83 um patch at x 1,359 to 1,456 um and y 531 to 614 um, 96 to 158 um above
SRAM 3, and the eighth alone at (1,442.1, 776) um. The patch holds 136 of the window's
242 ``a221o`` column-extraction select gates, with the six line buffers' read registers
(192 flip-flops) on three sides and the 80 entering-column registers to the north. Each
bit of an entering column is chosen from up to 24 sources, so the patch needs 1.6 to 2.9
times the band's tracks per gcell on every layer, at ordinary cell density (49.6%) and
a pin density near the band's 95th percentile. No clock, SRAM pin, spare cell, tap or
port lies at the edges, and the supply grid holds back the same tracks as elsewhere.
The same spot was the tightest at placement (96%), so its cause is the placement of
that logic. The base is frozen, so it stays.

One ECO net, ``eco_unmatched_interp_far``, crosses the lone edge at (1,442.1, 776) um
on met3. The ECO's global route dropped the base's markers first and left none, so it
passes there without overflow. A capacity cut over the hotspot for the ECO's global
route did not move it, and was taken out again.

.. image:: 10_release_1_1_eco/eco_nets.png
   :alt: The ECO layout with the 25 rerouted nets highlighted over the SRAMs

.. image:: 10_release_1_1_eco/hotspot.png
   :alt: The base's hotspot at global route, with the overflowed edges marked

``eco_area.png`` shows the rerouted nets from the thresholds register to the output
unit. In ``hotspot.png`` the read registers are green, the entering-column registers
yellow and the select gates magenta, and the rulers mark the overflowed edges.

What failed on the way
----------------------

- The first ECO missed a third value-side pin of lane 1's edge flag, a gate that feeds
  value bit 5 alone. Sign-off's equiv check reported the 16 output FIFO registers of
  that bit as different. The pin was added, and the trace now lists every non-buffer
  cell with the edge flag on an input.
- The first frozen check listed li1 among the frozen layers and failed on the landing
  pads under the new mcon vias on cell pins (17 changes). Sign-off's layers key names
  the layers that must stay unchanged, so it now lists via4 and met5, and the reason
  names the layers that the ECO may change.
- The first whole sign-off of the ECO layout (commit ``b855432``) failed electrical
  alone. Lane 1's hit flag had been taken from the net behind repair's x1 slew buffer,
  and 10 pins reached 0.891 ns against 0.75 ns at ss. With a rule against x1 drivers
  the flag came from the inv_4 net instead, and the masked flag, driven 193 um by a
  NOR2, then reached 0.769 ns. The cluster's buffer now drives it, and the worst slew
  in the design is 0.342 ns at an SRAM address pin. DRC and LVS passed in that run too.
- The next whole sign-off (commit ``5e15f38``) passed, but its stage-margin check had
  timed release 1.0's final stage with the ECO's parasitics, which name pins that the
  base lacks on the 25 rerouted nets (50 warnings in its log). The check passed, and
  its most optimistic correlation gap read +0.129 ns where the base's own parasitics
  give +0.127 ns. The check now takes the base's SPEF and stops on any such mismatch,
  which it did when given the ECO's SPEF. The run of ``85cd5c3`` is the record.

Not checked
-----------

- Hold after global routing is not correlated at the fast corner, as in release 1.0.
- The hotspot figures (tracks per gcell, pin density) come from an analysis of
  release 1.0's databases that is not part of the flow. Only its picture is a make
  target (``flow/picture_hotspot.tcl``).
- No test patterns were generated. The chains were shifted through end to end.
