// Template match for one lane, of the binarized window against 32 templates, lowest hit first
module rsc_match (
  input  logic              clk,
  input  logic [31:0][24:0] cfg_tpl_pattern,
  input  logic [31:0][24:0] cfg_tpl_care,
  input  logic [31:0][3:0]  cfg_tpl_quad,
  input  logic [31:0]       cfg_tpl_en,

  // Lane offset, cycle 3
  input  logic              offset,

  // Window, cycle 4
  input  logic [5:0][4:0]   column_bits,

  // Quadrant of the output pixel, cycle 6
  input  logic [1:0]        quadrant,

  // Result, cycle 9
  output logic              hit,
  output logic              ink
);

  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = 8;

  logic [4:0]                view_offset;
  logic [24:0]               window_bits;
  logic [31:0]               hits;
  logic [GROUPS-1:0]         group_hit_next;
  logic [GROUPS-1:0][3:0]    group_quad_next;
  logic [GROUPS-1:0]         group_hit;
  logic [GROUPS-1:0][3:0]    group_quad;
  logic [3:0]                quad_next;
  logic                      earlier_hit;
  logic                      hit_third;
  logic                      ink_third;
  logic                      hit_fourth;
  logic                      ink_fourth;

  // Bit 5 * row + column of the lane's view, with an offset copy per row
  always_ff @(posedge clk) begin
    view_offset <= {5{offset}};
  end

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      for (int column = 0; column < 5; column++) begin
        if (view_offset[row]) begin
          window_bits[5 * row + column] = column_bits[column + 1][row];
        end else begin
          window_bits[5 * row + column] = column_bits[column][row];
        end
      end
    end
  end

  // Compare
  always_ff @(posedge clk) begin
    for (int index = 0; index < 32; index++) begin
      hits[index] <= cfg_tpl_en[index] && (((window_bits ^ cfg_tpl_pattern[index]) & cfg_tpl_care[index]) == 25'd0);
    end
  end

  // First hit within each group of eight
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_hit_next[group] = 1'b0;
      group_quad_next[group] = 4'd0;
      for (int index = GROUP_SIZE - 1; index >= 0; index--) begin
        if (hits[GROUP_SIZE * group + index]) begin
          group_hit_next[group] = 1'b1;
          group_quad_next[group] = cfg_tpl_quad[GROUP_SIZE * group + index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_hit <= group_hit_next;
    group_quad <= group_quad_next;
  end

  // First group with a hit, and the quadrant bit
  always_comb begin
    earlier_hit = 1'b0;
    quad_next = 4'd0;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_hit[group] && !earlier_hit) begin
        quad_next = group_quad[group];
      end
      earlier_hit = earlier_hit || group_hit[group];
    end
  end

  always_ff @(posedge clk) begin
    hit_third <= earlier_hit;
    ink_third <= quad_next[quadrant];
  end

  // Delay to the contone path's length
  always_ff @(posedge clk) begin
    hit_fourth <= hit_third;
    ink_fourth <= ink_third;
  end

  always_ff @(posedge clk) begin
    hit <= hit_fourth;
    ink <= ink_fourth;
  end

endmodule
