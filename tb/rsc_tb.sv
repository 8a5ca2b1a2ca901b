// Top-level testbench of rsc, checked beat by beat against the reference model's vectors

`timescale 1ns / 1ps

module rsc_tb;

  // Sizes and limits
  localparam int STREAM_WORDS = 16384;
  localparam int EXPECT_BEATS = 65536;
  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_GROUPS = 64;
  localparam int FIFO_WORDS = 16;
  localparam real RESET_NS = 104.0;
  localparam real PIX_HALF_NS = 6.5;
  localparam int OVERHEAD_LIMIT = 8;
  localparam int QUIET_CYCLES = 300;
  localparam int STALL_CYCLES = 20000;
  localparam int SCAN_CYCLES = 3000;

  // Run selection
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 13.0;

  // Clocks and ports
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_pix_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic [31:0] s_data = '0;
  logic s_valid = 1'b0;
  logic s_last = 1'b0;
  logic m_ready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Vectors
  logic [35:0] stream_memory [0:STREAM_WORDS-1];
  logic [27:0] expect_memory [0:EXPECT_BEATS-1];
  int segment_start [0:MAX_SEGMENTS-1];
  int segment_length [0:MAX_SEGMENTS-1];
  int segment_count = 0;
  int group_start [0:MAX_GROUPS-1];
  int group_length [0:MAX_GROUPS-1];
  int group_status [0:MAX_GROUPS-1];
  int group_count = 0;

  // Run state
  bit failed = 1'b0;
  bit checking = 1'b0;
  longint pix_cycle = 0;
  longint last_progress_cycle = 0;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("run %s, time %0.1f ns, pixel cycle %0d", test_name, $realtime, pix_cycle);
      $display("BENCH FAIL: %s", message);
    end
    $fatal(1);
  endfunction

  function automatic int unsigned xorshift(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // clk_fab starts at a phase set by the seed. Its half periods alternate
  // between 5.555 and 5.556 ns to give 11.111 ns.
  real fab_phase_ns = 0.0;

  initial begin
    forever begin
      #(PIX_HALF_NS);
      clk_pix = ~clk_pix;
    end
  end

  initial begin
    #0.001;
    #(fab_phase_ns);
    forever begin
      clk_fab = 1'b1;
      #5.555;
      clk_fab = 1'b0;
      #5.556;
    end
  end

  // Vector loading
  task automatic load_vectors();
    string stream_file;
    string expect_file;
    int index;
    int start;

    stream_file = {"tests/cases/", test_name, "_stream.hex"};
    expect_file = {"tests/cases/", test_name, "_expect.hex"};
    for (int i = 0; i < STREAM_WORDS; i++) begin
      stream_memory[i] = '0;
    end
    for (int i = 0; i < EXPECT_BEATS; i++) begin
      expect_memory[i] = '0;
    end
    $readmemh(stream_file, stream_memory);
    $readmemh(expect_file, expect_memory);

    index = 0;
    start = 0;
    while (1) begin
      if (index >= STREAM_WORDS) begin
        fail({"no end marker in ", stream_file, " (missing or too long)"});
        return;
      end
      if (stream_memory[index][35]) begin
        if (stream_memory[index][34]) begin
          break;
        end
        if (stream_memory[index][31:0] != segment_count) begin
          fail({"segment numbers out of order in ", stream_file});
          return;
        end
        segment_start[segment_count] = start;
        segment_length[segment_count] = index - start;
        segment_count++;
        start = index + 1;
      end
      index++;
    end

    index = 0;
    start = 0;
    while (1) begin
      if (index >= EXPECT_BEATS) begin
        fail({"no end marker in ", expect_file, " (missing or too long)"});
        return;
      end
      if (expect_memory[index][27]) begin
        if (expect_memory[index][26]) begin
          break;
        end
        if (expect_memory[index][15:0] != group_count) begin
          fail({"group numbers out of order in ", expect_file});
          return;
        end
        group_start[group_count] = start;
        group_length[group_count] = index - start;
        group_status[group_count] = expect_memory[index][19:16];
        group_count++;
        start = index + 1;
      end
      index++;
    end
    $display("loaded %0d stream segments and %0d expected groups for run %s", segment_count, group_count, test_name);
  endtask

  function automatic void need_vectors(int segments, int groups);
    if (segment_count != segments || group_count != groups) begin
      fail($sformatf("vector files of run %s hold %0d segments and %0d groups, the run needs %0d and %0d",
                     test_name, segment_count, group_count, segments, groups));
    end
  endfunction

  // Stream driver (clk_fab)

  int drive_queue [$];
  int drive_segment = -1;
  int drive_index = 0;
  bit presenting = 1'b0;
  bit finish_packet = 1'b0;
  bit in_packet = 1'b0;
  int gap_percent = 0;
  int unsigned drive_random = 32'h2545_f491;
  longint words_taken = 0;
  longint words_since_flush = 0;
  int segment_taken = 0;
  int last_segment = -1;
  longint taken_order [0:STREAM_WORDS-1];
  realtime taken_time [0:STREAM_WORDS-1];
  bit pix_reset_active = 1'b0;
  int fab_edges_in_pix_reset = 0;
  int fab_edges_in_fab_reset = 0;

  // A simulator that starts a flop at random and holds its reset low from
  // time zero may clear it only at the first clock edge, so the power-on
  // reset is judged from the second edge.
  bit power_on_reset = 1'b0;

  function automatic void present_next();
    if (drive_segment >= 0 && drive_index >= segment_length[drive_segment]) begin
      drive_segment = -1;
    end
    if (drive_segment < 0 && drive_queue.size() > 0) begin
      drive_segment = drive_queue.pop_front();
      drive_index = 0;
      segment_taken = 0;
      last_segment = drive_segment;
    end
    if (drive_segment >= 0 && (gap_percent == 0 || (xorshift(drive_random) % 100) >= gap_percent)) begin
      s_valid <= 1'b1;
      s_data <= stream_memory[segment_start[drive_segment] + drive_index][31:0];
      s_last <= stream_memory[segment_start[drive_segment] + drive_index][32];
      presenting = 1'b1;
    end
    else begin
      s_valid <= 1'b0;
      s_data <= xorshift(drive_random);
      s_last <= 1'b0;
    end
  endfunction

  always @(posedge clk_fab) begin
    if (checking) begin
      if (!rst_fab_n) begin
        fab_edges_in_fab_reset++;
      end
      if (!rst_fab_n && s_ready !== 1'b0 && (fab_edges_in_fab_reset > 1 || !power_on_reset)) begin
        fail($sformatf("s_ready is not low at clk_fab edge %0d of the fabric reset", fab_edges_in_fab_reset));
      end
      if (rst_fab_n && $isunknown(s_ready)) begin
        fail("s_ready is unknown after reset");
      end
      if (pix_reset_active) begin
        fab_edges_in_pix_reset++;
        if (fab_edges_in_pix_reset > 3 && s_ready !== 1'b0) begin
          fail($sformatf("s_ready still high %0d clk_fab edges into the pixel reset", fab_edges_in_pix_reset));
        end
      end
    end

    if (rst_fab_n && s_valid && s_ready === 1'b1) begin
      taken_order[drive_index] = words_taken;
      taken_time[drive_index] = $realtime;
      words_taken++;
      words_since_flush++;
      segment_taken++;
      last_progress_cycle = pix_cycle;
      in_packet = !s_last;
      presenting = 1'b0;
      if (finish_packet && s_last) begin
        finish_packet = 1'b0;
        drive_segment = -1;
      end
      else begin
        drive_index++;
      end
    end

    if (rst_fab_n && !presenting) begin
      present_next();
    end
  end

  // Scoreboard and output monitor (clk_pix)

  int slot_first [$];
  int slot_count [$];
  int slot_mask [$];
  bit slot_optional [$];
  bit slot_truncate [$];
  int slot_position = 0;
  int slot_alive = 0;
  longint beats_taken = 0;

  int ready_percent = 100;
  bit ready_hold_low = 1'b0;
  bit ready_bursts = 1'b0;
  int burst_left = 0;
  bit burst_high = 1'b1;
  int unsigned ready_random = 32'h9e37_79b9;

  int pix_edges_in_reset = 0;
  bit held_beat_pending = 1'b0;
  logic [23:0] held_beat = '0;

  bit line_open = 1'b0;
  bit previous_line_in_frame = 1'b0;
  bit frame_gap_pending = 1'b0;
  longint line_first_cycle = 0;
  longint line_beats = 0;
  longint previous_first_cycle = 0;
  longint previous_beats = 0;
  longint frame_end_cycle = 0;
  longint worst_overhead = -1000000;
  longint worst_frame_gap = -1;
  longint lines_measured = 0;
  longint line_bubbles = 0;
  string frame_gaps = "";
  longint previous_beat_cycle = 0;
  longint worst_overhead_by_group [0:MAX_GROUPS-1];

  function automatic void expect_group(int group);
    if (group >= group_count) begin
      fail($sformatf("group %0d is not in the vector file", group));
    end
    if (group_length[group] > 0) begin
      slot_first.push_back(group);
      slot_count.push_back(1);
      slot_mask.push_back(1);
      slot_optional.push_back(1'b0);
      slot_truncate.push_back(1'b0);
    end
  endfunction

  function automatic void expect_variants(int first, int count, bit truncate);
    slot_first.push_back(first);
    slot_count.push_back(count);
    slot_mask.push_back((1 << count) - 1);
    slot_optional.push_back(1'b1);
    slot_truncate.push_back(truncate);
  endfunction

  function automatic void pop_slot();
    void'(slot_first.pop_front());
    void'(slot_count.pop_front());
    void'(slot_mask.pop_front());
    void'(slot_optional.pop_front());
    void'(slot_truncate.pop_front());
    slot_position = 0;
    slot_alive = 0;
  endfunction

  function automatic string beat_text(logic [23:0] beat);
    return $sformatf("data=%04h tag=%h keep=%b last=%b frame_last=%b",
                     beat[15:0], beat[19:16], beat[21:20], beat[22], beat[23]);
  endfunction

  function automatic string place_text(int group, int position);
    int line_number = 0;
    int line_beat = 0;
    for (int i = 0; i < position; i++) begin
      line_beat++;
      if (expect_memory[group_start[group] + i][22]) begin
        line_number++;
        line_beat = 0;
      end
    end
    return $sformatf("group %0d beat %0d (output line %0d, beat %0d of the line)", group, position, line_number, line_beat);
  endfunction

  function automatic void check_beat(logic [23:0] beat);
    int alive;
    int group;
    while (1) begin
      if (slot_first.size() == 0) begin
        fail($sformatf("beat %0d is not given by the model: seen %s", beats_taken, beat_text(beat)));
        return;
      end
      alive = 0;
      if (slot_position == 0) begin
        slot_alive = slot_mask[0];
      end
      for (int c = 0; c < slot_count[0]; c++) begin
        group = slot_first[0] + c;
        if (slot_alive[c] && slot_position < group_length[group]
            && expect_memory[group_start[group] + slot_position][23:0] == beat) begin
          alive |= 1 << c;
        end
      end
      if (alive != 0) begin
        slot_alive = alive;
        slot_position++;
        for (int c = 0; c < slot_count[0]; c++) begin
          if (alive[c] && slot_position == group_length[slot_first[0] + c]) begin
            if (slot_count[0] > 1) begin
              $display("  beats %0d to %0d matched group %0d (candidates %0d to %0d)",
                       beats_taken - slot_position + 1, beats_taken, slot_first[0] + c,
                       slot_first[0], slot_first[0] + slot_count[0] - 1);
            end
            pop_slot();
            break;
          end
        end
        return;
      end
      if (slot_position == 0 && slot_optional[0]) begin
        pop_slot();
        continue;
      end
      for (int c = 0; c < slot_count[0]; c++) begin
        if (slot_alive[c]) begin
          group = slot_first[0] + c;
          if (slot_position < group_length[group]) begin
            $display("first mismatch at %s", place_text(group, slot_position));
            $display("  expected %s", beat_text(expect_memory[group_start[group] + slot_position][23:0]));
          end
          else begin
            $display("first mismatch after the end of group %0d", group);
          end
          break;
        end
      end
      $display("  seen     %s", beat_text(beat));
      if (slot_count[0] > 1) begin
        $display("  (candidates: groups %0d to %0d, still possible mask %b)",
                 slot_first[0], slot_first[0] + slot_count[0] - 1, slot_alive);
      end
      fail($sformatf("output beat %0d differs from the model", beats_taken));
      return;
    end
  endfunction

  function automatic void measure_beat(logic [23:0] beat);
    longint overhead;
    longint gap;
    if (line_open && pix_cycle != previous_beat_cycle + 1) begin
      line_bubbles++;
    end
    previous_beat_cycle = pix_cycle;
    if (!line_open) begin
      if (previous_line_in_frame) begin
        overhead = pix_cycle - previous_first_cycle - previous_beats;
        lines_measured++;
        if (overhead > worst_overhead) begin
          worst_overhead = overhead;
        end
        if (slot_first.size() > 0 && overhead > worst_overhead_by_group[slot_first[0]]) begin
          worst_overhead_by_group[slot_first[0]] = overhead;
        end
      end
      if (frame_gap_pending) begin
        gap = pix_cycle - frame_end_cycle;
        if (gap > worst_frame_gap) begin
          worst_frame_gap = gap;
        end
        frame_gaps = {frame_gaps, $sformatf(" %0d", gap)};
        frame_gap_pending = 1'b0;
      end
      line_first_cycle = pix_cycle;
      line_beats = 0;
      line_open = 1'b1;
    end
    line_beats++;
    if (beat[22]) begin
      line_open = 1'b0;
      previous_first_cycle = line_first_cycle;
      previous_beats = line_beats;
      previous_line_in_frame = !beat[23];
      if (beat[23]) begin
        frame_end_cycle = pix_cycle;
        frame_gap_pending = 1'b1;
      end
    end
  endfunction

  function automatic void forget_lines();
    line_open = 1'b0;
    previous_line_in_frame = 1'b0;
    frame_gap_pending = 1'b0;
  endfunction

  function automatic logic next_ready();
    if (ready_hold_low) begin
      return 1'b0;
    end
    if (ready_bursts) begin
      if (burst_left == 0) begin
        burst_high = !burst_high;
        burst_left = burst_high ? 1 + xorshift(ready_random) % 40 : 1 + xorshift(ready_random) % 60;
      end
      burst_left--;
      return burst_high;
    end
    if (ready_percent >= 100) begin
      return 1'b1;
    end
    return (xorshift(ready_random) % 100) < ready_percent;
  endfunction

  always @(posedge clk_pix) begin
    logic [23:0] beat;
    pix_cycle++;
    beat = {m_frame_last, m_last, m_keep, m_tag, m_data};

    if (checking) begin
      if (!rst_pix_n) begin
        pix_edges_in_reset++;
        if (pix_edges_in_reset > 1 && m_valid !== 1'b0) begin
          fail($sformatf("m_valid is not low at clk_pix edge %0d of the pixel reset", pix_edges_in_reset));
        end
      end
      else if ($isunknown({m_valid, st_malformed, st_config_cut, st_frame_dropped, st_config_valid})) begin
        fail("m_valid or a status output is unknown after reset");
      end
      if (!scan_mode && scan_out !== 8'h00) begin
        fail($sformatf("scan_out is %02h in functional mode", scan_out));
      end

      if (held_beat_pending && rst_pix_n) begin
        if (m_valid !== 1'b1) begin
          fail($sformatf("m_valid fell before beat %0d was taken (was %s)", beats_taken, beat_text(held_beat)));
        end
        else if (beat !== held_beat) begin
          fail($sformatf("beat %0d changed while m_valid was high: was %s, now %s",
                         beats_taken, beat_text(held_beat), beat_text(beat)));
        end
      end
      held_beat_pending = 1'b0;

      if (m_valid === 1'b1 && m_ready) begin
        if ($isunknown(beat)) begin
          fail($sformatf("beat %0d has unknown bits: %s", beats_taken, beat_text(beat)));
        end
        if (beat[23] && !beat[22]) begin
          fail($sformatf("beat %0d has m_frame_last without m_last", beats_taken));
        end
        measure_beat(beat);
        check_beat(beat);
        beats_taken++;
        last_progress_cycle = pix_cycle;
      end
      else if (m_valid === 1'b1 && rst_pix_n) begin
        held_beat_pending = 1'b1;
        held_beat = beat;
      end

      if (!rst_pix_n && pix_edges_in_reset == 1) begin
        forget_lines();
        if (slot_first.size() > 0 && slot_truncate[0]) begin
          pop_slot();
        end
      end

      if (pix_cycle - last_progress_cycle > STALL_CYCLES) begin
        fail($sformatf("no progress for %0d clk_pix cycles: %0d expected groups open, driver segment %0d, %0d segments queued, s_ready=%b, m_valid=%b",
                       STALL_CYCLES, slot_first.size(), drive_segment, drive_queue.size(), s_ready, m_valid));
      end
    end

    m_ready <= next_ready();
  end

  // Sequence helpers

  function automatic void send(int segment);
    if (segment >= segment_count) begin
      fail($sformatf("segment %0d is not in the vector file", segment));
    end
    drive_queue.push_back(segment);
  endfunction

  function automatic bit driver_idle();
    return drive_queue.size() == 0 && drive_segment < 0 && !presenting;
  endfunction

  task automatic wait_pix(int cycles);
    repeat (cycles) @(posedge clk_pix);
  endtask

  // Wait until every word is taken and every expected beat seen, then for a
  // quiet period in which any further beat fails the run.
  task automatic wait_done(string what);
    last_progress_cycle = pix_cycle;
    while (!(driver_idle() && slot_first.size() == 0)) begin
      @(posedge clk_pix);
    end
    wait_pix(QUIET_CYCLES);
    if (slot_first.size() != 0) begin
      fail({"beats expected after the quiet period of ", what});
    end
    $display("%0.1f ns: %s done, %0d beats and %0d words so far", $realtime, what, beats_taken, words_taken);
  endtask

  function automatic string status_text(int value);
    return $sformatf("config_valid=%b frame_dropped=%b config_cut=%b malformed=%b",
                     value[3], value[2], value[1], value[0]);
  endfunction

  function automatic int status_now();
    return {st_config_valid, st_frame_dropped, st_config_cut, st_malformed};
  endfunction

  function automatic void check_status(int mask, int value, string what);
    if ((status_now() & mask) != (value & mask)) begin
      $display("status after %s", what);
      $display("  expected %s (mask %b)", status_text(value), mask[3:0]);
      $display("  seen     %s", status_text(status_now()));
      fail({"status outputs differ after ", what});
    end
  endfunction

  function automatic void check_group_status(int group, string what);
    check_status(4'b1111, group_status[group], what);
  endfunction

  // Both resets from whatever state the simulator starts in. The test pins
  // are walked while the resets are held, and the resets then stay asserted
  // for their minimum length in functional mode.
  task automatic power_on();
    #0.5;
    rst_pix_n = 1'b0;
    rst_fab_n = 1'b0;
    checking = 1'b1;
    power_on_reset = 1'b1;
    pix_reset_active = 1'b1;
    fab_edges_in_pix_reset = 0;
    fab_edges_in_fab_reset = 0;
    pix_edges_in_reset = 0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int i = 0; i < 9; i++) begin
      scan_in = (i < 8) ? 8'h01 << i : 8'h00;
      #5.0;
    end
    scan_in = 8'hff;
    #5.0;
    scan_in = 8'h00;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    #(RESET_NS);
    check_status(4'b1111, 0, "power-on reset, before release");
    rst_pix_n = 1'b1;
    rst_fab_n = 1'b1;
    pix_reset_active = 1'b0;
    power_on_reset = 1'b0;
    m_ready <= 1'b1;
  endtask

  // Reset kinds
  localparam int RESET_PIX = 1;
  localparam int RESET_FAB = 2;
  localparam int RESET_BOTH = 3;

  // Lines of a segment's frame, by the position of each line's last word
  int line_end_position [0:63];
  int line_end_count = 0;

  function automatic void find_line_ends(int segment);
    int header_type = 0;
    bit at_header = 1'b1;
    logic [35:0] word;
    line_end_count = 0;
    for (int i = 0; i < segment_length[segment]; i++) begin
      word = stream_memory[segment_start[segment] + i];
      if (at_header) begin
        header_type = word[31:28];
      end
      at_header = word[32];
      if (word[32] && header_type == 3 && line_end_count < 64) begin
        line_end_position[line_end_count] = i;
        line_end_count++;
      end
    end
  endfunction

  // After a fabric reset, the frame of the segment being sent ends after k
  // complete lines. A line whose last word was taken with at least a FIFO's
  // worth of words behind it has surely reached the parser, and a line whose
  // last word was not taken cannot be complete.
  function automatic void bound_variants(int first, int count);
    int lines_sure = 0;
    int lines_possible = 0;
    int mask = 0;
    int complete;
    for (int n = 0; n < line_end_count; n++) begin
      if (line_end_position[n] < segment_taken) begin
        lines_possible++;
        if (words_taken - taken_order[line_end_position[n]] > FIFO_WORDS) begin
          lines_sure++;
        end
      end
    end
    for (int c = 0; c < count; c++) begin
      complete = line_end_count - c;
      if (complete >= lines_sure && complete <= lines_possible) begin
        mask |= 1 << c;
      end
    end
    $display("  fabric reset: frame ends after %0d to %0d complete lines", lines_sure, lines_possible);
    if (slot_first.size() > 0 && slot_first[0] == first) begin
      slot_mask[0] = mask;
      slot_optional[0] = lines_sure == 0;
      if (slot_position > 0) begin
        slot_alive = slot_alive & mask;
        if (slot_alive == 0) begin
          fail("beats already sent belong to no frame that the fabric reset allows");
        end
      end
      else if (mask == 0) begin
        pop_slot();
      end
    end
  endfunction

  // Assertion and release of each reset. A fabric reset also resets the
  // stream source, which drops its packet and starts again from the segment
  // queued at the release. A pixel reset alone leaves the source running, so
  // it finishes the packet it has begun.
  function automatic void assert_fab(int variant_first, int variant_count);
    rst_fab_n = 1'b0;
    fab_edges_in_fab_reset = 0;
    if (variant_count > 0) begin
      bound_variants(variant_first, variant_count);
    end
    s_valid <= 1'b0;
    s_last <= 1'b0;
    presenting = 1'b0;
    drive_segment = -1;
    drive_queue.delete();
    in_packet = 1'b0;
    finish_packet = 1'b0;
  endfunction

  function automatic void assert_pix();
    rst_pix_n = 1'b0;
    if (in_packet || presenting) begin
      finish_packet = 1'b1;
    end
    else begin
      drive_segment = -1;
      drive_queue.delete();
    end
    pix_reset_active = 1'b1;
    fab_edges_in_pix_reset = 0;
    pix_edges_in_reset = 0;
    ready_percent = 100;
    ready_bursts = 1'b0;
  endfunction

  // Release, with an access offered in the first cycle
  function automatic void release_fab(int after_segment);
    gap_percent = 0;
    if (after_segment >= 0) begin
      drive_queue.push_back(after_segment);
    end
    rst_fab_n = 1'b1;
    words_since_flush = 0;
    if (!presenting) begin
      present_next();
    end
    last_progress_cycle = pix_cycle;
  endfunction

  function automatic void release_pix(int after_segment);
    check_status(4'b1111, 0, "the pixel reset, before release");
    rst_pix_n = 1'b1;
    pix_reset_active = 1'b0;
    m_ready <= 1'b1;
    if (after_segment >= 0) begin
      release_fab(after_segment);
    end
    last_progress_cycle = pix_cycle;
  endfunction

  // One pulse of each reset that the kind names. With both, a stagger above
  // zero asserts the pixel reset first and one below zero the fabric reset
  // first, each held for the length given.
  task automatic reset_pulse(int kind, int after_segment, int variant_first, int variant_count,
                             real length_ns = RESET_NS, real stagger_ns = 0.0);
    real lag;
    lag = stagger_ns < 0.0 ? -stagger_ns : stagger_ns;
    if (kind == RESET_FAB) begin
      assert_fab(variant_first, variant_count);
      #(length_ns);
      release_fab(after_segment);
    end
    else if (kind == RESET_PIX) begin
      assert_pix();
      #(length_ns);
      release_pix(after_segment);
    end
    else if (stagger_ns > 0.0) begin
      assert_pix();
      #(lag);
      assert_fab(0, 0);
      #(length_ns - lag);
      release_pix(-1);
      #(lag);
      release_fab(after_segment);
    end
    else if (stagger_ns < 0.0) begin
      assert_fab(0, 0);
      #(lag);
      assert_pix();
      #(length_ns - lag);
      release_fab(after_segment);
      #(lag);
      release_pix(-1);
    end
    else begin
      assert_pix();
      assert_fab(0, 0);
      #(length_ns);
      release_pix(-1);
      release_fab(after_segment);
    end
  endtask

  // Runs

  task automatic run_workload();
    need_vectors(5, 5);
    power_on();
    for (int g = 0; g < 5; g++) begin
      worst_overhead_by_group[g] = -1000000;
      send(g);
      expect_group(g);
    end
    wait_done("five frames at 1x, 1.5x, 2x, 2x and 4x");
    check_group_status(4, "the workload");
    $display("line overhead at 1x %0d, 1.5x %0d, 2x %0d and %0d, 4x %0d cycles (%0d lines measured)",
             worst_overhead_by_group[0], worst_overhead_by_group[1], worst_overhead_by_group[2],
             worst_overhead_by_group[3], worst_overhead_by_group[4], lines_measured);
    $display("frame gaps in clk_pix cycles:%s", frame_gaps);
    $display("FIGURE line_overhead_cycles %0d", worst_overhead);
    $display("FIGURE frame_gap_cycles %0d", worst_frame_gap);
    if (lines_measured == 0) begin
      fail("no output line was measured");
    end
    if (line_bubbles > 0) begin
      fail($sformatf("%0d cycles without a beat inside output lines, with m_ready high", line_bubbles));
    end
    if (worst_overhead > OVERHEAD_LIMIT) begin
      fail($sformatf("line overhead of %0d cycles is over the limit of %0d", worst_overhead, OVERHEAD_LIMIT));
    end
  endtask

  // Reset runs. Segment 0 is a full configuration and frame B, segment 1 a
  // small configuration and frame A of eight lines (groups 1 to 8: A ended
  // after 8 lines, 7 lines and so on down to 1), segment 2 a frame alone
  // (group 9).
  task automatic run_resets(int kind);
    int trigger;
    int offset_step;
    real offset;
    real stagger;
    bit cut_possible = 1'b0;
    int iterations = 84;
    int a_config_end;
    longint first_beat;
    string label;

    need_vectors(3, 10);
    power_on();
    send(0);
    expect_group(0);
    wait_done("configuration and frame B");
    check_group_status(0, "configuration and frame B");

    // Resets between packets, with the FIFO empty and its pointers away from
    // zero, at minimum length and then five times as long
    for (int pass = 0; pass < 2; pass++) begin
      $display("reset between packets after %0d words (pointer position %0d of %0d)",
               words_since_flush, words_since_flush % (2 * FIFO_WORDS), 2 * FIFO_WORDS);
      if (words_since_flush % FIFO_WORDS == 0) begin
        fail("the reset between packets needs a word count that is not a multiple of the FIFO depth");
      end
      wait_pix(20);
      reset_pulse(kind, -1, 0, 0, pass == 0 ? RESET_NS : 5.0 * RESET_NS);
      wait_pix(40);
      send(2);
      expect_group(9);
      wait_done("a frame alone after the reset between packets");
      check_group_status(9, "a frame alone after the reset between packets");
    end
    if (kind != RESET_FAB) begin
      send(0);
      expect_group(0);
      wait_done("configuration and frame B again");
      check_status(4'b1111, 4'b1100, "configuration and frame B after the dropped frame");
    end

    find_line_ends(1);
    a_config_end = 0;
    while (!stream_memory[segment_start[1] + a_config_end][32]) begin
      a_config_end++;
    end

    for (int iteration = 0; iteration < iterations; iteration++) begin
      // Resets land in 3.25 ns steps over the 100 ns after the word that
      // completes line 1, and over the 50 ns after a configuration word and
      // after the first word of the frame header. The rest spread over the
      // packets and then over the output.
      if (iteration < 32) begin
        trigger = line_end_position[1];
        offset_step = iteration;
      end
      else if (iteration < 48) begin
        trigger = 1;
        offset_step = iteration - 32;
      end
      else if (iteration < 64) begin
        trigger = a_config_end + 1;
        offset_step = iteration - 48;
      end
      else if (iteration < 80) begin
        trigger = (iteration * 7) % segment_length[1];
        offset_step = (iteration * 5) % 16;
      end
      else begin
        trigger = -(1 + (iteration - 80) * 120);
        offset_step = (iteration * 3) % 16;
      end
      offset = 0.137 + 3.25 * offset_step;

      // With both resets, one in two iterations staggers them by 5 to 64 ns
      stagger = 0.0;
      if (kind == RESET_BOTH && iteration % 4 == 1) begin
        stagger = 5.0 + (iteration * 13) % 60;
      end
      else if (kind == RESET_BOTH && iteration % 4 == 3) begin
        stagger = -(5.0 + (iteration * 13) % 60);
      end

      ready_percent = (iteration % 2 == 1) ? 60 : 100;
      gap_percent = (iteration % 3 == 2) ? 25 : 0;
      first_beat = beats_taken;
      send(1);
      expect_variants(1, 8, kind != RESET_FAB);

      if (trigger >= 0) begin
        wait (last_segment == 1 && segment_taken > trigger);
        if (taken_time[trigger] + offset > $realtime) begin
          #(taken_time[trigger] + offset - $realtime);
        end
      end
      else begin
        wait (beats_taken > first_beat - trigger - 1);
        #(offset);
      end

      if (kind == RESET_FAB && in_packet && last_segment == 1 && segment_taken <= a_config_end) begin
        cut_possible = 1'b1;
      end
      if (kind == RESET_FAB && last_segment == 1 && segment_taken > a_config_end
          && words_taken - taken_order[a_config_end] <= FIFO_WORDS) begin
        cut_possible = 1'b1;
      end
      label = $sformatf("iteration %0d", iteration);
      $display("%s: reset %0.3f ns after %s %0d of frame A, stagger %0.0f ns, m_ready %0d%%, stream gaps %0d%%",
               label, offset, trigger >= 0 ? "word" : "beat", trigger >= 0 ? trigger : -trigger - 1,
               stagger, ready_percent, gap_percent);
      reset_pulse(kind, 0, 1, 8, RESET_NS, stagger);
      gap_percent = 0;
      expect_group(0);
      wait_done(label);

      if (kind == RESET_FAB) begin
        check_status(4'b1101, 4'b1000, label);
        if (!cut_possible) begin
          check_status(4'b0010, 4'b0000, {label, " (no configuration packet was cut)"});
        end
      end
      else if (kind == RESET_BOTH) begin
        check_group_status(0, label);
      end
      else begin
        check_status(4'b1010, 4'b1000, label);
      end
    end
  endtask

  // Every chain is filled from its input for longer than any chain is long,
  // first with 55 and then with AA. Each chain end must then follow its input,
  // either way up, which holds in the RTL and with the chains stitched.
  task automatic scan_flush();
    logic [7:0] first_seen;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 8'h55;
    wait_pix(SCAN_CYCLES);
    first_seen = scan_out;
    scan_in = 8'haa;
    wait_pix(SCAN_CYCLES);
    if ($isunknown({first_seen, scan_out}) || (first_seen ^ scan_out) != 8'hff) begin
      fail($sformatf("scan_out gave %02h for chains filled with 55 and %02h for aa", first_seen, scan_out));
    end
    scan_in = 8'h00;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    $display("%0.1f ns: scan chains flushed with 55 and aa, scan_out %02h and %02h",
             $realtime, first_seen, scan_out);
  endtask

  task automatic run_config();
    need_vectors(9, 9);
    scan_flush();
    power_on();
    send(0);
    send(1);
    expect_group(0);
    expect_group(1);
    wait_done("a frame, a configuration change between frames and a second frame");
    check_group_status(1, "the configuration change between frames");
    send(2);
    expect_group(2);
    wait_done("a configuration packet inside a frame");
    check_group_status(2, "the configuration packet inside a frame");
    send(3);
    expect_group(3);
    wait_done("a configuration packet after a frame with no complete line");
    check_group_status(3, "the frame with no complete line");
    send(4);
    expect_group(4);
    wait_done("a complete packet that covers part of a section");
    check_group_status(4, "the partial packet");
    send(5);
    expect_group(5);
    wait_done("32 templates that each hit, at a scale that visits every phase");
    check_group_status(5, "the 32 templates");
    send(6);
    expect_group(6);
    wait_done("a sharpening kernel with negative outer taps at every phase");
    check_group_status(6, "the sharpening kernel");
    send(7);
    expect_group(7);
    wait_done("template 3 disabled by a packet that covers part of the section");
    check_group_status(7, "template 3 disabled");
    send(8);
    expect_group(8);
    wait_done("writes to unnamed addresses and unused taps, and ranges that end on 0x17F and on 0x180");
    check_group_status(8, "the configuration ranges that end on 0x17F and on 0x180");
  endtask

  task automatic run_config_cut();
    string names [0:9];
    names[0] = "configuration and a frame";
    names[1] = "a vertical packet cut by a fabric reset, and a frame with a line packet of one word";
    names[2] = "the vertical repair, and a frame";
    names[3] = "a template packet cut by an early s_last, and a frame";
    names[4] = "a complete thresholds packet, and a frame";
    names[5] = "the template repair, and a frame";
    names[6] = "a thresholds packet one word long, and a frame";
    names[7] = "the thresholds repair, and a frame";
    names[8] = "a configuration packet of its header alone, and a frame";
    names[9] = "the thresholds repair again, and a frame";
    need_vectors(11, 10);
    power_on();
    send(0);
    expect_group(0);
    wait_done(names[0]);
    check_group_status(0, names[0]);

    // We cut the vertical coefficient packet after its word 40, when its
    // header has a FIFO's worth of words behind it and its last word is not
    // yet taken.
    send(1);
    wait (last_segment == 1 && segment_taken > 40);
    #1.3;
    if (segment_taken >= segment_length[1]) begin
      fail("the vertical packet ended before the fabric reset");
    end
    reset_pulse(RESET_FAB, 2, 0, 0);
    expect_group(1);
    wait_done(names[1]);
    check_group_status(1, names[1]);

    for (int g = 2; g < 10; g++) begin
      send(g + 1);
      expect_group(g);
      wait_done(names[g]);
      check_group_status(g, names[g]);
    end
  endtask

  task automatic run_malformed();
    string names [0:9];
    names[0] = "configuration and a frame";
    names[1] = "packets of types 0, 4 and 15, and a frame";
    names[2] = "a configuration range beyond 0x17F, and a frame";
    names[3] = "a line with no frame open, frame headers of one and three words, and a frame";
    names[4] = "a line one word short in mid-frame, and a frame";
    names[5] = "a line one word long in mid-frame, and a frame";
    names[6] = "a line out of order, and a frame";
    names[7] = "a packet of type 7 in place of a frame's last line, and a frame";
    names[8] = "a one-word frame header inside an open frame, and a frame";
    names[9] = "a one-word line packet inside an open frame, a one-word configuration header out of range, and a frame";
    need_vectors(10, 10);
    power_on();
    for (int g = 0; g < 10; g++) begin
      send(g);
      expect_group(g);
      wait_done(names[g]);
      check_group_status(g, names[g]);
    end
  endtask

  task automatic run_sizes();
    need_vectors(18, 18);
    power_on();
    for (int g = 0; g < 18; g++) begin
      send(g);
      expect_group(g);
    end
    wait_done("frames of source widths 1 to 2,048, heights 1 to 40 and output widths 1 to 8,192");
    check_group_status(17, "the frames of every size");
  endtask

  task automatic run_stalls();
    need_vectors(5, 5);
    power_on();
    gap_percent = 30;

    // Long stall before the first beat, then one in mid-line
    ready_hold_low = 1'b1;
    m_ready <= 1'b0;
    send(0);
    expect_group(0);
    wait (m_valid === 1'b1);
    wait_pix(1500);
    ready_hold_low = 1'b0;
    wait (beats_taken >= 150);
    ready_hold_low = 1'b1;
    wait_pix(800);
    ready_hold_low = 1'b0;
    wait_done("a frame with stalls of 1,500 and 800 cycles");
    check_group_status(0, "the first frame");

    ready_percent = 50;
    send(1);
    expect_group(1);
    wait_done("a frame with m_ready high half of the time");

    ready_percent = 100;
    ready_bursts = 1'b1;
    gap_percent = 60;
    send(2);
    expect_group(2);
    wait_done("a frame with bursts of m_ready and sparse s_valid");

    ready_bursts = 1'b0;
    ready_percent = 20;
    gap_percent = 10;
    send(3);
    expect_group(3);
    wait_done("a frame with m_ready high a fifth of the time");

    // Sixteen lines, so the writer waits for free line buffers behind the stalls
    ready_percent = 100;
    ready_bursts = 1'b1;
    gap_percent = 0;
    send(4);
    expect_group(4);
    wait_done("a frame of sixteen lines with bursts of m_ready");
    check_group_status(4, "the stalled frames");
  endtask

  // Main

  initial begin
    realtime limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_random = drive_random ^ (seed * 32'h9e37_79b9);
    ready_random = ready_random ^ (seed * 32'h85eb_ca6b);
    if (drive_random == 0) drive_random = 1;
    if (ready_random == 0) ready_random = 1;
    fab_phase_ns = 0.001 * ((seed * 7919) % 11000);
    for (int g = 0; g < MAX_GROUPS; g++) begin
      worst_overhead_by_group[g] = -1000000;
    end
    $display("run %s, seed %0d, clk_pix 13.0 ns, clk_fab 11.111 ns from %0.3f ns (+period_ns=%0.3f is not used)",
             test_name, seed, fab_phase_ns, period_ns);
    load_vectors();

    limit = 3.0e6;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, limit));
      end
    join_none

    if (test_name == "workload") run_workload();
    else if (test_name == "reset_pix") run_resets(RESET_PIX);
    else if (test_name == "reset_fab") run_resets(RESET_FAB);
    else if (test_name == "reset_both") run_resets(RESET_BOTH);
    else if (test_name == "config") run_config();
    else if (test_name == "config_cut") run_config_cut();
    else if (test_name == "malformed") run_malformed();
    else if (test_name == "sizes") run_sizes();
    else if (test_name == "stalls") run_stalls();
    else fail({"unknown run ", test_name});

    if (!failed) begin
      $display("%0d beats checked, %0d words sent, %0d clk_pix cycles", beats_taken, words_taken, pix_cycle);
      $display("FIGURE cycles %0d", pix_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
