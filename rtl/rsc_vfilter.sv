// Vertical 4-tap filter on the columns entering the window
module rsc_vfilter (
  input  logic                  clk,
  input  logic [15:0][3:0][8:0] cfg_vc,

  // Output line phase, cycle 1
  input  logic [3:0]            vertical_phase,

  // Rows 1 to 4 of the entering columns, cycle 2
  input  logic [1:0][3:0][7:0]  taps,

  // Sums for the window, cycle 5
  output logic [1:0][14:0]      sums
);

  logic [3:0][8:0]    coefficient;
  logic [11:0]        product_low  [2][4];
  logic signed [12:0] product_high [2][4];
  logic [8:0]         high_lower   [2];
  logic signed [7:0]  high_upper   [2];
  logic [9:0]         low_lower    [2];
  logic [6:0]         low_upper    [2];
  logic [10:0]        lower        [2];
  logic signed [7:0]  upper        [2];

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

  // Partial sums, each in two bit ranges split at bit 7, with the rounding constant in the
  // low sum. Synthesis builds each adder just fast enough for the stage, so short carry
  // chains are what keeps these stages clear of the margin.
  always_ff @(posedge clk) begin
    for (int column = 0; column < 2; column++) begin
      high_lower[column] <= 9'(product_high[column][0][6:0]) + 9'(product_high[column][1][6:0]) + 9'(product_high[column][2][6:0]) + 9'(product_high[column][3][6:0]);
      high_upper[column] <= signed'({{2{product_high[column][0][12]}}, product_high[column][0][12:7]}) + signed'({{2{product_high[column][1][12]}}, product_high[column][1][12:7]}) + signed'({{2{product_high[column][2][12]}}, product_high[column][2][12:7]}) + signed'({{2{product_high[column][3][12]}}, product_high[column][3][12:7]});
      low_lower[column] <= 10'(product_low[column][0][6:0]) + 10'(product_low[column][1][6:0]) + 10'(product_low[column][2][6:0]) + 10'(product_low[column][3][6:0]) + 10'd8;
      low_upper[column] <= 7'(product_low[column][0][11:7]) + 7'(product_low[column][1][11:7]) + 7'(product_low[column][2][11:7]) + 7'(product_low[column][3][11:7]);
    end
  end

  // Scale, where the low sum's four lowest bits only round. The result is the high sum
  // plus the low sum over 16, kept as a multiple of 128 and a remainder below 2,048.
  always_ff @(posedge clk) begin
    for (int column = 0; column < 2; column++) begin
      lower[column] <= 11'(high_lower[column]) + {1'b0, low_upper[column], 3'd0} + 11'(low_lower[column][9:4]);
      upper[column] <= high_upper[column];
    end
  end

  // Final carry into the upper bits
  always_comb begin
    for (int column = 0; column < 2; column++) begin
      sums[column] = {8'(upper[column] + signed'({4'd0, lower[column][10:7]})), lower[column][6:0]};
    end
  end

endmodule
