// Vertical 4-tap filter on the columns entering the window
module rsc_vfilter (
  input  logic                  clk,
  input  logic [15:0][3:0][8:0] cfg_vc,

  // Output line phase, cycle 1
  input  logic [3:0]            vertical_phase,

  // Rows 1 to 4 of the entering columns, cycle 2
  input  logic [1:0][3:0][7:0]  taps,

  // Sums for the window, cycle 4
  output logic [1:0][14:0]      sums
);

  logic [3:0][8:0]    coefficient;
  logic [11:0]        product_low  [2][4];
  logic signed [12:0] product_high [2][4];
  logic [13:0]        sum_low      [2];
  logic signed [14:0] sum_high     [2];
  logic signed [18:0] total        [2];

  // Phase coefficients
  always_ff @(posedge clk) begin
    coefficient <= cfg_vc[vertical_phase];
  end

  // Products, split at coefficient bit 4 to keep each stage short
  always_ff @(posedge clk) begin
    for (int column = 0; column < 2; column++) begin
      for (int tap = 0; tap < 4; tap++) begin
        product_low[column][tap] <= taps[column][tap] * coefficient[tap][3:0];
        product_high[column][tap] <= signed'({1'b0, taps[column][tap]}) * signed'(coefficient[tap][8:4]);
      end
    end
  end

  // Partial sums
  always_ff @(posedge clk) begin
    for (int column = 0; column < 2; column++) begin
      sum_low[column] <= 14'(product_low[column][0]) + 14'(product_low[column][1]) + 14'(product_low[column][2]) + 14'(product_low[column][3]);
      sum_high[column] <= 15'(product_high[column][0]) + 15'(product_high[column][1]) + 15'(product_high[column][2]) + 15'(product_high[column][3]);
    end
  end

  // Round and scale
  always_comb begin
    for (int column = 0; column < 2; column++) begin
      total[column] = (19'(sum_high[column]) <<< 4) + signed'({5'd0, sum_low[column]}) + 19'sd8;
      sums[column] = 15'(total[column] >>> 4);
    end
  end

endmodule
