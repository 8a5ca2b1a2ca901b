// Block-wide constants
package rsc_pkg;

  // Horizontal taps, 3 to 5
  localparam int H_TAPS_DEFAULT = 5;

  // Line-buffer depth in 32-bit words, 256 in the narrow derivative
`ifdef RSC_NARROW
  localparam int LINE_WORDS = 256;
`else
  localparam int LINE_WORDS = 512;
`endif

  // Widths that follow from the depth
  localparam int ADDRESS_BITS = $clog2(LINE_WORDS);
  localparam int MAX_SOURCE_WIDTH = 4 * LINE_WORDS;
  // Source column and W - 1
  localparam int COLUMN_BITS = $clog2(MAX_SOURCE_WIDTH);
  // Source width W
  localparam int WIDTH_BITS = COLUMN_BITS + 1;

endpackage
