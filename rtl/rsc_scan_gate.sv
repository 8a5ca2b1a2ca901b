// Scan outputs, held low outside test mode
module rsc_scan_gate #(
  parameter int CHAINS = 8
) (
  input  logic              scan_mode,
  input  logic [CHAINS-1:0] chain_end,
  output logic [CHAINS-1:0] scan_out
);

  // The scan stitch later connects each chain's last flop to chain_end
  assign scan_out = chain_end & {CHAINS{scan_mode}};

endmodule
