Trial placement: macro spacing
==============================

The first full synthesis (RTL as of commit ``a4e9df7`` with the core's first draft,
``H_TAPS = 4``) gave 26,879 standard cells and 7,093 flip-flops. We placed it twice
on the same netlist, 46% starting utilization, 1.6:1.

The first run packed the six SRAMs against the west core edge with the minimum 60 um
channels. The core is 2,733 um wide and the three macros of a row take 2,049 um, so
660 um at the east end stayed empty. The logic clustered between the macros, and the
output unit sat about 870 um from its east pins.

The second run shares the spare width evenly between the west space, the two channels
and the east end (173 um each). Nothing else changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Starting utilization
     - clk_pix WNS (ss, placed)
     - clk_fab WNS
     - GR overflow (H/V)
   * - Packed macros
     - 46.02%
     - 0.897 ns
     - 3.255 ns
     - 2 / 1
   * - Spread macros
     - 46.03%
     - 0.969 ns
     - 3.288 ns
     - 0 / 1

Both miss the 1.04 ns placement margin on clk_pix by one endpoint. The worst path is
a ten-stage ripple add of the vertical sum in the window, from
``core.vfilter.sum_low`` into ``core.window.column_vertical`` (a scan enable flip-flop
with 0.94 ns of setup). That path is fixed in the RTL next, and the floorplan check now
holds the west space equal to the channels.
