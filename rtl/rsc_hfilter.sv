// Horizontal polyphase filter for one lane, with rounding and clamping to 8 bits
module rsc_hfilter #(
  parameter int H_TAPS = 4
) (
  input  logic                         clk,
  input  logic [15:0][H_TAPS-1:0][8:0] cfg_hc,

  // Lane phase, cycle 4
  input  logic [3:0]                   phase,

  // Vertical sums in the lane's view, cycle 6
  input  logic [H_TAPS-1:0][14:0]      window_sums,

  // Result, cycle 9
  output logic [7:0]                   contone
);

  logic [H_TAPS-1:0][3:0]  tap_phase;
  logic [H_TAPS-1:0][8:0]  coefficient;
  logic signed [19:0]      product_low  [H_TAPS];
  logic signed [19:0]      product_high [H_TAPS];
  logic signed [21:0]      sum_low_next;
  logic signed [21:0]      sum_high_next;
  logic signed [21:0]      sum_low;
  logic signed [21:0]      sum_high;
  logic signed [26:0]      total;
  logic signed [16:0]      scaled;

  // Phase, one copy per tap to keep each select's load small
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < H_TAPS; tap++) begin
      tap_phase[tap] <= phase;
    end
  end

  // Phase coefficients
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < H_TAPS; tap++) begin
      coefficient[tap] <= cfg_hc[tap_phase[tap]][tap];
    end
  end

  // Products, split at coefficient bit 4 to keep each stage short
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < H_TAPS; tap++) begin
      product_low[tap] <= signed'(window_sums[tap]) * signed'({1'b0, coefficient[tap][3:0]});
      product_high[tap] <= signed'(window_sums[tap]) * signed'(coefficient[tap][8:4]);
    end
  end

  // Partial sums, with the rounding constant in the low one
  always_comb begin
    sum_low_next = 22'sd512;
    sum_high_next = 22'sd0;
    for (int tap = 0; tap < H_TAPS; tap++) begin
      sum_low_next = sum_low_next + 22'(product_low[tap]);
      sum_high_next = sum_high_next + 22'(product_high[tap]);
    end
  end

  always_ff @(posedge clk) begin
    sum_low <= sum_low_next;
    sum_high <= sum_high_next;
  end

  // Total
  always_ff @(posedge clk) begin
    total <= (27'(sum_high) <<< 4) + 27'(sum_low);
  end

  // Scale and clamp
  assign scaled = 17'(total >>> 10);

  always_comb begin
    if (scaled < 17'sd0) begin
      contone = 8'd0;
    end else if (scaled > 17'sd255) begin
      contone = 8'd255;
    end else begin
      contone = scaled[7:0];
    end
  end

endmodule
