// Source window of five rows by six columns around lane 0's column, shared by both lanes.
// Each row keeps its last two words, so the one or two columns that enter in a step can
// be taken from them. A column is reduced as it enters to what the lanes need from it
// (its largest and smallest pixel, the sums for the gradient, the binarized pixels, the
// center pixel and the vertical filter sum), and the window holds six such columns.
module rsc_window #(
  parameter int H_TAPS = 4,
  // Lowest window column that a horizontal tap reaches
  localparam int SUMS = 2 - (H_TAPS - 1) / 2
) (
  input  logic                  clk,
  input  logic [7:0]            cfg_bin_thr,

  // Rows, cycle 1
  input  logic [4:0][31:0]      row_words,
  input  logic                  extract_valid,
  input  logic                  extract_read,
  input  logic [1:0]            extract_newest,
  input  logic [2:0]            extract_older,

  // Vertical filter, taps out in cycle 2 and sums back in cycle 4
  output logic [1:0][3:0][7:0]  entering_taps,
  input  logic [1:0][14:0]      entering_sums,

  // Shift of the pixel columns in cycle 3 and of the sums in cycle 4
  input  logic                  shift_valid,
  input  logic [1:0]            shift_count,
  input  logic                  sum_shift_valid,
  input  logic [1:0]            sum_shift_count,

  // Window columns in cycle 4, sums in cycle 5
  output logic [5:0][7:0]       column_max,
  output logic [5:0][7:0]       column_min,
  output logic [5:0][4:0]       column_bits,
  output logic [4:1][9:0]       column_sum,
  output logic [4:1][8:0]       column_difference,
  output logic [3:2][7:0]       column_center,
  output logic [5:SUMS][14:0]   column_vertical
);

  // Index 0 is the older entering column, 1 the newest, which always lies in the last word
  logic [4:0][31:0]     last_word;
  logic [4:0][31:0]     prior_word;
  logic [4:0][31:0]     last_now;
  logic [4:0][31:0]     prior_now;
  logic [1:0][4:0][7:0] entering;

  logic [1:0][7:0]      stage_max;
  logic [1:0][7:0]      stage_min;
  logic [1:0][9:0]      stage_sum;
  logic [1:0][8:0]      stage_difference;
  logic [1:0][4:0]      stage_bits;
  logic [1:0][7:0]      stage_center;

  // Columns 5 and 4 also stage the entering columns
  logic [5:1][9:0]      window_sum;
  logic [5:1][8:0]      window_difference;
  logic [5:2][7:0]      window_center;

  // Largest and smallest of five, first index on ties
  function automatic logic [15:0] extremes (input logic [4:0][7:0] value);
    logic [4:0] largest;
    logic [4:0] smallest;
    logic [7:0] high;
    logic [7:0] low;
    largest = 5'b11111;
    smallest = 5'b11111;
    for (int first = 0; first < 5; first++) begin
      for (int second = first + 1; second < 5; second++) begin
        if (value[second] > value[first]) begin
          largest[first] = 1'b0;
        end else begin
          largest[second] = 1'b0;
        end
        if (value[second] < value[first]) begin
          smallest[first] = 1'b0;
        end else begin
          smallest[second] = 1'b0;
        end
      end
    end
    high = 8'd0;
    low = 8'd0;
    for (int index = 0; index < 5; index++) begin
      high = high | (value[index] & {8{largest[index]}});
      low = low | (value[index] & {8{smallest[index]}});
    end
    return {high, low};
  endfunction

  // Word history and column extraction
  always_comb begin
    for (int row = 0; row < 5; row++) begin
      if (extract_read) begin
        last_now[row] = row_words[row];
        prior_now[row] = last_word[row];
      end else begin
        last_now[row] = last_word[row];
        prior_now[row] = prior_word[row];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (extract_valid && extract_read) begin
      last_word <= row_words;
      prior_word <= last_word;
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 5; row++) begin
      if (extract_older[2]) begin
        entering[0][row] <= last_now[row][8 * extract_older[1:0] +: 8];
      end else begin
        entering[0][row] <= prior_now[row][8 * extract_older[1:0] +: 8];
      end
      entering[1][row] <= last_now[row][8 * extract_newest +: 8];
    end
  end

  // Vertical taps are rows 1 to 4
  always_comb begin
    for (int column = 0; column < 2; column++) begin
      for (int tap = 0; tap < 4; tap++) begin
        entering_taps[column][tap] = entering[column][tap + 1];
      end
    end
  end

  // Column reduction
  always_ff @(posedge clk) begin
    for (int column = 0; column < 2; column++) begin
      {stage_max[column], stage_min[column]} <= extremes(entering[column]);
      stage_sum[column] <= 10'(entering[column][1]) + 10'(entering[column][2]) + 10'(entering[column][3]);
      stage_difference[column] <= 9'(entering[column][3]) - 9'(entering[column][1]);
      stage_center[column] <= entering[column][2];
      for (int row = 0; row < 5; row++) begin
        stage_bits[column][row] <= (entering[column][row] >= cfg_bin_thr);
      end
    end
  end

  // Window shift by the step's column count
  always_ff @(posedge clk) begin
    if (shift_valid && (shift_count == 2'd1)) begin
      for (int column = 0; column < 5; column++) begin
        column_max[column] <= column_max[column + 1];
        column_min[column] <= column_min[column + 1];
        column_bits[column] <= column_bits[column + 1];
      end
      for (int column = 1; column < 5; column++) begin
        window_sum[column] <= window_sum[column + 1];
        window_difference[column] <= window_difference[column + 1];
      end
      for (int column = 2; column < 5; column++) begin
        window_center[column] <= window_center[column + 1];
      end
      column_max[5] <= stage_max[1];
      column_min[5] <= stage_min[1];
      column_bits[5] <= stage_bits[1];
      window_sum[5] <= stage_sum[1];
      window_difference[5] <= stage_difference[1];
      window_center[5] <= stage_center[1];
    end else if (shift_valid && (shift_count == 2'd2)) begin
      for (int column = 0; column < 4; column++) begin
        column_max[column] <= column_max[column + 2];
        column_min[column] <= column_min[column + 2];
        column_bits[column] <= column_bits[column + 2];
      end
      for (int column = 1; column < 4; column++) begin
        window_sum[column] <= window_sum[column + 2];
        window_difference[column] <= window_difference[column + 2];
      end
      for (int column = 2; column < 4; column++) begin
        window_center[column] <= window_center[column + 2];
      end
      for (int column = 0; column < 2; column++) begin
        column_max[column + 4] <= stage_max[column];
        column_min[column + 4] <= stage_min[column];
        column_bits[column + 4] <= stage_bits[column];
        window_sum[column + 4] <= stage_sum[column];
        window_difference[column + 4] <= stage_difference[column];
        window_center[column + 4] <= stage_center[column];
      end
    end
  end

  // Sums arrive a cycle after their pixel columns
  always_ff @(posedge clk) begin
    if (sum_shift_valid && (sum_shift_count == 2'd1)) begin
      for (int column = SUMS; column < 5; column++) begin
        column_vertical[column] <= column_vertical[column + 1];
      end
      column_vertical[5] <= entering_sums[1];
    end else if (sum_shift_valid && (sum_shift_count == 2'd2)) begin
      for (int column = SUMS; column < 4; column++) begin
        column_vertical[column] <= column_vertical[column + 2];
      end
      column_vertical[4] <= entering_sums[0];
      column_vertical[5] <= entering_sums[1];
    end
  end

  assign column_sum = window_sum[4:1];
  assign column_difference = window_difference[4:1];
  assign column_center = window_center[3:2];

endmodule
