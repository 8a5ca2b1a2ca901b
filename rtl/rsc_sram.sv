// Line-buffer macro, port 0 only
module rsc_sram import rsc_pkg::*; (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        csb,
  input  logic        web,
  input  logic [ADDRESS_BITS-1:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // Deselect in test mode so that shifting never writes a line
  logic select_n;

  assign select_n = csb | scan_mode;

  // The macro's clock runs only in cycles in which it is selected, since its view charges
  // every clock edge a read's energy, selected or not. The gate is shut in capture. Its
  // enable leaves scan_mode out while shifting, where the test enable opens it anyway,
  // because the timer takes a gate whose enable is held low as stopped, test enable or not.
  logic macro_clock;

  rsc_clock_gate clock_gate (
    .clk         (clk),
    .enable      (!csb && (scan_en || !scan_mode)),
    .test_enable (scan_en),
    .gclk        (macro_clock)
  );

  // Port 1 is unused and tied off, clock included, because the macro samples csb1 on clk1.
  // The macro is chosen by the define rather than by a generate block on LINE_WORDS,
  // because a generate block would add its own name to the instance path (sram.macro).
`ifdef RSC_NARROW
  sky130_sram_1kbyte_1rw1r_32x256_8 macro (
`else
  sky130_sram_2kbyte_1rw1r_32x512_8 macro (
`endif
    .clk0   (macro_clock),
    .csb0   (select_n),
    .web0   (web),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (ADDRESS_BITS'(0)),
    // Port 1 read data is left open
    /* verilator lint_off PINCONNECTEMPTY */
    .dout1  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

endmodule
