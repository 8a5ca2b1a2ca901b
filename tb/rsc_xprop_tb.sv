// Four-state start: no control output may be unknown once both resets are released

`timescale 1ns / 1ps

module rsc_xprop_tb;

  localparam int STREAM_WORDS = 16384;
  localparam int SEGMENTS = 5;
  localparam int RUN_CYCLES = 800;
  localparam real PIX_HALF_NS = 6.5;
  localparam real RESET_NS = 104.0;

  // Resets start unknown like everything else, and their fall starts the reset
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_pix_n = 1'bx;
  logic rst_fab_n = 1'bx;
  logic [31:0] s_data = '0;
  logic s_valid = 1'b0;
  logic s_last = 1'b0;
  logic m_ready = 1'b0;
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
    .m_ready(m_ready),
    .st_malformed(st_malformed),
    .st_config_cut(st_config_cut),
    .st_frame_dropped(st_frame_dropped),
    .st_config_valid(st_config_valid),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #(PIX_HALF_NS) clk_pix = ~clk_pix;

  initial begin
    #3.1;
    forever begin
      clk_fab = 1'b1;
      #5.555;
      clk_fab = 1'b0;
      #5.556;
    end
  end

  int errors = 0;
  bit released = 1'b0;

  function automatic void error(string message);
    errors++;
    if (errors <= 20) begin
      $display("error at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // A short stream: the full configuration and five small frames, the first segments
  // of the size run's vectors
  logic [35:0] stream_memory [0:STREAM_WORDS-1];
  int stream_length = 0;

  // A level whose sizes case differs from the common one names its folder with +cases=.
  string case_folder = "tests/cases/";

  task automatic load_stream();
    int markers = 0;
    int index = 0;
    void'($value$plusargs("cases=%s", case_folder));
    for (int i = 0; i < STREAM_WORDS; i++) begin
      stream_memory[i] = '0;
    end
    $readmemh({case_folder, "sizes_stream.hex"}, stream_memory);
    while (index < STREAM_WORDS && markers < SEGMENTS) begin
      if (stream_memory[index][35]) begin
        if (stream_memory[index][34]) break;
        markers++;
      end else begin
        stream_memory[stream_length] = stream_memory[index];
        stream_length++;
      end
      index++;
    end
    if (markers != SEGMENTS) begin
      $display("BENCH FAIL: %ssizes_stream.hex holds fewer than %0d segments", case_folder, SEGMENTS);
      $fatal(1);
    end
  endtask

  int drive_index = 0;

  always @(posedge clk_fab) begin
    if (released) begin
      if (s_valid && s_ready === 1'b1) begin
        drive_index++;
      end
      s_valid <= drive_index < stream_length;
      s_data <= stream_memory[drive_index][31:0];
      s_last <= stream_memory[drive_index][32];
    end
  end

  // Checks from the release on, at every edge of each clock
  int frames = 0;
  int beats = 0;
  int unsigned ready_random = 32'h2468_ace1;

  always @(posedge clk_fab) begin
    if (released && $isunknown(s_ready)) begin
      error("s_ready is unknown");
    end
  end

  always @(posedge clk_pix) begin
    if (released) begin
      if ($isunknown({m_valid, m_last, m_frame_last, m_keep})) begin
        error($sformatf("m_valid %b, m_last %b, m_frame_last %b, m_keep %b", m_valid, m_last, m_frame_last, m_keep));
      end
      if ($isunknown({st_malformed, st_config_cut, st_frame_dropped, st_config_valid})) begin
        error($sformatf("status %b%b%b%b", st_malformed, st_config_cut, st_frame_dropped, st_config_valid));
      end
      if ($isunknown(scan_out)) begin
        error($sformatf("scan_out %b", scan_out));
      end
      if (m_valid === 1'b1 && $isunknown({m_data, m_tag})) begin
        error($sformatf("beat %0d has unknown data %h or tag %h", beats, m_data, m_tag));
      end
      if (m_valid === 1'b1 && m_ready) begin
        beats++;
        if (m_frame_last === 1'b1) frames++;
      end
      ready_random = ready_random ^ (ready_random << 13);
      ready_random = ready_random ^ (ready_random >> 17);
      ready_random = ready_random ^ (ready_random << 5);
      m_ready <= ready_random[3:0] != 4'd0;
    end
  end

  initial begin
    load_stream();

    // The run means something only if the outputs start unknown
    #0.2;
    if (!$isunknown({s_ready, m_valid})) begin
      error("s_ready and m_valid are known before the reset, so the simulation did not start from unknown");
    end

    // Both resets at their minimum length
    #0.3;
    rst_pix_n = 1'b0;
    rst_fab_n = 1'b0;
    #(RESET_NS);
    rst_pix_n = 1'b1;
    rst_fab_n = 1'b1;
    released = 1'b1;
    #0.1;
    if ($isunknown({s_ready, m_valid, m_last, m_frame_last, m_keep, st_malformed, st_config_cut,
                    st_frame_dropped, st_config_valid})) begin
      error("a control output is unknown at the release");
    end

    repeat (RUN_CYCLES) @(posedge clk_pix);
    $display("%0d stream words of %0d taken, %0d beats and %0d frames out in %0d clk_pix cycles",
             drive_index, stream_length, beats, frames, RUN_CYCLES);
    if (frames != SEGMENTS) begin
      error($sformatf("%0d frames came out, %0d were sent", frames, SEGMENTS));
    end
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
