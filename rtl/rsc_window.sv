// Source window of five rows by six columns around lane 0's column, shared by both lanes.
// Every step reads the word that holds its newest column, and the window takes its two
// newest columns again in every step, the newest one always from that read. A column is
// reduced as it enters to what the lanes need from it (its largest and smallest pixel,
// the sums for the gradient, the binarized pixels, the center pixel and the vertical
// filter sum), and the window holds six such columns.
module rsc_window #(
  parameter int H_TAPS = 4,
  // Lowest window column that a horizontal tap reaches
  localparam int SUMS = 2 - (H_TAPS - 1) / 2
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [7:0]            cfg_bin_thr,

  // Rows, cycle 1
  input  logic [4:0][31:0]      row_words,
  input  logic                  extract_valid,
  input  logic                  extract_new,
  input  logic [1:0]            extract_newest,
  input  logic                  extract_prior,
  input  logic [1:0]            extract_older,

  // Vertical filter, taps out in cycle 2 and sums back in cycle 5
  output logic [1:0][3:0][7:0]  entering_taps,
  input  logic [1:0][14:0]      entering_sums,

  // Shift of the pixel columns, cycle 2, and of the sums with lane 1's view, cycle 4, one
  // cycle ahead of use
  input  logic                  shift_valid,
  input  logic [1:0]            shift_count,
  input  logic                  sum_shift_valid,
  input  logic [1:0]            sum_shift_count,
  input  logic                  sum_view_offset,

  // Window columns in cycle 4, each lane's view of the sums in cycle 6
  output logic [5:0][7:0]       column_max,
  output logic [5:0][7:0]       column_min,
  output logic [5:0][4:0]       column_bits,
  output logic [4:1][9:0]       column_sum,
  output logic [4:1][8:0]       column_difference,
  output logic [3:2][7:0]       column_center,
  output logic [1:0][H_TAPS-1:0][14:0] lane_vertical
);

  // Index 0 is the older entering column, 1 the newest, which always lies in the last word
  logic [4:0][7:0]      last_byte;
  logic [4:0][7:0]      prior_byte;
  logic [4:0][7:0]      prior_now;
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

  // Shift controls, one copy per column
  logic [3:0]           shift_one;
  logic [3:0]           shift_two;
  logic [5:4]           shift_enter;
  logic [3:SUMS]        sum_shift_one;
  logic [3:SUMS]        sum_shift_two;
  logic [5:4]           sum_shift_enter;
  logic [H_TAPS-1:0]    sum_view;

  // Vertical sums
  logic [5:SUMS][14:0]  column_vertical;
  logic [5:SUMS][14:0]  vertical_next;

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

  // Word history. The older entering column lies in the word before the newest one only
  // when it is that word's last pixel, so the history keeps byte 3 of the last read and of
  // the word read before it. The last read is taken every cycle, because the read register
  // holds between steps and the rotation holds for a whole line.
  always_ff @(posedge clk) begin
    for (int row = 0; row < 5; row++) begin
      last_byte[row] <= row_words[row][31:24];
    end
  end

  logic history_clock;

  rsc_clock_gate history_gate (
    .clk         (clk),
    .enable      (extract_valid && extract_new),
    .test_enable (scan_en),
    .gclk        (history_clock)
  );

  always_ff @(posedge history_clock) begin
    prior_byte <= last_byte;
  end

  assign prior_now = extract_new ? last_byte : prior_byte;

  // Column extraction
  always_ff @(posedge clk) begin
    for (int row = 0; row < 5; row++) begin
      if (extract_prior) begin
        entering[0][row] <= prior_now[row];
      end else begin
        entering[0][row] <= row_words[row][8 * extract_older +: 8];
      end
      entering[1][row] <= row_words[row][8 * extract_newest +: 8];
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

  // Shift controls
  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      shift_one[column] <= shift_valid && (shift_count == 2'd1);
      shift_two[column] <= shift_valid && (shift_count == 2'd2);
    end
    for (int column = 4; column < 6; column++) begin
      shift_enter[column] <= shift_valid;
    end
    for (int column = SUMS; column < 4; column++) begin
      sum_shift_one[column] <= sum_shift_valid && (sum_shift_count == 2'd1);
      sum_shift_two[column] <= sum_shift_valid && (sum_shift_count == 2'd2);
    end
    for (int column = 4; column < 6; column++) begin
      sum_shift_enter[column] <= sum_shift_valid;
    end
    for (int tap = 0; tap < H_TAPS; tap++) begin
      sum_view[tap] <= sum_view_offset;
    end
  end

  // Window shift by the step's column count. Columns 4 and 5 take the entering columns in
  // every step, also when the window does not advance.
  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      if (shift_two[column]) begin
        column_max[column] <= column_max[column + 2];
        column_min[column] <= column_min[column + 2];
        column_bits[column] <= column_bits[column + 2];
      end else if (shift_one[column]) begin
        column_max[column] <= column_max[column + 1];
        column_min[column] <= column_min[column + 1];
        column_bits[column] <= column_bits[column + 1];
      end
    end
    for (int column = 1; column < 4; column++) begin
      if (shift_two[column]) begin
        window_sum[column] <= window_sum[column + 2];
        window_difference[column] <= window_difference[column + 2];
      end else if (shift_one[column]) begin
        window_sum[column] <= window_sum[column + 1];
        window_difference[column] <= window_difference[column + 1];
      end
    end
    for (int column = 2; column < 4; column++) begin
      if (shift_two[column]) begin
        window_center[column] <= window_center[column + 2];
      end else if (shift_one[column]) begin
        window_center[column] <= window_center[column + 1];
      end
    end
    for (int column = 4; column < 6; column++) begin
      if (shift_enter[column]) begin
        column_max[column] <= stage_max[column - 4];
        column_min[column] <= stage_min[column - 4];
        column_bits[column] <= stage_bits[column - 4];
        window_sum[column] <= stage_sum[column - 4];
        window_difference[column] <= stage_difference[column - 4];
        window_center[column] <= stage_center[column - 4];
      end
    end
  end

  // Sums arrive two cycles after their pixel columns
  always_comb begin
    vertical_next = column_vertical;
    for (int column = SUMS; column < 4; column++) begin
      if (sum_shift_two[column]) begin
        vertical_next[column] = column_vertical[column + 2];
      end else if (sum_shift_one[column]) begin
        vertical_next[column] = column_vertical[column + 1];
      end
    end
    for (int column = 4; column < 6; column++) begin
      if (sum_shift_enter[column]) begin
        vertical_next[column] = entering_sums[column - 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    column_vertical <= vertical_next;
  end

  // Lane 0 sees the sums at offset 0. Lane 1's view is selected here from the shifted sums,
  // so that the offset select stays out of the horizontal filter's product stage.
  assign lane_vertical[0] = column_vertical[SUMS + H_TAPS - 1:SUMS];

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < H_TAPS; tap++) begin
      if (sum_view[tap]) begin
        lane_vertical[1][tap] <= vertical_next[SUMS + tap + 1];
      end else begin
        lane_vertical[1][tap] <= vertical_next[SUMS + tap];
      end
    end
  end

  assign column_sum = window_sum[4:1];
  assign column_difference = window_difference[4:1];
  assign column_center = window_center[3:2];

endmodule
