// Pixel core with the line buffers, stepper, window, both paths and the output
module rsc_core import rsc_pkg::*; #(
  parameter int H_TAPS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          scan_mode,

  // Frame control
  input  logic                          frame_start,
  input  logic [WIDTH_BITS-1:0]         frame_src_w,
  input  logic [12:0]                   frame_src_h,
  input  logic [13:0]                   frame_out_w,
  input  logic [13:0]                   frame_out_h,
  input  logic                          frame_end,
  output logic                          frame_busy,

  // Line writes
  input  logic                          line_wvalid,
  input  logic [ADDRESS_BITS-1:0]       line_waddr,
  input  logic [31:0]                   line_wdata,
  input  logic                          line_commit,
  output logic                          line_wready,

  // Configuration
  input  logic [7:0]                    cfg_bin_thr,
  input  logic [7:0]                    cfg_range_thr,
  input  logic [10:0]                   cfg_grad_thr,
  input  logic                          cfg_unmatched_interp,
  input  logic [12:0]                   cfg_step_x,
  input  logic [12:0]                   cfg_step_y,
  input  logic [31:0][24:0]             cfg_tpl_pattern,
  input  logic [31:0][24:0]             cfg_tpl_care,
  input  logic [31:0][3:0]              cfg_tpl_quad,
  input  logic [31:0]                   cfg_tpl_en,
  input  logic [15:0][3:0][8:0]         cfg_vc,
  input  logic [15:0][H_TAPS-1:0][8:0]  cfg_hc,

  // Halftoner
  output logic [15:0]                   m_data,
  output logic [3:0]                    m_tag,
  output logic [1:0]                    m_keep,
  output logic                          m_valid,
  output logic                          m_last,
  output logic                          m_frame_last,
  input  logic                          m_ready
);

  // Writer state
  logic [13:0]          write_limit;
  logic [12:0]          lines_committed;
  logic                 lines_final;
  logic [2:0]           newest_buffer;

  // Read side
  logic [ADDRESS_BITS-1:0] read_address;
  logic [5:0]           read_enable;
  logic [14:0]          rotate_select;
  logic [4:0][31:0]     row_words;

  // Step decisions
  logic                 extract_valid;
  logic                 extract_new;
  logic [1:0]           extract_newest;
  logic                 extract_prior;
  logic [1:0]           extract_older;
  logic [3:0]           extract_vertical_phase;
  logic                 shift_valid;
  logic [1:0]           shift_count;
  logic                 sum_shift_valid;
  logic [1:0]           sum_shift_count;
  logic                 view_offset;
  logic [3:0]           phase0;
  logic [3:0]           phase1;
  logic                 filter_offset;
  logic [1:0]           quadrant0;
  logic [1:0]           quadrant1;
  logic                 beat_valid;
  logic                 beat_last;
  logic                 beat_frame_last;
  logic                 beat_pair;

  // Window
  logic [1:0][3:0][7:0] entering_taps;
  logic [1:0][14:0]     entering_sums;
  logic [5:0][7:0]      column_max;
  logic [5:0][7:0]      column_min;
  logic [5:0][4:0]      column_bits;
  logic [4:1][9:0]      column_sum;
  logic [4:1][8:0]      column_difference;
  logic [3:2][7:0]      column_center;
  logic [1:0][H_TAPS-1:0][14:0] lane_vertical;

  // Lanes
  logic [1:0]           lane_offset;
  logic [1:0][3:0]      lane_phase;
  logic [1:0][1:0]      lane_quadrant;
  logic [1:0]           edge_pixel;
  logic [1:0]           hit;
  logic [1:0]           ink;
  logic [1:0][7:0]      level_ink;
  logic [1:0][7:0]      level_paper;
  logic [1:0][7:0]      level_center;
  logic [1:0][7:0]      contone;

  // Output
  logic                 credit_return;
  logic                 frame_taken;

  rsc_linebuf linebuf (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .frame_start     (frame_start),
    .frame_end       (frame_end),
    .frame_src_w     (frame_src_w),
    .frame_src_h     (frame_src_h),
    .line_wvalid     (line_wvalid),
    .line_waddr      (line_waddr),
    .line_wdata      (line_wdata),
    .line_commit     (line_commit),
    .line_wready     (line_wready),
    .frame_busy      (frame_busy),
    .write_limit     (write_limit),
    .lines_committed (lines_committed),
    .lines_final     (lines_final),
    .newest_buffer   (newest_buffer),
    .read_address    (read_address),
    .read_enable     (read_enable),
    .rotate_select   (rotate_select),
    .row_words       (row_words)
  );

  rsc_stepper stepper (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .frame_start            (frame_start),
    .frame_src_w            (frame_src_w),
    .frame_out_w            (frame_out_w),
    .frame_out_h            (frame_out_h),
    .cfg_step_x             (cfg_step_x),
    .cfg_step_y             (cfg_step_y),
    .frame_taken            (frame_taken),
    .frame_busy             (frame_busy),
    .lines_committed        (lines_committed),
    .lines_final            (lines_final),
    .newest_buffer          (newest_buffer),
    .write_limit            (write_limit),
    .credit_return          (credit_return),
    .read_address           (read_address),
    .read_enable            (read_enable),
    .rotate_select          (rotate_select),
    .extract_valid          (extract_valid),
    .extract_new            (extract_new),
    .extract_newest         (extract_newest),
    .extract_prior          (extract_prior),
    .extract_older          (extract_older),
    .extract_vertical_phase (extract_vertical_phase),
    .shift_valid            (shift_valid),
    .shift_count            (shift_count),
    .view_offset            (view_offset),
    .phase0                 (phase0),
    .phase1                 (phase1),
    .filter_offset          (filter_offset),
    .sum_shift_valid        (sum_shift_valid),
    .sum_shift_count        (sum_shift_count),
    .quadrant0              (quadrant0),
    .quadrant1              (quadrant1),
    .beat_valid             (beat_valid),
    .beat_last              (beat_last),
    .beat_frame_last        (beat_frame_last),
    .beat_pair              (beat_pair)
  );

  rsc_window #(
    .H_TAPS (H_TAPS)
  ) window (
    .clk               (clk),
    .scan_en           (scan_en),
    .cfg_bin_thr       (cfg_bin_thr),
    .row_words         (row_words),
    .extract_valid     (extract_valid),
    .extract_new       (extract_new),
    .extract_newest    (extract_newest),
    .extract_prior     (extract_prior),
    .extract_older     (extract_older),
    .entering_taps     (entering_taps),
    .entering_sums     (entering_sums),
    .shift_valid       (shift_valid),
    .shift_count       (shift_count),
    .sum_shift_valid   (sum_shift_valid),
    .sum_shift_count   (sum_shift_count),
    .sum_view_offset   (filter_offset),
    .column_max        (column_max),
    .column_min        (column_min),
    .column_sum        (column_sum),
    .column_difference (column_difference),
    .column_bits       (column_bits),
    .column_center     (column_center),
    .lane_vertical     (lane_vertical)
  );

  rsc_vfilter vfilter (
    .clk            (clk),
    .cfg_vc         (cfg_vc),
    .vertical_phase (extract_vertical_phase),
    .taps           (entering_taps),
    .sums           (entering_sums)
  );

  // Lane 0 views the window at offset 0, lane 1 at 0 or 1
  assign lane_offset = {view_offset, 1'b0};
  assign lane_phase = {phase1, phase0};
  assign lane_quadrant = {quadrant1, quadrant0};

  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    rsc_hfilter #(
      .H_TAPS (H_TAPS)
    ) hfilter (
      .clk         (clk),
      .cfg_hc      (cfg_hc),
      .phase       (lane_phase[lane]),
      .window_sums (lane_vertical[lane]),
      .contone     (contone[lane])
    );

    rsc_segment segment (
      .clk               (clk),
      .cfg_range_thr     (cfg_range_thr),
      .cfg_grad_thr      (cfg_grad_thr),
      .offset            (lane_offset[lane]),
      .column_max        (column_max),
      .column_min        (column_min),
      .column_sum        (column_sum),
      .column_difference (column_difference),
      .column_center     (column_center),
      .edge_pixel        (edge_pixel[lane]),
      .ink               (level_ink[lane]),
      .paper             (level_paper[lane]),
      .center            (level_center[lane])
    );

    rsc_match match (
      .clk             (clk),
      .cfg_tpl_pattern (cfg_tpl_pattern),
      .cfg_tpl_care    (cfg_tpl_care),
      .cfg_tpl_quad    (cfg_tpl_quad),
      .cfg_tpl_en      (cfg_tpl_en),
      .offset          (lane_offset[lane]),
      .column_bits     (column_bits),
      .quadrant        (lane_quadrant[lane]),
      .hit             (hit[lane]),
      .ink             (ink[lane])
    );
  end

  rsc_output output_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .beat_frame_last (beat_frame_last),
    .beat_pair       (beat_pair),
    .edge_pixel      (edge_pixel),
    .hit             (hit),
    .ink             (ink),
    .level_ink       (level_ink),
    .level_paper     (level_paper),
    .level_center    (level_center),
    .contone         (contone),
    .unmatched_interp (cfg_unmatched_interp),
    .m_data          (m_data),
    .m_tag           (m_tag),
    .m_keep          (m_keep),
    .m_valid         (m_valid),
    .m_last          (m_last),
    .m_frame_last    (m_frame_last),
    .m_ready         (m_ready),
    .credit_return   (credit_return),
    .frame_taken     (frame_taken)
  );

endmodule
