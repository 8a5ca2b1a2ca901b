// Edge or continuous-tone decision for one lane, from the window's range and gradient
module rsc_segment (
  input  logic            clk,
  input  logic [7:0]      cfg_range_thr,
  input  logic [10:0]     cfg_grad_thr,

  // Lane offset, cycle 3
  input  logic            offset,

  // Window, cycle 4
  input  logic [5:0][7:0] column_max,
  input  logic [5:0][7:0] column_min,
  input  logic [4:1][9:0] column_sum,
  input  logic [4:1][8:0] column_difference,
  input  logic [3:2][7:0] column_center,

  // Result, cycle 9
  output logic            edge_pixel,
  output logic [7:0]      ink,
  output logic [7:0]      paper,
  output logic [7:0]      center
);

  // Offset copies for the five columns, the gradient sums and differences, and the center
  logic [7:0]         view_offset;

  logic [4:0][7:0]    view_max;
  logic [4:0][7:0]    view_min;
  logic [2:0][8:0]    view_difference;
  logic [9:0]         sum_left;
  logic [9:0]         sum_right;

  // Stage 1
  logic [7:0]         high_first;
  logic [7:0]         low_first;
  logic signed [10:0] gradient_x;
  logic signed [9:0]  gradient_y_pair;
  logic signed [8:0]  gradient_y_last;
  logic [7:0]         center_first;

  // Stage 2
  logic [7:0]         high_second;
  logic [7:0]         low_second;
  logic [7:0]         range_second;
  logic [10:0]        gradient_x_size;
  logic signed [10:0] gradient_y;
  logic [7:0]         center_second;

  // Stage 3
  logic [7:0]         high_third;
  logic [7:0]         low_third;
  logic               range_pass;
  logic [10:0]        gradient_x_third;
  logic [10:0]        gradient_y_size;
  logic [7:0]         center_third;

  // Stage 4
  logic [7:0]         high_fourth;
  logic [7:0]         low_fourth;
  logic               range_pass_fourth;
  logic [10:0]        gradient;
  logic [7:0]         center_fourth;

  // Largest of five maxima, all pairs compared at once, first index on ties
  function automatic logic [7:0] largest (input logic [4:0][7:0] value);
    logic [4:0] wins;
    logic [7:0] result;
    wins = 5'b11111;
    for (int first = 0; first < 5; first++) begin
      for (int second = first + 1; second < 5; second++) begin
        if (value[second] > value[first]) begin
          wins[first] = 1'b0;
        end else begin
          wins[second] = 1'b0;
        end
      end
    end
    result = 8'd0;
    for (int index = 0; index < 5; index++) begin
      result = result | (value[index] & {8{wins[index]}});
    end
    return result;
  endfunction

  // Smallest of five minima
  function automatic logic [7:0] smallest (input logic [4:0][7:0] value);
    logic [4:0] wins;
    logic [7:0] result;
    wins = 5'b11111;
    for (int first = 0; first < 5; first++) begin
      for (int second = first + 1; second < 5; second++) begin
        if (value[second] < value[first]) begin
          wins[first] = 1'b0;
        end else begin
          wins[second] = 1'b0;
        end
      end
    end
    result = 8'd0;
    for (int index = 0; index < 5; index++) begin
      result = result | (value[index] & {8{wins[index]}});
    end
    return result;
  endfunction

  // Lane view
  always_ff @(posedge clk) begin
    view_offset <= {8{offset}};
  end

  always_comb begin
    for (int column = 0; column < 5; column++) begin
      if (view_offset[column]) begin
        view_max[column] = column_max[column + 1];
        view_min[column] = column_min[column + 1];
      end else begin
        view_max[column] = column_max[column];
        view_min[column] = column_min[column];
      end
    end
    for (int column = 0; column < 3; column++) begin
      view_difference[column] = view_offset[5] ? column_difference[column + 2] : column_difference[column + 1];
    end
    sum_left = view_offset[6] ? column_sum[2] : column_sum[1];
    sum_right = view_offset[6] ? column_sum[4] : column_sum[3];
  end

  // Extremes and gradient terms
  always_ff @(posedge clk) begin
    high_first <= largest(view_max);
    low_first <= smallest(view_min);
    gradient_x <= signed'({1'b0, sum_right}) - signed'({1'b0, sum_left});
    gradient_y_pair <= 10'(signed'(view_difference[0])) + 10'(signed'(view_difference[1]));
    gradient_y_last <= signed'(view_difference[2]);
    center_first <= view_offset[7] ? column_center[3] : column_center[2];
  end

  // Range and gradient sums
  always_ff @(posedge clk) begin
    range_second <= high_first - low_first;
    gradient_x_size <= gradient_x[10] ? 11'(-gradient_x) : 11'(gradient_x);
    gradient_y <= 11'(gradient_y_pair) + 11'(gradient_y_last);
    high_second <= high_first;
    low_second <= low_first;
    center_second <= center_first;
  end

  // Range test and vertical gradient size
  always_ff @(posedge clk) begin
    range_pass <= range_second >= cfg_range_thr;
    gradient_x_third <= gradient_x_size;
    gradient_y_size <= gradient_y[10] ? 11'(-gradient_y) : 11'(gradient_y);
    high_third <= high_second;
    low_third <= low_second;
    center_third <= center_second;
  end

  // Gradient magnitude
  always_ff @(posedge clk) begin
    gradient <= gradient_x_third + gradient_y_size;
    range_pass_fourth <= range_pass;
    high_fourth <= high_third;
    low_fourth <= low_third;
    center_fourth <= center_third;
  end

  // Decision
  always_ff @(posedge clk) begin
    edge_pixel <= range_pass_fourth && (gradient >= cfg_grad_thr);
    ink <= high_fourth;
    paper <= low_fourth;
    center <= center_fourth;
  end

endmodule
