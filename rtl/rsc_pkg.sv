// Block-wide constants
package rsc_pkg;

  // Horizontal taps, 3 to 5
  localparam int H_TAPS_DEFAULT = 5;

endpackage
