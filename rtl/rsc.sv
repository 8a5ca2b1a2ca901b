// Ilhabela-RSC resolution converter
module rsc #(
  parameter int H_TAPS = rsc_pkg::H_TAPS_DEFAULT
) (
  input  logic        clk_pix,
  input  logic        clk_fab,
  input  logic        rst_pix_n,
  input  logic        rst_fab_n,

  // Stream from the strip DMA
  input  logic [31:0] s_data,
  input  logic        s_valid,
  input  logic        s_last,
  output logic        s_ready,

  // Halftoner
  output logic [15:0] m_data,
  output logic [3:0]  m_tag,
  output logic [1:0]  m_keep,
  output logic        m_valid,
  output logic        m_last,
  output logic        m_frame_last,
  input  logic        m_ready,

  // Status
  output logic        st_malformed,
  output logic        st_config_cut,
  output logic        st_frame_dropped,
  output logic        st_config_valid,

  // Test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic pix_rst_n;
  logic fab_rst_n;

  rsc_reset_sync pix_reset (
    .clk       (clk_pix),
    .rst_in_n  (rst_pix_n),
    .scan_mode (scan_mode),
    .rst_out_n (pix_rst_n)
  );

  rsc_reset_sync fab_reset (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_rst_n)
  );

  // Input FIFO
  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic        fifo_last;
  logic        fifo_pop;
  logic        fab_cut;

  rsc_input input_fifo (
    .clk_fab    (clk_fab),
    .fab_rst_n  (fab_rst_n),
    .clk_pix    (clk_pix),
    .pix_rst_n  (pix_rst_n),
    .scan_en    (scan_en),
    .s_data     (s_data),
    .s_valid    (s_valid),
    .s_last     (s_last),
    .s_ready    (s_ready),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_last  (fifo_last),
    .fifo_pop   (fifo_pop),
    .fab_cut    (fab_cut)
  );

  // Parser
  logic        frame_start;
  logic [rsc_pkg::WIDTH_BITS-1:0] frame_src_w;
  logic [12:0] frame_src_h;
  logic [13:0] frame_out_w;
  logic [13:0] frame_out_h;
  logic        frame_end;
  logic        frame_busy;
  logic        line_wvalid;
  logic [rsc_pkg::ADDRESS_BITS-1:0] line_waddr;
  logic [31:0] line_wdata;
  logic        line_commit;
  logic        line_wready;
  logic        config_write;
  logic [8:0]  config_address;
  logic [31:0] config_data;
  logic [8:0]  config_first;
  logic [8:0]  config_last;
  logic        config_complete;
  logic        config_cut;
  logic        malformed;
  logic        frame_dropped;

  rsc_parser parser (
    .clk             (clk_pix),
    .rst_n           (pix_rst_n),
    .scan_en         (scan_en),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_last       (fifo_last),
    .fifo_pop        (fifo_pop),
    .fab_cut         (fab_cut),
    .frame_start     (frame_start),
    .frame_src_w     (frame_src_w),
    .frame_src_h     (frame_src_h),
    .frame_out_w     (frame_out_w),
    .frame_out_h     (frame_out_h),
    .frame_end       (frame_end),
    .frame_busy      (frame_busy),
    .line_wvalid     (line_wvalid),
    .line_waddr      (line_waddr),
    .line_wdata      (line_wdata),
    .line_commit     (line_commit),
    .line_wready     (line_wready),
    .config_write    (config_write),
    .config_address  (config_address),
    .config_data     (config_data),
    .config_first    (config_first),
    .config_last     (config_last),
    .config_complete (config_complete),
    .config_cut      (config_cut),
    .config_valid    (st_config_valid),
    .malformed       (malformed),
    .frame_dropped   (frame_dropped)
  );

  // Configuration
  logic [7:0]                   cfg_bin_thr;
  logic [7:0]                   cfg_range_thr;
  logic [10:0]                  cfg_grad_thr;
  logic                         cfg_unmatched_interp;
  logic [12:0]                  cfg_step_x;
  logic [12:0]                  cfg_step_y;
  logic [31:0][24:0]            cfg_tpl_pattern;
  logic [31:0][24:0]            cfg_tpl_care;
  logic [31:0][3:0]             cfg_tpl_quad;
  logic [31:0]                  cfg_tpl_en;
  logic [15:0][3:0][8:0]        cfg_vc;
  logic [15:0][H_TAPS-1:0][8:0] cfg_hc;

  rsc_config #(.H_TAPS(H_TAPS)) config_registers (
    .clk              (clk_pix),
    .rst_n            (pix_rst_n),
    .scan_en          (scan_en),
    .config_write     (config_write),
    .config_address   (config_address),
    .config_data      (config_data),
    .config_first     (config_first),
    .config_last      (config_last),
    .config_complete  (config_complete),
    .config_cut       (config_cut),
    .malformed        (malformed),
    .frame_dropped    (frame_dropped),
    .cfg_bin_thr      (cfg_bin_thr),
    .cfg_range_thr    (cfg_range_thr),
    .cfg_grad_thr     (cfg_grad_thr),
    .cfg_unmatched_interp (cfg_unmatched_interp),
    .cfg_step_x       (cfg_step_x),
    .cfg_step_y       (cfg_step_y),
    .cfg_tpl_pattern  (cfg_tpl_pattern),
    .cfg_tpl_care     (cfg_tpl_care),
    .cfg_tpl_quad     (cfg_tpl_quad),
    .cfg_tpl_en       (cfg_tpl_en),
    .cfg_vc           (cfg_vc),
    .cfg_hc           (cfg_hc),
    .st_malformed     (st_malformed),
    .st_config_cut    (st_config_cut),
    .st_frame_dropped (st_frame_dropped),
    .st_config_valid  (st_config_valid)
  );

  // Line buffers, filters, matching and output
  rsc_core #(.H_TAPS(H_TAPS)) core (
    .clk             (clk_pix),
    .rst_n           (pix_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .frame_start     (frame_start),
    .frame_src_w     (frame_src_w),
    .frame_src_h     (frame_src_h),
    .frame_out_w     (frame_out_w),
    .frame_out_h     (frame_out_h),
    .line_wvalid     (line_wvalid),
    .line_waddr      (line_waddr),
    .line_wdata      (line_wdata),
    .line_commit     (line_commit),
    .frame_end       (frame_end),
    .cfg_bin_thr     (cfg_bin_thr),
    .cfg_range_thr   (cfg_range_thr),
    .cfg_grad_thr    (cfg_grad_thr),
    .cfg_unmatched_interp (cfg_unmatched_interp),
    .cfg_step_x      (cfg_step_x),
    .cfg_step_y      (cfg_step_y),
    .cfg_tpl_pattern (cfg_tpl_pattern),
    .cfg_tpl_care    (cfg_tpl_care),
    .cfg_tpl_quad    (cfg_tpl_quad),
    .cfg_tpl_en      (cfg_tpl_en),
    .cfg_vc          (cfg_vc),
    .cfg_hc          (cfg_hc),
    .line_wready     (line_wready),
    .frame_busy      (frame_busy),
    .m_data          (m_data),
    .m_tag           (m_tag),
    .m_keep          (m_keep),
    .m_valid         (m_valid),
    .m_last          (m_last),
    .m_frame_last    (m_frame_last),
    .m_ready         (m_ready)
  );

  // Scan outputs
  rsc_scan_gate #(.CHAINS(8)) scan_gate (
    .scan_mode (scan_mode),
    .chain_end (scan_in),
    .scan_out  (scan_out)
  );

endmodule
