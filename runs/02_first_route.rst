First routed layout
===================

The placed database of the spread-macro run was taken through clock tree, global
route, detailed route, fill and GDS with the stage scripts as first written, then
judged by our own stage-margin and correlation check and by sign-off's placement,
macros, grid, routing, antenna, slack, clocks and electrical checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ss)
     - Hold WNS (ff)
     - Notes
   * - Clock tree, repaired
     - 1.150 ns
     - 0.123 ns
     - clk_pix latency 3.18 to 3.39 ns, skew 211 ps
   * - Global route
     - 0.585 ns
     - 0.124 ns
     - overflow 0, 42 antenna diodes
   * - Detailed route
     -
     -
     - 0 router violations, 1,929,169 um of wire

The stage margins held (clk_pix 1.329, 1.150 and 0.585 ns against 1.040, 0.650 and
0.390). Correlation failed: 282 of the 500 worst endpoints lay outside 4% of the
period, and estimated wire capacitance was 39.3% over the extracted. The per-um
capacitance of the set-up matched extraction, but global routes were 1.41 times the
detailed wire length (2,717,712 against 1,929,169 um). With global-route RC scaled by
0.71 the same data gave a largest slack difference of 0.474 ns (limit 0.52 ns) and
capacitance within 2.5%. The scale is now a flow setting, and the correlation record
keeps how it was found.

Sign-off passed placement, macros, grid, routing, slack (setup 1.299 ns, hold 0.110 ns)
and clocks. Two checks failed:

- antenna: three met4 nets at 100.4%, 100.1% and 156% of the limit, which the router's
  own check read about three times lower.
- electrical: ``s_valid`` had no port buffer. The resize stage now buffers every port.

The scan-output gates stayed at the west pins where the RTL's pass-through put them,
so their wires crossed the die. The stitch stage now moves each gate beside its
``scan_out`` pin.
