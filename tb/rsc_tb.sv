// Top-level testbench of rsc, checked beat by beat against the reference model's vectors

`timescale 1ns / 1ps

module rsc_tb;

  // Sizes and limits
  localparam int STREAM_WORDS = 16384;
  localparam int EXPECT_BEATS = 65536;
  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_GROUPS = 64;
  localparam int SELECT_LINES = 4096;
  localparam int MACROS = 6;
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

  // With +report_mismatches a differing beat of a group that has one candidate is
  // counted and the run goes on, so that every differing group shows. The run
  // still fails at its end.
  bit report_mismatches = 1'b0;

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
  // A level whose cases differ from the common ones names their folder with +cases=.
  string case_folder = "tests/cases/";
  logic [35:0] stream_memory [0:STREAM_WORDS-1];
  logic [27:0] expect_memory [0:EXPECT_BEATS-1];
  int segment_start [0:MAX_SEGMENTS-1];
  int segment_length [0:MAX_SEGMENTS-1];
  int segment_count = 0;
  int group_start [0:MAX_GROUPS-1];
  int group_length [0:MAX_GROUPS-1];
  int group_status [0:MAX_GROUPS-1];
  int group_count = 0;
  logic [31:0] select_memory [0:SELECT_LINES-1];
  int select_start [0:MAX_SEGMENTS-1];
  int select_length [0:MAX_SEGMENTS-1];
  bit select_unknown [0:MAX_SEGMENTS-1];
  int select_segments = 0;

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
    string select_file;
    int index;
    int start;

    stream_file = {case_folder, test_name, "_stream.hex"};
    expect_file = {case_folder, test_name, "_expect.hex"};
    select_file = {case_folder, test_name, "_selects.hex"};
    for (int i = 0; i < STREAM_WORDS; i++) begin
      stream_memory[i] = '0;
    end
    for (int i = 0; i < EXPECT_BEATS; i++) begin
      expect_memory[i] = '0;
    end
    for (int i = 0; i < SELECT_LINES; i++) begin
      select_memory[i] = '0;
    end
    $readmemh(stream_file, stream_memory);
    $readmemh(expect_file, expect_memory);
    $readmemh(select_file, select_memory);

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

    index = 0;
    start = 0;
    while (1) begin
      if (index >= SELECT_LINES || select_memory[index][31:28] == 0 || select_memory[index][31:28] > 4) begin
        fail({"no end marker in ", select_file, " (missing, too long or a bad line)"});
        return;
      end
      if (select_memory[index][31:28] == 4) begin
        break;
      end
      if (select_memory[index][31:28] == 3) begin
        if (select_memory[index][15:0] != select_segments) begin
          fail({"segment numbers out of order in ", select_file});
          return;
        end
        select_start[select_segments] = start;
        select_length[select_segments] = index - start;
        select_unknown[select_segments] = select_memory[index][16];
        select_segments++;
        start = index + 1;
      end
      index++;
    end
    $display("loaded %0d stream segments, %0d expected groups and the selects of %0d segments for run %s",
             segment_count, group_count, select_segments, test_name);
  endtask

  function automatic void need_vectors(int segments, int groups);
    if (segment_count != segments || group_count != groups || select_segments != segments) begin
      fail($sformatf("vector files of run %s hold %0d segments, %0d groups and %0d select segments, the run needs %0d, %0d and %0d",
                     test_name, segment_count, group_count, select_segments, segments, groups, segments));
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
    fab_edge_model();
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

  // Flush handshake model
  //
  // Each side holds request, flushed and acknowledge, leaves reset at the second
  // edge of its clock after the release, and sees the other side's request and
  // acknowledge through two flops. At an edge where both clocks rise, each side
  // samples the other's bits as they were before that edge.

  bit flush_model_on = 1'b0;
  bit [1:0] fab_release_stages = '0;
  bit [1:0] pix_release_stages = '0;
  bit fab_request_model = 1'b1;
  bit fab_flushed_model = 1'b0;
  bit fab_acknowledge_model = 1'b0;
  bit pix_request_model = 1'b1;
  bit pix_flushed_model = 1'b0;
  bit pix_acknowledge_model = 1'b0;
  bit [1:0] fab_sees_request = '0;
  bit [1:0] fab_sees_acknowledge = '0;
  bit [1:0] pix_sees_request = '0;
  bit [1:0] pix_sees_acknowledge = '0;
  bit fab_request_before = 1'b1;
  bit fab_acknowledge_before = 1'b0;
  bit pix_request_before = 1'b1;
  bit pix_acknowledge_before = 1'b0;
  realtime fab_bits_time = -1.0;
  realtime pix_bits_time = -1.0;

  // What s_ready must be after the last clk_fab edge
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_FREE = 2;
  int ready_rule = READY_LOW;

  // Edges from each release of rst_fab_n to the edge that raises s_ready
  bit fab_release_pending = 1'b0;
  int fab_edges_since_release = 0;
  int fab_releases_timed = 0;
  int ready_edges_least = 0;
  int ready_edges_most = 0;
  int ready_edges_last = 0;

  function automatic void set_fab_bits(bit request, bit flushed, bit acknowledge);
    if (request != fab_request_model || acknowledge != fab_acknowledge_model) begin
      fab_request_before = fab_request_model;
      fab_acknowledge_before = fab_acknowledge_model;
      fab_bits_time = $realtime;
    end
    fab_request_model = request;
    fab_flushed_model = flushed;
    fab_acknowledge_model = acknowledge;
  endfunction

  function automatic void set_pix_bits(bit request, bit flushed, bit acknowledge);
    if (request != pix_request_model || acknowledge != pix_acknowledge_model) begin
      pix_request_before = pix_request_model;
      pix_acknowledge_before = pix_acknowledge_model;
      pix_bits_time = $realtime;
    end
    pix_request_model = request;
    pix_flushed_model = flushed;
    pix_acknowledge_model = acknowledge;
  endfunction

  function automatic bit [1:0] fab_bits_seen();
    return (fab_bits_time == $realtime) ? {fab_request_before, fab_acknowledge_before}
                                        : {fab_request_model, fab_acknowledge_model};
  endfunction

  function automatic bit [1:0] pix_bits_seen();
    return (pix_bits_time == $realtime) ? {pix_request_before, pix_acknowledge_before}
                                        : {pix_request_model, pix_acknowledge_model};
  endfunction

  function automatic void reset_fab_model();
    fab_release_stages = '0;
    fab_sees_request = '0;
    fab_sees_acknowledge = '0;
    set_fab_bits(1'b1, 1'b0, 1'b0);
    ready_rule = READY_LOW;
    fab_release_pending = 1'b0;
  endfunction

  function automatic void reset_pix_model();
    pix_release_stages = '0;
    pix_sees_request = '0;
    pix_sees_acknowledge = '0;
    set_pix_bits(1'b1, 1'b0, 1'b0);
  endfunction

  // One clk_fab edge: check s_ready against the rule of the edge before, then step
  function automatic void fab_edge_model();
    bit active;
    bit [1:0] pixel_bits;
    bit seen_request;
    bit seen_acknowledge;
    bit request_next;
    bit flushed_next;
    bit acknowledge_next;
    if (!flush_model_on) begin
      return;
    end
    if (!(power_on_reset && fab_edges_in_fab_reset < 1)) begin
      if (ready_rule == READY_LOW && s_ready !== 1'b0) begin
        fail($sformatf("s_ready is high while the fabric side is in reset or in a flush (%0d clk_fab edges after the last release)",
                       fab_edges_since_release));
      end
      else if (ready_rule == READY_HIGH && s_ready !== 1'b1) begin
        fail($sformatf("s_ready is low after clk_fab edge %0d from the release of rst_fab_n, where the flush is over",
                       fab_edges_since_release));
      end
    end
    if (!rst_fab_n) begin
      return;
    end

    fab_edges_since_release++;
    active = fab_release_stages[1];
    fab_release_stages = {fab_release_stages[0], 1'b1};
    if (!active) begin
      ready_rule = READY_LOW;
      return;
    end
    seen_request = fab_sees_request[1];
    seen_acknowledge = fab_sees_acknowledge[1];
    pixel_bits = pix_bits_seen();
    fab_sees_request = {fab_sees_request[0], pixel_bits[1]};
    fab_sees_acknowledge = {fab_sees_acknowledge[0], pixel_bits[0]};
    request_next = fab_request_model && !fab_flushed_model;
    flushed_next = fab_request_model ? (fab_flushed_model || seen_acknowledge) : (fab_flushed_model && seen_acknowledge);
    acknowledge_next = seen_request;
    set_fab_bits(request_next, flushed_next, acknowledge_next);
    if (request_next || flushed_next || acknowledge_next) begin
      ready_rule = READY_LOW;
    end
    else if (ready_rule == READY_LOW) begin
      ready_rule = READY_HIGH;
      if (fab_release_pending) begin
        fab_release_pending = 1'b0;
        ready_edges_last = fab_edges_since_release;
        $display("  s_ready high after clk_fab edge %0d from the release of rst_fab_n", fab_edges_since_release);
        if (fab_releases_timed == 0 || fab_edges_since_release < ready_edges_least) begin
          ready_edges_least = fab_edges_since_release;
        end
        if (fab_releases_timed == 0 || fab_edges_since_release > ready_edges_most) begin
          ready_edges_most = fab_edges_since_release;
        end
        fab_releases_timed++;
      end
    end
    else begin
      ready_rule = READY_FREE;
    end
  endfunction

  function automatic void pix_edge_model();
    bit active;
    bit [1:0] fabric_bits;
    bit seen_request;
    bit seen_acknowledge;
    bit request_next;
    bit flushed_next;
    if (!flush_model_on || !rst_pix_n) begin
      return;
    end
    active = pix_release_stages[1];
    pix_release_stages = {pix_release_stages[0], 1'b1};
    if (!active) begin
      return;
    end
    seen_request = pix_sees_request[1];
    seen_acknowledge = pix_sees_acknowledge[1];
    fabric_bits = fab_bits_seen();
    pix_sees_request = {pix_sees_request[0], fabric_bits[1]};
    pix_sees_acknowledge = {pix_sees_acknowledge[0], fabric_bits[0]};
    request_next = pix_request_model && !pix_flushed_model;
    flushed_next = pix_request_model ? (pix_flushed_model || seen_acknowledge) : (pix_flushed_model && seen_acknowledge);
    set_pix_bits(request_next, flushed_next, seen_request);
  endfunction

  always @(negedge rst_fab_n) begin
    reset_fab_model();
  end

  always @(negedge rst_pix_n) begin
    reset_pix_model();
  end

  // Rising edges of clk_pix at 6.5 + 13k ns and of clk_fab at 0.001 + phase + 11.111k ns
  int fab_phase_ps = 0;

  function automatic realtime next_edge(bit pixel_clock);
    longint ps;
    longint period;
    longint first;
    ps = longint'($realtime * 1000.0);
    period = pixel_clock ? 13000 : 11111;
    first = pixel_clock ? 6500 : 1 + fab_phase_ps;
    if (ps < first) begin
      return 0.001 * first;
    end
    return 0.001 * (first + ((ps - first) / period + 1) * period);
  endfunction

  // A reset pin never moves in the time step of a clock edge, where the order of
  // the two would be up to the simulator
  function automatic bit on_clock_edge();
    longint ps;
    ps = longint'($realtime * 1000.0);
    return (ps % 13000 == 6500) || (ps > fab_phase_ps && (ps - 1 - fab_phase_ps) % 11111 == 0);
  endfunction

  task automatic clear_of_edges();
    while (on_clock_edge()) begin
      #0.003;
    end
  endtask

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
  longint mismatches = 0;
  int mismatches_by_group [0:MAX_GROUPS-1];
  int control_mismatches_by_group [0:MAX_GROUPS-1];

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
    logic [23:0] expected;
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
      group = slot_first[0];
      if (report_mismatches && slot_count[0] == 1 && slot_position < group_length[group]) begin
        expected = expect_memory[group_start[group] + slot_position][23:0];
        if (mismatches_by_group[group] == 0) begin
          $display("first mismatch at %s", place_text(group, slot_position));
          $display("  expected %s", beat_text(expected));
          $display("  seen     %s", beat_text(beat));
        end
        mismatches++;
        mismatches_by_group[group]++;
        if (expected[23:16] != beat[23:16]) begin
          control_mismatches_by_group[group]++;
        end
        slot_position++;
        if (slot_position == group_length[group]) begin
          pop_slot();
        end
        return;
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

  // Tags of each group in lane 0, in lane 1 and in lane 0 of odd last beats
  int tag_counts [0:MAX_GROUPS-1][0:2][0:3];

  function automatic void count_tags(logic [23:0] beat);
    int group;
    if (beat[21:20] == 2'b01 && (beat[19:18] != 2'd0 || beat[15:8] != 8'h00)) begin
      fail($sformatf("beat %0d has lane 1 off but not zero: %s", beats_taken, beat_text(beat)));
    end
    if (slot_first.size() == 0 || slot_count[0] != 1) begin
      return;
    end
    group = slot_first[0];
    if (beat[21:20] == 2'b01) begin
      tag_counts[group][2][beat[17:16]]++;
    end
    else begin
      tag_counts[group][0][beat[17:16]]++;
      tag_counts[group][1][beat[19:18]]++;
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
    pix_edge_model();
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
        count_tags(beat);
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

  // Line-buffer selects
  //
  // Every macro model counts its own reads and writes. A segment's selects are
  // matched exactly once its first line word is written after the last reset
  // was released. Until then, and through a segment that a reset cuts, they
  // are only counted, and no macro may be read after a pixel reset before a
  // line is written again.

  int write_buffer_expected [$];
  int write_words_expected [$];
  int read_mask_expected [$];
  int read_steps_expected [$];
  bit selects_exact = 1'b0;
  bit selects_armed = 1'b0;
  bit pipeline_empty = 1'b0;
  realtime armed_time = 0.0;
  realtime empty_time = 0.0;
  bit select_snapshot = 1'b0;
  int macro_buffer [MACROS];
  int buffer_macro [MACROS];
  longint unsigned reads_before [MACROS];
  longint unsigned writes_before [MACROS];
  longint write_lines_matched = 0;
  longint read_lines_matched = 0;
  longint selects_matched = 0;
  longint selects_unmatched = 0;

  function automatic void forget_selects(bit pixel_reset);
    write_buffer_expected.delete();
    write_words_expected.delete();
    read_mask_expected.delete();
    read_steps_expected.delete();
    selects_exact = 1'b0;
    selects_armed = 1'b0;
    if (pixel_reset) begin
      pipeline_empty = 1'b1;
      empty_time = $realtime;
    end
  endfunction

  function automatic void arm_selects();
    selects_armed = 1'b1;
    armed_time = $realtime;
  endfunction

  function automatic void expect_selects(int segment);
    logic [31:0] record;
    if (select_unknown[segment]) begin
      if (write_words_expected.size() > 0 || read_steps_expected.size() > 0) begin
        fail($sformatf("segment %0d, whose selects are not known, was queued behind selects still expected", segment));
      end
      forget_selects(1'b0);
      pipeline_empty = 1'b0;
      return;
    end
    for (int i = 0; i < select_length[segment]; i++) begin
      record = select_memory[select_start[segment] + i];
      if (record[31:28] == 1) begin
        write_buffer_expected.push_back(record[18:16]);
        write_words_expected.push_back(record[11:0]);
      end
      else begin
        read_mask_expected.push_back(record[21:16]);
        read_steps_expected.push_back(record[15:0]);
      end
    end
  endfunction

  function automatic string mask_text(int mask);
    string text = "";
    for (int buffer = 0; buffer < MACROS; buffer++) begin
      if (mask[buffer]) begin
        text = {text, $sformatf(" %0d", buffer)};
      end
    end
    return text == "" ? " none" : text;
  endfunction

  function automatic void check_write(int macro);
    int buffer;
    if (write_words_expected.size() == 0) begin
      fail($sformatf("line-buffer macro %s is written where the model writes no line", sram_activity::names[macro]));
      return;
    end
    buffer = write_buffer_expected[0];
    if (macro_buffer[macro] < 0 && buffer_macro[buffer] < 0) begin
      macro_buffer[macro] = buffer;
      buffer_macro[buffer] = macro;
      $display("%0.1f ns: line buffer %0d is macro %s", $realtime, buffer, sram_activity::names[macro]);
    end
    if (macro_buffer[macro] != buffer) begin
      fail($sformatf("a word of a line for buffer %0d is written into macro %s, which holds buffer %0d",
                     buffer, sram_activity::names[macro], macro_buffer[macro]));
      return;
    end
    write_words_expected[0]--;
    if (write_words_expected[0] == 0) begin
      void'(write_buffer_expected.pop_front());
      void'(write_words_expected.pop_front());
      write_lines_matched++;
    end
  endfunction

  function automatic void check_reads(int macros_read);
    int mask = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macros_read[macro]) begin
        if (macro_buffer[macro] < 0) begin
          fail($sformatf("macro %s is read before any line of the frame is written into it", sram_activity::names[macro]));
          return;
        end
        mask |= 1 << macro_buffer[macro];
      end
    end
    if (read_steps_expected.size() == 0) begin
      fail($sformatf("line buffers%s are read where the model reads none", mask_text(mask)));
      return;
    end
    if (mask != read_mask_expected[0]) begin
      fail($sformatf("a step reads line buffers%s where the model reads%s (%0d steps left in the output line)",
                     mask_text(mask), mask_text(read_mask_expected[0]), read_steps_expected[0]));
      return;
    end
    read_steps_expected[0]--;
    if (read_steps_expected[0] == 0) begin
      void'(read_mask_expected.pop_front());
      void'(read_steps_expected.pop_front());
      read_lines_matched++;
    end
  endfunction

  // The models count at the rising edge, and the counts are read at the falling one
  always @(negedge clk_pix) begin
    int macros_read;
    int macros_written;
    int written;
    longint unsigned reads_now;
    longint unsigned writes_now;
    bit was_exact;
    realtime rise_time;
    rise_time = $realtime - PIX_HALF_NS;
    if (sram_activity::names.size() != MACROS) begin
      if (checking) begin
        fail($sformatf("%0d line-buffer macro models count their selects, not %0d", sram_activity::names.size(), MACROS));
      end
    end
    else begin
      macros_read = 0;
      macros_written = 0;
      written = -1;
      for (int macro = 0; macro < MACROS; macro++) begin
        reads_now = sram_activity::reads[macro];
        writes_now = sram_activity::writes[macro];
        if (select_snapshot && reads_now != reads_before[macro]) begin
          macros_read |= 1 << macro;
        end
        if (select_snapshot && writes_now != writes_before[macro]) begin
          macros_written |= 1 << macro;
          written = macro;
        end
        reads_before[macro] = reads_now;
        writes_before[macro] = writes_now;
      end
      select_snapshot = 1'b1;

      // Scan shifting before the power-on reset is judged too
      if (scan_mode && (macros_read != 0 || macros_written != 0)) begin
        fail("a line-buffer macro is selected while scan_mode is high");
      end
      if (checking && (macros_read != 0 || macros_written != 0)) begin
        if (!rst_pix_n && pix_edges_in_reset > 1) begin
          fail("a line-buffer macro is selected while rst_pix_n is asserted");
        end
        if ($countones(macros_written) > 1) begin
          fail($sformatf("%0d line-buffer macros are written in one cycle", $countones(macros_written)));
        end
        was_exact = selects_exact;
        if (written >= 0 && !selects_exact && selects_armed && rise_time > armed_time) begin
          selects_exact = 1'b1;
          pipeline_empty = 1'b0;
        end
        if (written >= 0 && selects_exact) begin
          check_write(written);
          selects_matched++;
        end
        else if (written >= 0) begin
          selects_unmatched++;
        end
        if (macros_read != 0 && was_exact) begin
          check_reads(macros_read);
          selects_matched += $countones(macros_read);
        end
        else if (macros_read != 0) begin
          if (pipeline_empty && rise_time > empty_time) begin
            fail("a line buffer is read after a pixel reset before any line is written");
          end
          selects_unmatched += $countones(macros_read);
        end
      end
    end
  end

  function automatic void check_selects_done(string what);
    if (selects_exact && (write_words_expected.size() > 0 || read_steps_expected.size() > 0)) begin
      fail($sformatf("after %s the model still expects %0d line writes and %0d output lines of reads (next: %0d words into buffer %0d, %0d steps reading buffers%s)",
                     what, write_words_expected.size(), read_steps_expected.size(),
                     write_words_expected.size() > 0 ? write_words_expected[0] : 0,
                     write_buffer_expected.size() > 0 ? write_buffer_expected[0] : 0,
                     read_steps_expected.size() > 0 ? read_steps_expected[0] : 0,
                     mask_text(read_mask_expected.size() > 0 ? read_mask_expected[0] : 0)));
    end
  endfunction

  // Sequence helpers

  function automatic void send(int segment);
    if (segment >= segment_count) begin
      fail($sformatf("segment %0d is not in the vector file", segment));
    end
    drive_queue.push_back(segment);
    expect_selects(segment);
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
    check_selects_done(what);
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

  // Two groups of the same frames that differ in unmatched_interp alone. With the
  // bit set every tag 1 of the clear group must turn into tag 0 and no other tag
  // may move, and with it clear in both the tags must be equal. The clear group
  // must hold unmatched edge pixels in both lanes.
  function automatic void check_unmatched_tags(int set_group, int clear_group, bit interpolating);
    string places [0:2];
    int expected;
    places[0] = "lane 0";
    places[1] = "lane 1";
    places[2] = "lane 0 of odd last beats";
    for (int place = 0; place < 3; place++) begin
      for (int tag = 0; tag < 4; tag++) begin
        expected = tag_counts[clear_group][place][tag];
        if (interpolating && tag == 0) begin
          expected += tag_counts[clear_group][place][1];
        end
        if (interpolating && tag == 1) begin
          expected = 0;
        end
        if (tag_counts[set_group][place][tag] != expected) begin
          fail($sformatf("group %0d has %0d pixels of tag %0d in %s, and group %0d with unmatched_interp clear gives %0d",
                         set_group, tag_counts[set_group][place][tag], tag, places[place], clear_group, expected));
        end
      end
    end
    if (tag_counts[clear_group][0][1] == 0 || tag_counts[clear_group][1][1] == 0) begin
      fail($sformatf("group %0d has no unmatched edge pixel in lane 0 or in lane 1", clear_group));
    end
    $display("tag 1 in lane 0, lane 1 and lane 0 of odd last beats: %0d, %0d and %0d pixels of group %0d, %0d, %0d and %0d of group %0d",
             tag_counts[clear_group][0][1], tag_counts[clear_group][1][1], tag_counts[clear_group][2][1], clear_group,
             tag_counts[set_group][0][1], tag_counts[set_group][1][1], tag_counts[set_group][2][1], set_group);
  endfunction

  // Both resets from whatever state the simulator starts in. The test pins
  // are walked while the resets are held, and the resets then stay asserted
  // for their minimum length in functional mode.
  task automatic power_on();
    #0.5;
    clear_of_edges();
    rst_pix_n = 1'b0;
    rst_fab_n = 1'b0;
    flush_model_on = 1'b1;
    forget_selects(1'b1);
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
    clear_of_edges();
    check_status(4'b1111, 0, "power-on reset, before release");
    rst_pix_n = 1'b1;
    rst_fab_n = 1'b1;
    fab_edges_since_release = 0;
    fab_release_pending = 1'b1;
    arm_selects();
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
    forget_selects(1'b0);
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
    forget_selects(1'b1);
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
      send(after_segment);
    end
    if (!rst_fab_n) begin
      fab_edges_since_release = 0;
      fab_release_pending = 1'b1;
    end
    rst_fab_n = 1'b1;
    arm_selects();
    words_since_flush = 0;
    if (!presenting) begin
      present_next();
    end
    last_progress_cycle = pix_cycle;
  endfunction

  function automatic void release_pix(int after_segment);
    check_status(4'b1111, 0, "the pixel reset, before release");
    rst_pix_n = 1'b1;
    arm_selects();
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
    clear_of_edges();
    if (kind == RESET_FAB) begin
      assert_fab(variant_first, variant_count);
      #(length_ns);
      clear_of_edges();
      release_fab(after_segment);
    end
    else if (kind == RESET_PIX) begin
      assert_pix();
      #(length_ns);
      clear_of_edges();
      release_pix(after_segment);
    end
    else if (stagger_ns > 0.0) begin
      assert_pix();
      #(lag);
      clear_of_edges();
      assert_fab(0, 0);
      #(length_ns - lag);
      clear_of_edges();
      release_pix(-1);
      #(lag);
      clear_of_edges();
      release_fab(after_segment);
    end
    else if (stagger_ns < 0.0) begin
      assert_fab(0, 0);
      #(lag);
      clear_of_edges();
      assert_pix();
      #(length_ns - lag);
      clear_of_edges();
      release_fab(after_segment);
      #(lag);
      clear_of_edges();
      release_pix(-1);
    end
    else begin
      assert_pix();
      assert_fab(0, 0);
      #(length_ns);
      clear_of_edges();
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

  // Steps of the flush that one reset starts, where the other reset then lands.
  // The side whose reset comes first is the first side.
  function automatic bit at_flush_step(bit pixel_first, int step);
    bit [1:0] stages;
    bit request;
    bit flushed;
    bit other_acknowledge;
    stages = pixel_first ? pix_release_stages : fab_release_stages;
    request = pixel_first ? pix_request_model : fab_request_model;
    flushed = pixel_first ? pix_flushed_model : fab_flushed_model;
    other_acknowledge = pixel_first ? fab_acknowledge_model : pix_acknowledge_model;
    case (step)
      0: return !other_acknowledge;
      1: return other_acknowledge;
      2: return !stages[1];
      3: return stages[1] && request && !flushed;
      4: return request && flushed;
      5: return !request && flushed && other_acknowledge;
      default: return !request && flushed && !other_acknowledge;
    endcase
  endfunction

  task automatic wait_flush_step(bit pixel_first, int step);
    int edges = 0;
    #0.5;
    while (!at_flush_step(pixel_first, step)) begin
      @(posedge clk_pix or posedge clk_fab);
      #0.5;
      edges++;
      if (edges > 200) begin
        fail($sformatf("the flush of the %s reset never reached step %0d", pixel_first ? "pixel" : "fabric", step));
      end
    end
  endtask

  task automatic flush_step_resets();
    string names [0:6];
    string first_side;
    string placement;
    real first_time;
    real second_time;
    real second_length;
    realtime edge_time;
    bit pixel_first;
    bit late;
    int cases = 0;
    names[0] = "before the other side acknowledges";
    names[1] = "acknowledged, first side still in reset";
    names[2] = "first reset released, not yet through its synchronizer";
    names[3] = "first side out of reset, waiting for the acknowledge";
    names[4] = "first side flushed, request still high";
    names[5] = "request dropped, acknowledge still high";
    names[6] = "acknowledge dropped, first side not yet resumed";

    // The second reset lands either just after the step is reached, or just
    // before the next edge of the first side, which then samples the second
    // side's bits as its reset left them. The late one is repeated with the
    // second reset longer by up to seven periods of its own clock, which moves
    // its release against the other clock in steps of 1.889 ns, so the flush
    // after it meets every phase of the two clocks.
    for (int order = 0; order < 4; order++) begin
      pixel_first = order % 2 == 0;
      late = order >= 2;
      for (int step = 0; step < 7; step++) begin
        for (int longer = 0; longer < (late ? 8 : 1); longer++) begin
          wait_pix(20);
          clear_of_edges();
          first_time = $realtime;
          if (pixel_first) assert_pix();
          else assert_fab(0, 0);
          if (step >= 2) begin
            #(RESET_NS);
            clear_of_edges();
            if (pixel_first) release_pix(-1);
            else release_fab(-1);
          end
          wait_flush_step(pixel_first, step);
          if (late) begin
            edge_time = next_edge(pixel_first);
            if (edge_time - $realtime < 0.4) begin
              edge_time = edge_time + (pixel_first ? 13.0 : 11.111);
            end
            #(edge_time - 0.3 - $realtime);
          end
          clear_of_edges();
          if (!at_flush_step(pixel_first, step)) begin
            fail($sformatf("the flush left step %0d before the second reset", step));
          end
          second_time = $realtime;
          second_length = RESET_NS + longer * (pixel_first ? 11.111 : 13.0);
          if (pixel_first) assert_fab(0, 0);
          else assert_pix();
          if (step < 2) begin
            #(first_time + RESET_NS - $realtime);
            clear_of_edges();
            if (pixel_first) release_pix(-1);
            else release_fab(-1);
          end
          #(second_time + second_length - $realtime);
          clear_of_edges();
          if (pixel_first) release_fab(-1);
          else release_pix(-1);
          wait_pix(60);
          cases++;
          first_side = "fabric";
          placement = "";
          if (pixel_first) first_side = "pixel";
          if (late) placement = ", before an edge of the first side,";
          $display("%0.1f ns: %s reset first, the other at flush step %0d (%s), %0.1f ns later%s for %0.3f ns; s_ready high after clk_fab edge %0d",
                   $realtime, first_side, step, names[step], second_time - first_time,
                   placement, second_length, ready_edges_last);

          // The full outcome once per step and placement
          if (longer == 0) begin
            send(2);
            expect_group(9);
            wait_done("a frame alone after the second reset");
            check_group_status(9, "a frame alone after the second reset");
            send(0);
            expect_group(0);
            wait_done("configuration and frame B after the second reset");
            check_status(4'b1111, 4'b1100, "configuration and frame B after the second reset");
          end
        end
      end
    end
    $display("%0d resets at the steps of a flush", cases);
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
    if (kind == RESET_BOTH) begin
      flush_step_resets();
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

  // Frames with unmatched_interp set (groups 0, 2, 4 and 6) and clear (1, 3, 5
  // and 7) at 1x, 2x, 4x and 1.5x, each setting written by a complete thresholds
  // packet. A pixel reset comes before group 7. Run unmatched_clear sends the
  // same stream with the bit clear throughout.
  task automatic run_unmatched();
    need_vectors(8, 8);
    power_on();
    for (int g = 0; g < 7; g++) begin
      send(g);
      expect_group(g);
    end
    wait_done("frames with unmatched_interp set and cleared at 1x, 2x, 4x and 1.5x");
    check_group_status(6, "the frames with unmatched_interp set and cleared");

    wait_pix(20);
    reset_pulse(RESET_PIX, -1, 0, 0);
    wait_pix(40);
    send(7);
    expect_group(7);
    wait_done("the default configuration and a frame after a pixel reset");
    check_group_status(7, "the frame after the pixel reset");
    for (int g = 0; g < 8; g += 2) begin
      check_unmatched_tags(g, g + 1, test_name == "unmatched");
    end
  endtask

  // Groups 0 and 2 with unmatched_interp set, and 1 and 3 the same frames with it
  // clear: at 1x with the default templates, where only the tag differs, then at 2x
  // with every template disabled. Both output widths are odd.
  task automatic run_unmatched_tag();
    need_vectors(4, 4);
    power_on();
    for (int g = 0; g < 4; g++) begin
      send(g);
      expect_group(g);
    end
    wait_done("frames with unmatched_interp set and clear at 1x and 2x");
    check_group_status(3, "the frames with unmatched_interp set and clear");
    for (int g = 0; g < 4; g += 2) begin
      check_unmatched_tags(g, g + 1, 1'b1);
      if (tag_counts[g + 1][2][1] == 0) begin
        fail($sformatf("group %0d has no unmatched edge pixel in lane 0 of an odd last beat", g + 1));
      end
    end
  endtask

  // Main

  initial begin
    realtime limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("period_ns=%f", period_ns));
    report_mismatches = $test$plusargs("report_mismatches");
    drive_random = drive_random ^ (seed * 32'h9e37_79b9);
    ready_random = ready_random ^ (seed * 32'h85eb_ca6b);
    if (drive_random == 0) drive_random = 1;
    if (ready_random == 0) ready_random = 1;
    fab_phase_ps = (seed * 7919) % 11000;
    fab_phase_ns = 0.001 * fab_phase_ps;
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_buffer[macro] = -1;
      buffer_macro[macro] = -1;
    end
    for (int g = 0; g < MAX_GROUPS; g++) begin
      worst_overhead_by_group[g] = -1000000;
      mismatches_by_group[g] = 0;
      control_mismatches_by_group[g] = 0;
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
    else if (test_name == "unmatched" || test_name == "unmatched_clear") run_unmatched();
    else if (test_name == "unmatched_tag") run_unmatched_tag();
    else fail({"unknown run ", test_name});

    if (mismatches > 0) begin
      for (int g = 0; g < group_count; g++) begin
        if (mismatches_by_group[g] > 0) begin
          $display("group %0d: %0d beats differ from the model, %0d of them outside m_data",
                   g, mismatches_by_group[g], control_mismatches_by_group[g]);
        end
      end
      fail($sformatf("%0d output beats differ from the model", mismatches));
    end

    if (!failed) begin
      $display("%0d beats checked, %0d words sent, %0d clk_pix cycles", beats_taken, words_taken, pix_cycle);
      $display("%0d fabric resets timed: s_ready high after clk_fab edge %0d to %0d from the release",
               fab_releases_timed, ready_edges_least, ready_edges_most);
      $display("line-buffer selects: %0d matched to the model in %0d written lines and %0d output lines, %0d counted through resets",
               selects_matched, write_lines_matched, read_lines_matched, selects_unmatched);
      if (fab_releases_timed == 0 || read_lines_matched == 0 || write_lines_matched == 0) begin
        fail("the run timed no fabric reset or matched no line-buffer selects");
      end
      $display("FIGURE cycles %0d", pix_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
