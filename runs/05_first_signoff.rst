First whole sign-off
====================

``make signoff`` from the layout of commit ``614dc30`` (five horizontal taps, cell views
without the diode's gate area, antenna ECO stage). It rebuilt the hand-off views, ran
our own checks and then the sign-off command with ``--record``.

Our own checks passed except correlation (see the correlation record): the floorplan
and scan targets, the placed-design checks, clock-tree slew at both corners and modes
(worst 0.309 ns at the slow corner), the latency bench (10 cycles, both paths), the
scan shift through all eight chains of the routed netlist, and the four-state start of
the RTL, the synthesized and the routed netlists.

Sign-off ended with 27 checks passed:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed, 1669 s
   PASS  lvs          10 of 10 items passed, 956 s
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   FAIL  rtl          5 of 6 items passed
           fail registers: 411 of 7403 registers' next states differ from the RTL:
           core.output_unit.credit_return, core.output_unit.m_data[0], ...
   SIGNOFF FAIL rsc (not signed off): 27 passed; failed: rtl; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, ss_100C_1v60
     - 2.127 ns
   * - Hold slack, func, ff_n40C_1v95
     - 0.104 ns
   * - Clock skew, clock latency (ss)
     - 0.256 ns, 3.308 ns
   * - Power (workload, typical)
     - 95.2 mW, of which 61.0 mW in the SRAMs
   * - Static IR drop
     - 0.049% (0.88 mV)
   * - Cells, placed cells, utilization
     - 28,490 synthesized, 37,454 placed, 47.5%
   * - Wire length, vias
     - 2,092,633 um, 345,588
   * - Coverage
     - 99.6% of lines, 99.4% of branches

The rtl check compares the final netlist with the RTL register by register from
matching start states. Of the 411 registers it found differing, 368 are the output
FIFO's storage and the rest its indices, its outputs and the stepper's beat pipeline.
The equivalence check from reset (``make equiv``) proves the placed netlist equal to the
RTL, so these next states differ only from start states that the reset never reaches.
The registers are now listed as retimed, so that what they feed rests on sign-off's
random runs. The mutant miss stands in the pending list with its survivors.

The IR drop figure feeds each rail over all of its met5 straps, which are segments of
the chip grid. It does not include the chip grid's own drop, which the chip's analysis
adds.
