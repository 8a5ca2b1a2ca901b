// Ports, clocks, flush state and the frame sent after the resets, shared by the reset benches

  localparam longint FAB_FIRST_PS = 14;
  localparam int STREAM_WORDS = 2048;
  localparam int EXPECT_BEATS = 1024;

  // Clocks and ports
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_pix_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic [31:0] s_data = '0;
  logic s_valid = 1'b0;
  logic s_last = 1'b0;
  wire s_ready;
  wire [15:0] m_data;
  wire [3:0] m_tag;
  wire [1:0] m_keep;
  wire m_valid;
  wire m_last;
  wire m_frame_last;
  wire st_malformed;
  wire st_config_cut;
  wire st_frame_dropped;
  wire st_config_valid;
  wire [7:0] scan_out;

  rsc dut (
    .clk_pix(clk_pix),
    .clk_fab(clk_fab),
    .rst_pix_n(rst_pix_n),
    .rst_fab_n(rst_fab_n),
    .s_data(s_data),
    .s_valid(s_valid),
    .s_last(s_last),
    .s_ready(s_ready),
    .m_data(m_data),
    .m_tag(m_tag),
    .m_keep(m_keep),
    .m_valid(m_valid),
    .m_last(m_last),
    .m_frame_last(m_frame_last),
    .m_ready(1'b1),
    .st_malformed(st_malformed),
    .st_config_cut(st_config_cut),
    .st_frame_dropped(st_frame_dropped),
    .st_config_valid(st_config_valid),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("time %0.3f ns", $realtime);
      $display("BENCH FAIL: %s", message);
    end
    $fatal(1);
  endfunction

  // clk_fab rises at FAB_FIRST_PS + k * 11.111 ns
  initial begin
    #(0.001 * FAB_FIRST_PS);
    forever begin
      clk_fab = 1'b1;
      #5.555;
      clk_fab = 1'b0;
      #5.556;
    end
  end

  // Flush state of each side. Where both clocks rise at one time, each side steps from
  // the other's bits as they were before that time.
  side_t pixel_side;
  side_t fabric_side;
  realtime snapshot_time = -1.0;
  side_t pixel_before;
  side_t fabric_before;

  function automatic void take_snapshot();
    if (snapshot_time != $realtime) begin
      snapshot_time = $realtime;
      pixel_before = pixel_side;
      fabric_before = fabric_side;
    end
  endfunction

  // The first segment of the pixel reset case: its stream, and the beats and status that
  // the reference model gives for it from reset
  logic [35:0] stream_memory [0:STREAM_WORDS-1];
  logic [27:0] expect_memory [0:EXPECT_BEATS-1];
  int stream_length = 0;
  int expect_length = 0;
  logic [3:0] expect_status;

  task automatic load_frame();
    $readmemh("tests/cases/reset_pix_stream.hex", stream_memory);
    $readmemh("tests/cases/reset_pix_expect.hex", expect_memory);
    while (stream_length < STREAM_WORDS && stream_memory[stream_length][35] !== 1'b1) begin
      stream_length++;
    end
    while (expect_length < EXPECT_BEATS && expect_memory[expect_length][27] !== 1'b1) begin
      expect_length++;
    end
    if (stream_length == 0 || stream_length >= STREAM_WORDS || expect_length == 0 || expect_length >= EXPECT_BEATS) begin
      fail("tests/cases/reset_pix_stream.hex or reset_pix_expect.hex holds no first segment or group");
    end
    expect_status = expect_memory[expect_length][19:16];
    $display("frame after the resets: %0d stream words, %0d beats", stream_length, expect_length);
  endtask


  // Output beats against the segment's
  bit beats_on = 1'b0;
  int beats_seen = 0;

  always @(posedge clk_pix) begin
    logic [23:0] beat;
    beat = {m_frame_last, m_last, m_keep, m_tag, m_data};
    if (beats_on && m_valid === 1'b1) begin
      if (beats_seen >= expect_length) begin
        fail($sformatf("beat %0d after the frame's %0d: %h", beats_seen, expect_length, beat));
      end
      else if (beat !== expect_memory[beats_seen][23:0]) begin
        fail($sformatf("beat %0d is %h, the model gives %h", beats_seen, beat, expect_memory[beats_seen][23:0]));
      end
      beats_seen++;
    end
  end

