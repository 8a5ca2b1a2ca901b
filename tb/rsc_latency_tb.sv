// Read-to-output latency of both paths, measured with probes inside the core

`timescale 1ns / 1ps

module rsc_latency_tb;

  localparam int STREAM_WORDS = 4096;
  localparam int EXPECT_LINES = 4096;
  localparam int MAX_FRAMES = 8;
  localparam int HISTORY = 65536;
  localparam int SEARCH = 24;
  localparam int FILL_STEPS = 2;
  localparam int LATENCY_LIMIT = 13;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam real PIX_HALF_NS = 6.5;
  localparam real RESET_NS = 104.0;

  // Clocks and ports
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_pix_n = 1'b1;
  logic rst_fab_n = 1'b1;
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
    #1.7;
    forever begin
      clk_fab = 1'b1;
      #5.555;
      clk_fab = 1'b0;
      #5.556;
    end
  end

  // Vectors
  logic [35:0] stream_memory [0:STREAM_WORDS-1];
  logic [95:0] expect_memory [0:EXPECT_LINES-1];
  int stream_length = 0;
  int frame_count = 0;
  int frame_first [0:MAX_FRAMES-1];
  int frame_beats [0:MAX_FRAMES-1];
  int frame_out_width [0:MAX_FRAMES-1];
  int frame_out_height [0:MAX_FRAMES-1];
  int frame_step [0:MAX_FRAMES-1];
  int frame_width [0:MAX_FRAMES-1];
  int total_beats = 0;

  int errors = 0;
  longint pix_edges = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s", message);
    $fatal(1);
  endfunction

  // Beat errors are printed up to a count, summary errors always
  int beat_errors = 0;

  function automatic void error(string message);
    errors++;
    $display("error: %s", message);
  endfunction

  function automatic void beat_error(string message);
    errors++;
    beat_errors++;
    if (beat_errors <= 10) begin
      $display("error: %s", message);
    end
  endfunction

  function automatic string scale_name(int step);
    if (step == 4096) return "1x";
    if (step == 2731) return "1.5x";
    if (step == 2048) return "2x";
    if (step == 1024) return "4x";
    return $sformatf("step %0d", step);
  endfunction

  task automatic load_vectors();
    int index;
    for (int i = 0; i < STREAM_WORDS; i++) begin
      stream_memory[i] = '0;
    end
    for (int i = 0; i < EXPECT_LINES; i++) begin
      expect_memory[i] = '0;
    end
    $readmemh("tests/cases/latency_stream.hex", stream_memory);
    $readmemh("tests/cases/latency_expect.hex", expect_memory);

    while (stream_length < STREAM_WORDS && !stream_memory[stream_length][35]) begin
      stream_length++;
    end
    if (stream_length == STREAM_WORDS || stream_length == 0) begin
      fail("latency_stream.hex is missing, empty or has no end marker");
    end

    index = 0;
    while (1) begin
      if (index >= EXPECT_LINES) begin
        fail("latency_expect.hex is missing or has no end marker");
      end
      if (expect_memory[index][95]) begin
        if (expect_memory[index][94]) begin
          break;
        end
        if (frame_count == MAX_FRAMES) begin
          fail("too many frames in latency_expect.hex");
        end
        frame_out_width[frame_count] = expect_memory[index][13:0];
        frame_step[frame_count] = expect_memory[index][60:48];
        frame_width[frame_count] = expect_memory[index][43:32];
        frame_out_height[frame_count] = expect_memory[index][77:64];
        frame_first[frame_count] = index + 1;
        frame_beats[frame_count] = 0;
        frame_count++;
      end else begin
        if (frame_count == 0) begin
          fail("latency_expect.hex starts with a beat");
        end
        frame_beats[frame_count - 1]++;
        total_beats++;
      end
      index++;
    end
    for (int f = 0; f < frame_count; f++) begin
      if (frame_beats[f] != frame_out_height[f] * ((frame_out_width[f] + 1) / 2)) begin
        fail($sformatf("frame %0d of latency_expect.hex holds %0d beats", f, frame_beats[f]));
      end
    end
    $display("loaded %0d stream words and %0d beats in %0d frames", stream_length, total_beats, frame_count);
  endtask

  // Stream driver
  int drive_index = 0;

  always @(posedge clk_fab) begin
    if (s_valid && s_ready === 1'b1) begin
      drive_index++;
    end
    if (rst_fab_n && drive_index < stream_length) begin
      s_valid <= 1'b1;
      s_data <= stream_memory[drive_index][31:0];
      s_last <= stream_memory[drive_index][32];
    end else begin
      s_valid <= 1'b0;
      s_last <= 1'b0;
    end
  end

  // Expected beat of a FIFO entry or a port: {pair, frame_last, last, tag 1, tag 0, value 1, value 0}
  function automatic logic [7:0] lane_value(logic [39:0] lane);
    case (lane[36:35])
      2'd0: return lane[7:0];
      2'd1: return lane[31:24];
      2'd2: return lane[23:16];
      default: return lane[15:8];
    endcase
  endfunction

  function automatic logic [22:0] expected_beat(logic [95:0] entry);
    logic [39:0] lane0;
    logic [39:0] lane1;
    lane0 = entry[51:12];
    lane1 = entry[91:52];
    return {entry[11], entry[10], entry[9], lane1[36:35], lane0[36:35], lane_value(lane1), lane_value(lane0)};
  endfunction

  function automatic int beat_line(int beat);
    int remaining = beat;
    for (int f = 0; f < frame_count; f++) begin
      if (remaining < frame_beats[f]) begin
        return frame_first[f] + remaining;
      end
      remaining -= frame_beats[f];
    end
    return -1;
  endfunction

  // Port monitor. With +stalls the halftoner drops its ready at random, so the stepper
  // runs out of credits and waits between steps.
  int port_beats = 0;
  bit stalls = 1'b0;
  int unsigned ready_random = 32'h9e37_79b9;

  always @(posedge clk_pix) begin
    logic [22:0] seen;
    logic [22:0] wanted;
    pix_edges++;
    if (rst_pix_n && m_valid === 1'b1 && m_ready) begin
      seen = {m_keep[1], m_frame_last, m_last, m_tag, m_data};
      if (port_beats >= total_beats) begin
        beat_error($sformatf("beat %0d at the ports is not expected", port_beats));
      end else begin
        wanted = expected_beat(expect_memory[beat_line(port_beats)]);
        if (seen !== wanted) begin
          beat_error($sformatf("port beat %0d: seen %06h, expected %06h", port_beats, seen, wanted));
        end
      end
      port_beats++;
    end
    if (rst_pix_n && stalls) begin
      ready_random = ready_random ^ (ready_random << 13);
      ready_random = ready_random ^ (ready_random >> 17);
      ready_random = ready_random ^ (ready_random << 5);
      m_ready <= ready_random[7:0] < 8'd80;
    end
    if (pix_edges > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d of %0d beats after %0d cycles", port_beats, total_beats, pix_edges));
    end
  end

  // Probes, sampled between edges for the rising edge that follows. A read is a macro
  // selected with its write enable high. Every step reads one address in the buffers
  // of its five rows.
  logic [5:0] macro_read;
  logic [5:0] macro_unknown;
  logic [rsc_pkg::ADDRESS_BITS-1:0] macro_address [6];

  for (genvar index = 0; index < 6; index++) begin : macros
    assign macro_read[index] = (dut.core.linebuf.buffers[index].sram.macro.csb0 === 1'b0)
                               && (dut.core.linebuf.buffers[index].sram.macro.web0 === 1'b1);
    assign macro_unknown[index] = $isunknown({dut.core.linebuf.buffers[index].sram.macro.csb0,
                                              dut.core.linebuf.buffers[index].sram.macro.web0});
    assign macro_address[index] = dut.core.linebuf.buffers[index].sram.macro.addr0;
  end

  longint credit_waits = 0;
  longint read_edge [$];
  int read_word [$];
  longint write_edge [$];
  logic [22:0] write_beat [$];

  logic [15:0] contone_history [HISTORY];
  logic [49:0] segment_history [HISTORY];
  logic [3:0] match_history [HISTORY];

  always @(negedge clk_pix) begin
    longint edge_index;
    int address;
    edge_index = pix_edges + 1;
    if (rst_pix_n) begin
      if (edge_index >= HISTORY) begin
        fail("probe history is full");
      end
      if (macro_unknown != 6'd0) begin
        beat_error($sformatf("macro select or write enable unknown before edge %0d", edge_index));
      end
      if (macro_read != 6'd0) begin
        address = -1;
        for (int index = 0; index < 6; index++) begin
          if (macro_read[index]) begin
            if (address >= 0 && address != macro_address[index]) begin
              beat_error($sformatf("buffers read different addresses at edge %0d", edge_index));
            end
            address = macro_address[index];
          end
        end
        read_edge.push_back(edge_index);
        read_word.push_back(address);
      end
      if (dut.core.output_unit.beat_valid === 1'b1) begin
        write_edge.push_back(edge_index);
        write_beat.push_back(dut.core.output_unit.beat);
      end
      if (dut.core.stepper.credits === 5'd0) begin
        credit_waits++;
      end
      contone_history[edge_index] = dut.core.contone;
      segment_history[edge_index] = {dut.core.edge_pixel, dut.core.level_ink, dut.core.level_paper,
                                     dut.core.level_center};
      match_history[edge_index] = {dut.core.hit, dut.core.ink};
    end
  end

  // Path outputs against the model for one lane at one edge
  function automatic bit contone_matches(longint edge_index, int lane, logic [39:0] expected);
    return contone_history[edge_index][8 * lane +: 8] === expected[7:0];
  endfunction

  function automatic bit segment_matches(longint edge_index, int lane, logic [39:0] expected);
    logic [49:0] seen;
    seen = segment_history[edge_index];
    return seen[48 + lane] === expected[32]
           && seen[32 + 8 * lane +: 8] === expected[15:8]
           && seen[16 + 8 * lane +: 8] === expected[23:16]
           && seen[8 * lane +: 8] === expected[31:24];
  endfunction

  function automatic bit match_matches(longint edge_index, int lane, logic [39:0] expected);
    logic [3:0] seen;
    seen = match_history[edge_index];
    return seen[2 + lane] === expected[33] && (!expected[33] || seen[lane] === expected[34]);
  endfunction

  function automatic string latencies(longint mask);
    string text = "";
    for (int latency = 0; latency < SEARCH; latency++) begin
      if (mask[latency]) begin
        text = {text, $sformatf(" %0d", latency)};
      end
    end
    return text == "" ? " none" : text;
  endfunction

  function automatic int single(longint mask);
    int found = -1;
    for (int latency = 0; latency < SEARCH; latency++) begin
      if (mask[latency]) begin
        if (found >= 0) return -2;
        found = latency;
      end
    end
    return found;
  endfunction

  // Pairing: per output line, FILL_STEPS reads that give no beat, then one read per
  // beat, with beats written into the FIFO in the order of their reads. Each read's
  // word is checked against the newest window column of its step, which shows the
  // pairing.
  int figure = -1;
  int newest_high = -1;

  task automatic analyse();
    longint read_at;
    longint write_at;
    int word;
    int beat_index;
    int beats_per_line;
    int fifo_latency;
    int fifo_low [2];
    int fifo_high [2];
    int lanes_seen [2];
    longint contone_mask;
    longint segment_mask;
    longint match_mask;
    logic [95:0] entry;
    logic [39:0] lane_expected;
    logic [22:0] wanted;
    int path_contone;
    int path_segment;
    int path_match;
    int first_latency;
    longint step_edge [$];
    int step_newest [$];
    int step_word [$];
    int column [2];
    int position;
    int position_word;
    int newest_latency;

    first_latency = -1;
    for (int f = 0; f < frame_count; f++) begin
      beats_per_line = (frame_out_width[f] + 1) / 2;
      contone_mask = '1;
      segment_mask = '1;
      match_mask = '1;
      for (int path = 0; path < 2; path++) begin
        fifo_low[path] = 1 << 30;
        fifo_high[path] = -1;
        lanes_seen[path] = 0;
      end

      for (int line = 0; line < frame_out_height[f]; line++) begin
        // The fill steps bring window columns -2 to 1
        step_edge.delete();
        step_newest.delete();
        step_word.delete();
        for (int step = 0; step < FILL_STEPS; step++) begin
          if (read_edge.size() == 0) begin
            fail($sformatf("frame %0d line %0d: fewer reads than steps", f, line));
          end
          step_edge.push_back(read_edge.pop_front());
          step_newest.push_back(2 * step - 1);
          word = read_word.pop_front();
          step_word.push_back(word);
          if (word != 0) begin
            beat_error($sformatf("frame %0d line %0d: fill step %0d reads word %0d, not 0", f, line, step, word));
          end
        end

        for (int k = 0; k < beats_per_line; k++) begin
          beat_index = line * beats_per_line + k;
          entry = expect_memory[frame_first[f] + beat_index];
          if (read_edge.size() == 0 || write_edge.size() == 0) begin
            fail($sformatf("frame %0d line %0d beat %0d: %0d reads and %0d FIFO writes left",
                           f, line, k, read_edge.size(), write_edge.size()));
          end
          read_at = read_edge.pop_front();
          word = read_word.pop_front();
          write_at = write_edge.pop_front();
          column[0] = (2 * k * frame_step[f]) >> 12;
          column[1] = ((2 * k + 1) * frame_step[f]) >> 12;
          step_edge.push_back(read_at);
          step_newest.push_back(column[0] + 3);
          step_word.push_back(word);
          wanted = expected_beat(entry);
          if (word != entry[8:0]) begin
            beat_error($sformatf("frame %0d line %0d beat %0d: step reads word %0d, its newest column is in word %0d",
                            f, line, k, word, entry[8:0]));
          end
          if (write_beat.pop_front() !== wanted) begin
            beat_error($sformatf("frame %0d line %0d beat %0d: FIFO entry differs from the model (expected %06h)",
                            f, line, k, wanted));
          end
          fifo_latency = int'(write_at - read_at);

          for (int lane = 0; lane < 2; lane++) begin
            lane_expected = lane ? entry[91:52] : entry[51:12];
            if (!lane_expected[37]) begin
              continue;
            end

            // From the read that the lane's newest column (c + 2) came from. Every step
            // takes window columns newest - 1 and newest again, from its own word or from
            // the word read before it, so we look for the last step that took the column
            // and then for the last read of the column's word up to that step.
            newest_latency = -1;
            position = column[lane] + 2;
            position_word = (position < 0 ? 0 : position >= frame_width[f] ? frame_width[f] - 1 : position) >> 2;
            for (int step = step_newest.size() - 1; step >= 0; step--) begin
              if (step_newest[step] - 1 <= position && position <= step_newest[step]) begin
                for (int earlier = step; earlier >= 0; earlier--) begin
                  if (step_word[earlier] == position_word) begin
                    newest_latency = int'(write_at - step_edge[earlier]);
                    break;
                  end
                end
                break;
              end
            end
            if (newest_latency < 0) begin
              beat_error($sformatf("frame %0d line %0d beat %0d: no read brought column %0d", f, line, k, position));
            end
            if (newest_latency > newest_high) newest_high = newest_latency;

            // Tag 0 lanes count for the contone path, tags 1 to 3 for the edge path
            begin
              int path;
              path = (lane_expected[36:35] == 2'd0) ? 0 : 1;
              lanes_seen[path]++;
              if (fifo_latency < fifo_low[path]) fifo_low[path] = fifo_latency;
              if (fifo_latency > fifo_high[path]) fifo_high[path] = fifo_latency;
            end

            // Latencies at which each path's output holds this lane's result
            for (int latency = 0; latency < SEARCH; latency++) begin
              if (!contone_matches(read_at + latency, lane, lane_expected)) contone_mask[latency] = 1'b0;
              if (!segment_matches(read_at + latency, lane, lane_expected)) segment_mask[latency] = 1'b0;
              if (!match_matches(read_at + latency, lane, lane_expected)) match_mask[latency] = 1'b0;
            end
          end
        end
      end

      path_contone = single(contone_mask);
      path_segment = single(segment_mask);
      path_match = single(match_mask);
      $display("%s, %0d beats: FIFO entry after the read, contone lanes %0d (%0d to %0d), edge lanes %0d (%0d to %0d)",
               scale_name(frame_step[f]), frame_beats[f], lanes_seen[0], fifo_low[0], fifo_high[0],
               lanes_seen[1], fifo_low[1], fifo_high[1]);
      $display("      path outputs hold the step's result at: contone%s, segmentation%s, template match%s",
               latencies(contone_mask), latencies(segment_mask), latencies(match_mask));

      // The figure is the longest latency seen on any path at any scale
      foreach (fifo_high[path]) begin
        if (fifo_high[path] > figure) figure = fifo_high[path];
      end
      if (path_contone > figure) figure = path_contone;
      if (path_segment > figure) figure = path_segment;
      if (path_match > figure) figure = path_match;

      if (lanes_seen[0] == 0 || lanes_seen[1] == 0) begin
        error($sformatf("%s: both paths must reach the output", scale_name(frame_step[f])));
        continue;
      end
      if (fifo_low[0] != fifo_high[0] || fifo_low[1] != fifo_high[1] || fifo_low[0] != fifo_low[1]) begin
        error($sformatf("%s: FIFO entry latency differs between beats or paths", scale_name(frame_step[f])));
      end
      if (path_contone < 0 || path_segment < 0 || path_match < 0) begin
        error($sformatf("%s: a path has no single latency", scale_name(frame_step[f])));
        continue;
      end
      if (path_segment != path_match || path_contone != path_segment) begin
        error($sformatf("%s: contone path %0d cycles, edge path %0d (segmentation) and %0d (match)",
                        scale_name(frame_step[f]), path_contone, path_segment, path_match));
      end
      if (path_contone != fifo_low[0]) begin
        error($sformatf("%s: path outputs at %0d cycles, FIFO entry at %0d", scale_name(frame_step[f]),
                        path_contone, fifo_low[0]));
      end
      if (first_latency >= 0 && path_contone != first_latency) begin
        error($sformatf("%s: latency %0d differs from %0d at the first scale", scale_name(frame_step[f]),
                        path_contone, first_latency));
      end
      if (first_latency < 0) first_latency = path_contone;
    end

    if (read_edge.size() != 0 || write_edge.size() != 0) begin
      error($sformatf("%0d reads and %0d FIFO writes are left over", read_edge.size(), write_edge.size()));
    end
  endtask

  initial begin
    stalls = $test$plusargs("stalls");
    load_vectors();

    // Both resets at their minimum length
    #0.5;
    rst_pix_n = 1'b0;
    rst_fab_n = 1'b0;
    #(RESET_NS);
    rst_pix_n = 1'b1;
    rst_fab_n = 1'b1;
    m_ready = 1'b1;

    wait (port_beats >= total_beats);
    repeat (50) @(posedge clk_pix);
    analyse();

    $display("%0d cycles without a credit", credit_waits);
    $display("from the read that brought each lane's newest column, not limited here: up to %0d cycles", newest_high);
    if (stalls && credit_waits == 0) begin
      error("the ready stalls never used up the credits");
    end
    $display("FIGURE latency_cycles %0d", figure);
    if (port_beats != total_beats) begin
      error($sformatf("%0d beats at the ports, %0d expected", port_beats, total_beats));
    end
    if (figure < 0 || figure > LATENCY_LIMIT) begin
      error($sformatf("latency %0d cycles, limit %0d", figure, LATENCY_LIMIT));
    end
    if (errors != 0) begin
      fail($sformatf("%0d errors", errors));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
