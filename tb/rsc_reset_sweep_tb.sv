// Each reset alone and both, swept over the phase of the two clocks and the times of the reset pins

`timescale 1ns / 1ps

module rsc_reset_sweep_tb;
  import rsc_flush_model::*;

  localparam longint FAB_PERIOD_PS = 11111;
  localparam longint EDGE_GUARD_PS = 20;
  localparam int MOST_EDGES_ALLOWED = 24;
  localparam int MOST_DUT_CASES = 20000;

  // Case groups
  localparam int PIXEL_ALONE = 0;
  localparam int FABRIC_ALONE = 1;
  localparam int BOTH_PIXEL_LAST = 2;
  localparam int BOTH_FABRIC_LAST = 3;
  localparam int FABRIC_ON_PIXEL_FLUSH = 4;
  localparam int PIXEL_ON_FABRIC_FLUSH = 5;
  localparam int GROUPS = 6;

  string group_names [GROUPS] = '{"rst_pix_n alone", "rst_fab_n alone", "both, rst_pix_n released last",
                                  "both, rst_fab_n released last", "rst_fab_n on the pixel flush",
                                  "rst_pix_n on the fabric flush"};

  real pix_period_ns = 13.0;
  longint pix_period_ps;
  longint reset_ps;

  // Phases per clk_pix period in the model's census, and how many census samples each
  // case on the DUT stands for
  int census_phases = 200;
  int dut_stride = 40;
  bit verbose = 1'b0;
  bit registers_checked = 1'b1;

  `include "tb/rsc_reset_bench.svh"

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Rounds toward minus infinity, for times before a grid's origin
  function automatic longint floor_div(longint value, longint divisor);
    longint quotient;
    quotient = value / divisor;
    if (value % divisor != 0 && (value < 0) != (divisor < 0)) begin
      quotient--;
    end
    return quotient;
  endfunction

  // clk_fab rises at FAB_FIRST_PS + k periods and clk_pix at pix_grid_ps + k periods.
  // Moving pix_grid_ps stretches one low phase of clk_pix, which sets a new phase
  // between the clocks.
  longint pix_grid_ps;

  function automatic longint pix_rise_at_or_after(longint ps);
    return pix_grid_ps + (floor_div(ps - pix_grid_ps - 1, pix_period_ps) + 1) * pix_period_ps;
  endfunction

  function automatic longint fab_rise_at_or_after(longint ps);
    return FAB_FIRST_PS + (floor_div(ps - FAB_FIRST_PS - 1, FAB_PERIOD_PS) + 1) * FAB_PERIOD_PS;
  endfunction

  initial begin
    void'($value$plusargs("pix_period_ns=%f", pix_period_ns));
    void'($value$plusargs("census_phases=%d", census_phases));
    void'($value$plusargs("dut_stride=%d", dut_stride));
    verbose = $test$plusargs("verbose");
    registers_checked = !$test$plusargs("ports_only");
    pix_period_ps = longint'(pix_period_ns * 1000.0);
    if (pix_period_ps % 2 != 0 || pix_period_ps < 10000) begin
      fail($sformatf("clk_pix period of %0.3f ns is not an even number of picoseconds at or above 10.0 ns", pix_period_ns));
    end
    reset_ps = 8 * (pix_period_ps > FAB_PERIOD_PS ? pix_period_ps : FAB_PERIOD_PS);
    pix_grid_ps = pix_period_ps / 2;
    forever begin
      longint now;
      now = now_ps();
      #(0.001 * (pix_rise_at_or_after(now + pix_period_ps / 2) - now));
      clk_pix = 1'b1;
      #(0.0005 * pix_period_ps);
      clk_pix = 1'b0;
    end
  end

  // Cases
  //
  // A case starts at a clk_fab edge, its origin. clk_pix rises first at phase_ps after the
  // origin, and the reset pins move at the given times from it. The same case is run in
  // the model alone (the census) and on the DUT, and both must give the same outcome.

  typedef struct {
    int group;
    longint phase_ps;
    longint pix_assert_ps;
    longint pix_release_ps;
    longint fab_assert_ps;
    longint fab_release_ps;
    int cut_word;
  } case_t;

  // What fell at the last change of the fabric side's bits before its flush ended:
  // request, flushed (its own flush), acknowledge (the pixel request's return), or the
  // end of its hold after a release.
  typedef struct {
    bit landed;
    bit [3:0] decider;
    int return_edge;
    int pix_edges;
    int fab_edges;
  } outcome_t;

  // Edge accounting, shared by the census and the live model
  typedef struct {
    longint last_release_ps;
    bit done;
    int pix_edges;
    int fab_edges;
    bit [3:0] decider;
    int return_edge;
    bit was_ready;
  } tracker_t;

  function automatic void start_tracker(output tracker_t tracker, input case_t c, input longint origin_ps);
    tracker.last_release_ps = origin_ps + (c.pix_release_ps > c.fab_release_ps ? c.pix_release_ps : c.fab_release_ps);
    tracker.done = 1'b0;
    tracker.pix_edges = 0;
    tracker.fab_edges = 0;
    tracker.decider = '0;
    tracker.return_edge = 0;
    tracker.was_ready = 1'b0;
  endfunction

  function automatic void track_edge(inout tracker_t tracker, input longint ps, input bit pix_edge, input bit fab_edge,
                                     input side_t fabric_before, input side_t fabric_after,
                                     input side_t pixel_after);
    bit [3:0] fell;
    bit ready;
    if (tracker.done || ps <= tracker.last_release_ps) begin
      return;
    end
    if (pix_edge) begin
      tracker.pix_edges++;
    end
    if (fab_edge) begin
      tracker.fab_edges++;
      fell = {side_held(fabric_before) && !side_held(fabric_after),
              fabric_before.acknowledge && !fabric_after.acknowledge,
              fabric_before.flushed && !fabric_after.flushed,
              fabric_before.request && !fabric_after.request};
      if (fell != '0) begin
        tracker.decider = fell;
      end
      ready = side_idle(fabric_after);
      if (ready && !tracker.was_ready) begin
        tracker.return_edge = tracker.fab_edges;
      end
      tracker.was_ready = ready;
    end
    if (side_idle(fabric_after) && side_idle(pixel_after)) begin
      tracker.done = 1'b1;
    end
  endfunction

  function automatic void tracker_outcome(input tracker_t tracker, output outcome_t outcome);
    outcome.landed = 1'b1;
    outcome.decider = tracker.decider;
    outcome.return_edge = tracker.return_edge;
    outcome.pix_edges = tracker.pix_edges;
    outcome.fab_edges = tracker.fab_edges;
  endfunction

  function automatic string decider_name(bit [3:0] decider);
    string name;
    name = "";
    if (decider[0]) name = {name, "request"};
    if (decider[1]) name = {name, name == "" ? "" : " and ", "own flush"};
    if (decider[2]) name = {name, name == "" ? "" : " and ", "pixel request's return"};
    if (decider[3]) name = {name, name == "" ? "" : " and ", "end of hold"};
    if (name == "") name = "nothing";
    return name;
  endfunction

  function automatic string window_name(case_t c, outcome_t outcome);
    if (c.group == PIXEL_ALONE || c.group == FABRIC_ALONE) begin
      return $sformatf("%s: %s, s_ready high after f%0d", group_names[c.group], decider_name(outcome.decider),
                       outcome.return_edge);
    end
    return $sformatf("%s: %s", group_names[c.group], decider_name(outcome.decider));
  endfunction

  // Pin events of a case, in time order
  typedef struct {
    longint ps;
    int kind;
  } pin_event_t;

  localparam int ASSERT_PIX = 0;
  localparam int RELEASE_PIX = 1;
  localparam int ASSERT_FAB = 2;
  localparam int RELEASE_FAB = 3;

  function automatic int case_events(case_t c, output pin_event_t events [4]);
    int count;
    pin_event_t swap;
    count = 0;
    if (c.pix_assert_ps >= 0) begin
      events[count] = '{c.pix_assert_ps, ASSERT_PIX};
      count++;
      events[count] = '{c.pix_release_ps, RELEASE_PIX};
      count++;
    end
    if (c.fab_assert_ps >= 0) begin
      events[count] = '{c.fab_assert_ps, ASSERT_FAB};
      count++;
      events[count] = '{c.fab_release_ps, RELEASE_FAB};
      count++;
    end
    for (int i = 0; i < count; i++) begin
      for (int j = i + 1; j < count; j++) begin
        if (events[j].ps < events[i].ps) begin
          swap = events[i];
          events[i] = events[j];
          events[j] = swap;
        end
      end
    end
    return count;
  endfunction

  // The census: the case in the model alone, from both sides idle at the origin
  function automatic void predict(case_t c, output outcome_t outcome);
    side_t pixel;
    side_t fabric;
    side_t pixel_before;
    side_t fabric_before;
    pin_event_t events [4];
    int count;
    int index;
    longint next_pix;
    longint next_fab;
    longint edge_ps;
    tracker_t tracker;
    bit pix_edge;
    bit fab_edge;

    outcome = '{default: 0};
    count = case_events(c, events);
    pixel = idle_side();
    fabric = idle_side();
    start_tracker(tracker, c, 0);
    next_pix = c.phase_ps;
    next_fab = FAB_PERIOD_PS;
    index = 0;
    for (int step = 0; step < 2000 && !tracker.done; step++) begin
      edge_ps = next_pix < next_fab ? next_pix : next_fab;
      if (index < count && events[index].ps < edge_ps) begin
        case (events[index].kind)
          ASSERT_PIX: begin
            if (c.group == PIXEL_ON_FABRIC_FLUSH && side_idle(pixel) && side_idle(fabric)) begin
              return;
            end
            reset_side(pixel);
          end
          RELEASE_PIX: pixel.in_reset = 1'b0;
          ASSERT_FAB: begin
            if (c.group == FABRIC_ON_PIXEL_FLUSH && side_idle(pixel) && side_idle(fabric)) begin
              return;
            end
            reset_side(fabric);
          end
          RELEASE_FAB: fabric.in_reset = 1'b0;
        endcase
        index++;
        continue;
      end
      pixel_before = pixel;
      fabric_before = fabric;
      pix_edge = next_pix == edge_ps;
      fab_edge = next_fab == edge_ps;
      if (pix_edge) begin
        pixel = step_side(pixel_before, fabric_before);
        next_pix += pix_period_ps;
      end
      if (fab_edge) begin
        fabric = step_side(fabric_before, pixel_before);
        next_fab += FAB_PERIOD_PS;
      end
      track_edge(tracker, edge_ps, pix_edge, fab_edge, fabric_before, fabric, pixel);
    end
    if (!tracker.done) begin
      fail($sformatf("the model's flush did not end in case group %0d, phase %0d ps", c.group, c.phase_ps));
    end
    tracker_outcome(tracker, outcome);
  endfunction

  // Pin times keep clear of both clocks' edges, so that the order is never up to the
  // simulator
  function automatic longint clear_of_edges(longint ps, longint phase_ps);
    longint pix_offset;
    longint fab_offset;
    for (int tries = 0; tries < 1000; tries++) begin
      pix_offset = ps - phase_ps - floor_div(ps - phase_ps, pix_period_ps) * pix_period_ps;
      fab_offset = ps - floor_div(ps, FAB_PERIOD_PS) * FAB_PERIOD_PS;
      if (pix_offset >= EDGE_GUARD_PS && pix_offset <= pix_period_ps - EDGE_GUARD_PS
          && fab_offset >= EDGE_GUARD_PS && fab_offset <= FAB_PERIOD_PS - EDGE_GUARD_PS) begin
        return ps;
      end
      ps += 2 * EDGE_GUARD_PS;
    end
    return ps;
  endfunction

  // Census samples of each group. Index u runs over the times of the reset pins, the
  // phase over the clk_pix period. A reset is held at least the minimum length.
  function automatic int samples_of(int group);
    case (group)
      PIXEL_ALONE, FABRIC_ALONE: return 40;
      BOTH_PIXEL_LAST, BOTH_FABRIC_LAST: return 240;
      default: return 480;
    endcase
  endfunction

  function automatic case_t census_case(int group, int phase_index, int u);
    case_t c;
    longint spread_ps;
    longint first_ps;
    longint second_ps;
    longint lag_ps;
    c.group = group;
    c.phase_ps = 1 + (2 * phase_index + 1) * pix_period_ps / (2 * census_phases);
    c.pix_assert_ps = -1;
    c.pix_release_ps = -1;
    c.fab_assert_ps = -1;
    c.fab_release_ps = -1;
    c.cut_word = 7 + (37 * (phase_index + 3 * u)) % 270;
    // Assertion and release each move over a clk_fab period, by steps that do not divide it
    spread_ps = (longint'(u) * 2777 + longint'(phase_index) * 131) % FAB_PERIOD_PS;
    first_ps = clear_of_edges(2000 + spread_ps, c.phase_ps);
    case (group)
      PIXEL_ALONE: begin
        c.pix_assert_ps = first_ps;
        c.pix_release_ps = clear_of_edges(first_ps + reset_ps + (longint'(u) * 1303) % FAB_PERIOD_PS, c.phase_ps);
      end
      FABRIC_ALONE: begin
        c.fab_assert_ps = first_ps;
        c.fab_release_ps = clear_of_edges(first_ps + reset_ps + (longint'(u) * 1303) % FAB_PERIOD_PS, c.phase_ps);
      end
      BOTH_PIXEL_LAST, BOTH_FABRIC_LAST: begin
        // Both assert within a clk_fab period, either first, and the second release comes 0 to
        // 12 clk_fab periods after the first
        lag_ps = (longint'(u) * 557) % (12 * FAB_PERIOD_PS);
        second_ps = clear_of_edges(first_ps + (longint'(u) * 4441) % FAB_PERIOD_PS, c.phase_ps);
        c.pix_assert_ps = u % 2 == 0 ? first_ps : second_ps;
        c.fab_assert_ps = u % 2 == 0 ? second_ps : first_ps;
        first_ps = clear_of_edges(second_ps + reset_ps, c.phase_ps);
        second_ps = clear_of_edges(first_ps + lag_ps, c.phase_ps);
        if (group == BOTH_PIXEL_LAST) begin
          c.fab_release_ps = first_ps;
          c.pix_release_ps = second_ps;
        end
        else begin
          c.pix_release_ps = first_ps;
          c.fab_release_ps = second_ps;
        end
      end
      FABRIC_ON_PIXEL_FLUSH, PIXEL_ON_FABRIC_FLUSH: begin
        // The second reset asserts 0 to 30 clk_fab periods after the first release and
        // counts only where the model's flush of the first is still running then
        lag_ps = (longint'(u) * 719) % (30 * FAB_PERIOD_PS);
        second_ps = clear_of_edges(first_ps + reset_ps, c.phase_ps);
        if (group == FABRIC_ON_PIXEL_FLUSH) begin
          c.pix_assert_ps = first_ps;
          c.pix_release_ps = second_ps;
          c.fab_assert_ps = clear_of_edges(second_ps + 100 + lag_ps, c.phase_ps);
          c.fab_release_ps = clear_of_edges(c.fab_assert_ps + reset_ps + (longint'(u) * 1303) % FAB_PERIOD_PS, c.phase_ps);
        end
        else begin
          c.fab_assert_ps = first_ps;
          c.fab_release_ps = second_ps;
          c.pix_assert_ps = clear_of_edges(second_ps + 100 + lag_ps, c.phase_ps);
          c.pix_release_ps = clear_of_edges(c.pix_assert_ps + reset_ps + (longint'(u) * 1303) % FAB_PERIOD_PS, c.phase_ps);
        end
      end
    endcase
    return c;
  endfunction

  // Windows of the model, by name, with their census and DUT counts and one case each
  int window_census [string];
  int window_dut [string];
  case_t window_case [string];
  int group_census [GROUPS];
  case_t dut_cases [$];

  task automatic run_census();
    case_t c;
    outcome_t outcome;
    string name;
    int taken;
    taken = 0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int phase_index = 0; phase_index < census_phases; phase_index++) begin
        for (int u = 0; u < samples_of(group); u++) begin
          c = census_case(group, phase_index, u);
          predict(c, outcome);
          if (!outcome.landed) begin
            continue;
          end
          group_census[group]++;
          name = window_name(c, outcome);
          if (!window_census.exists(name)) begin
            window_census[name] = 0;
            window_dut[name] = 0;
            window_case[name] = c;
            dut_cases.push_back(c);
          end
          window_census[name]++;
          taken++;
          if (taken % dut_stride == 0) begin
            dut_cases.push_back(c);
          end
        end
      end
    end
    if (dut_cases.size() > MOST_DUT_CASES) begin
      fail($sformatf("%0d cases for the DUT, over %0d", dut_cases.size(), MOST_DUT_CASES));
    end
    $display("census: %0d phases of clk_pix, %0d samples in %0d windows, %0d cases for the DUT",
             census_phases, taken, window_census.num(), dut_cases.size());
  endtask

  // Live model
  bit model_on = 1'b0;

  // State of the case on the DUT
  bit case_on = 1'b0;
  bit ready_checked = 1'b0;
  tracker_t live_tracker;

  function automatic void check_bits(string side, side_t model, logic request, logic flushed, logic acknowledge);
    if (registers_checked && {request, flushed, acknowledge} !== {model.request, model.flushed, model.acknowledge}) begin
      fail($sformatf("%s side request, flushed, acknowledge are %b%b%b, the flush timing rules give %b%b%b",
                     side, request, flushed, acknowledge, model.request, model.flushed, model.acknowledge));
    end
  endfunction

  // At a time where both clocks rise, the edge is counted by whichever side steps second
  longint pix_step_ps = -1;
  longint fab_step_ps = -1;

  function automatic void track_live(longint ps);
    bit pix_edge;
    bit fab_edge;
    pix_edge = ps == pix_rise_at_or_after(ps);
    fab_edge = ps == fab_rise_at_or_after(ps);
    if ((pix_edge && pix_step_ps != ps) || (fab_edge && fab_step_ps != ps)) begin
      return;
    end
    track_edge(live_tracker, ps, pix_edge, fab_edge, fabric_before, fabric_side, pixel_side);
  endfunction

  always @(posedge clk_pix) begin
    if (model_on) begin
      take_snapshot();
      pixel_side = step_side(pixel_side, fabric_before);
      pix_step_ps = now_ps();
      if (case_on) begin
        track_live(pix_step_ps);
      end
      #0.01;
      check_bits("pixel", pixel_side, dut.input_fifo.pix_request, dut.input_fifo.pix_flushed,
                 dut.input_fifo.pix_acknowledge);
    end
  end

  always @(posedge clk_fab) begin
    if (model_on) begin
      take_snapshot();
      fabric_side = step_side(fabric_side, pixel_before);
      fab_step_ps = now_ps();
      if (case_on) begin
        track_live(fab_step_ps);
        if (!side_idle(fabric_side)) begin
          ready_checked = 1'b1;
        end
      end
      #0.01;
      check_bits("fabric", fabric_side, dut.input_fifo.fab_request, dut.input_fifo.fab_flushed,
                 dut.input_fifo.fab_acknowledge);
      if (case_on && ready_checked && s_ready !== side_idle(fabric_side)) begin
        fail($sformatf("s_ready is %b after a clk_fab edge where the flush timing rules give %b",
                       s_ready, side_idle(fabric_side)));
      end
    end
  end

  // Stream source
  bit driving = 1'b0;
  bit pause_at_packet_end = 1'b0;
  int drive_index = 0;
  bit restarted = 1'b0;

  // Words given, by sequence number
  logic [32:0] given_word [$];
  bit given_starts_packet [$];
  int staged_sequence = -1;
  int entry_sequence [16];
  int output_sequence = -1;
  int last_taken = -1;
  int words_taken = 0;
  int gaps = 0;
  int open_kind = 0;
  logic [3:0] sticky_expect = '0;

  always @(posedge clk_fab) begin
    // The word staged at the last edge is written into its entry now
    if (dut.input_fifo.stage_valid === 1'b1) begin
      entry_sequence[dut.input_fifo.stage_index] = staged_sequence;
    end
    staged_sequence = -1;
    if (s_valid === 1'b1 && s_ready === 1'b1) begin
      given_word.push_back({s_last, s_data});
      given_starts_packet.push_back(restarted || given_word.size() == 1 || given_word[given_word.size() - 2][32]);
      restarted = 1'b0;
      staged_sequence = given_word.size() - 1;
    end

    if (driving) begin
      if (s_valid && s_ready === 1'b1) begin
        drive_index++;
        if (pause_at_packet_end && s_last) begin
          driving = 1'b0;
        end
      end
      if (driving && drive_index < stream_length) begin
        s_valid <= 1'b1;
        s_data <= stream_memory[drive_index][31:0];
        s_last <= stream_memory[drive_index][32];
      end
      else begin
        s_valid <= 1'b0;
        s_last <= 1'b0;
      end
    end
  end

  task automatic start_stream();
    drive_index = 0;
    pause_at_packet_end = 1'b0;
    restarted = 1'b1;
    driving = 1'b1;
  endtask

  task automatic stop_stream();
    driving = 1'b0;
    s_valid = 1'b0;
    s_last = 1'b0;
  endtask

  // Words taken by the pixel side: each once, in the order given, and after a lost word
  // only at the start of a packet
  always @(posedge clk_pix) begin
    int taken;
    logic [32:0] word;
    if (dut.input_fifo.output_valid === 1'b1 && dut.fifo_pop === 1'b1) begin
      taken = output_sequence;
      word = {dut.fifo_last, dut.fifo_data};
      if (taken < 0 || taken >= given_word.size()) begin
        fail($sformatf("the pixel side took a word that the stream did not give: %h", word));
      end
      else if (taken <= last_taken) begin
        fail($sformatf("the pixel side took word %0d again after word %0d", taken, last_taken));
      end
      else if (word !== given_word[taken]) begin
        fail($sformatf("word %0d is taken as %h, the stream gave %h", taken, word, given_word[taken]));
      end
      else if (taken != last_taken + 1 && !given_starts_packet[taken]) begin
        fail($sformatf("word %0d is taken after word %0d, inside a packet whose earlier words were lost", taken, last_taken));
      end
      if (taken != last_taken + 1) begin
        gaps++;
      end
      if (given_starts_packet[taken]) begin
        open_kind = word[31:28];
      end
      if (word[32]) begin
        open_kind = 0;
      end
      last_taken = taken;
      words_taken++;
    end
    if (dut.input_fifo.load === 1'b1) begin
      output_sequence = entry_sequence[dut.input_fifo.read_pointer[3:0]];
    end
  end

  // A fabric reset cuts the packet that the parser holds open when the pixel side
  // acknowledges it, and a configuration packet cut so sets st_config_cut
  always @(posedge clk_pix) begin
    #0.02;
    if (model_on && pixel_before.acknowledge == 1'b0 && pixel_side.acknowledge == 1'b1 && !side_held(pixel_side)) begin
      if (open_kind == 2) begin
        sticky_expect[1] = 1'b1;
      end
      open_kind = 0;
    end
  end

  // Output beats of the frame after a case
  // Reset pins
  task automatic apply_event(int kind);
    case (kind)
      ASSERT_PIX: begin
        rst_pix_n = 1'b0;
        reset_side(pixel_side);
        pause_at_packet_end = 1'b1;
        sticky_expect = '0;
        open_kind = 0;
      end
      RELEASE_PIX: begin
        rst_pix_n = 1'b1;
        pixel_side.in_reset = 1'b0;
      end
      ASSERT_FAB: begin
        rst_fab_n = 1'b0;
        reset_side(fabric_side);
        stop_stream();
        ready_checked = 1'b1;
        #0.01;
        if (s_ready !== 1'b0) begin
          fail("s_ready is not low at the assertion of rst_fab_n");
        end
      end
      RELEASE_FAB: begin
        rst_fab_n = 1'b1;
        fabric_side.in_reset = 1'b0;
      end
    endcase
  endtask

  // The frame sent whole after a case, with the status that the case leaves. A frame
  // that a fabric reset left open ends early at the frame's first header, and its beats
  // come out before the parser takes that header, so beats count from the first cycle
  // with no frame in progress.
  task automatic next_frame();
    int waited;
    logic [3:0] status;
    beats_seen = 0;
    start_stream();
    waited = 0;
    while (dut.parser.in_progress !== 1'b0) begin
      @(posedge clk_pix);
      waited++;
      if (waited > 100000) begin
        fail("the frame cut by the case never ended");
      end
    end
    beats_on = 1'b1;
    waited = 0;
    while (drive_index < stream_length || beats_seen < expect_length) begin
      @(posedge clk_pix);
      waited++;
      if (waited > 200000) begin
        fail($sformatf("the frame after the case stopped at word %0d and beat %0d", drive_index, beats_seen));
      end
    end
    stop_stream();
    repeat (200) @(posedge clk_pix);
    beats_on = 1'b0;
    sticky_expect = sticky_expect | {1'b0, expect_status[2:0]};
    status = {st_config_valid, st_frame_dropped, st_config_cut, st_malformed};
    if (status !== {expect_status[3], sticky_expect[2:0]}) begin
      fail($sformatf("status %b after the frame, the case and the model give %b", status, {expect_status[3], sticky_expect[2:0]}));
    end
  endtask

  int most_pix_edges = 0;
  int most_fab_edges = 0;
  int dut_count [GROUPS];

  task automatic run_case(case_t c);
    pin_event_t events [4];
    int count;
    longint origin_ps;
    longint now;
    outcome_t expected;
    outcome_t seen;
    string expected_name;
    string seen_name;

    predict(c, expected);
    count = case_events(c, events);

    // Traffic up to the cut word, then the phase for the case
    start_stream();
    while (drive_index < c.cut_word && drive_index < stream_length) begin
      @(posedge clk_fab);
    end
    origin_ps = fab_rise_at_or_after(now_ps() + 2 * pix_period_ps + 1000);
    pix_grid_ps = origin_ps + c.phase_ps;
    now = now_ps();
    #(0.001 * (origin_ps - now) + 0.001);
    if (now_ps() - 1 != origin_ps || clk_fab !== 1'b1) begin
      fail("the case origin is not a clk_fab edge");
    end

    start_tracker(live_tracker, c, origin_ps);
    ready_checked = 1'b0;
    case_on = 1'b1;
    for (int index = 0; index < count; index++) begin
      now = now_ps();
      #(0.001 * (origin_ps + events[index].ps - now));
      apply_event(events[index].kind);
    end

    while (!live_tracker.done) begin
      @(posedge clk_fab);
      if (now_ps() - origin_ps > 400 * FAB_PERIOD_PS) begin
        fail("the flush of the case never ended");
      end
    end
    repeat (4) @(posedge clk_fab);
    case_on = 1'b0;

    // After a pixel reset alone the source ends the packet it was in, whose rest the
    // fabric side discards
    while (driving) begin
      @(posedge clk_fab);
      if (now_ps() - origin_ps > 4000 * FAB_PERIOD_PS) begin
        fail("the source never reached the end of its packet");
      end
    end
    stop_stream();

    tracker_outcome(live_tracker, seen);
    expected_name = window_name(c, expected);
    seen_name = window_name(c, seen);
    if (seen.decider != expected.decider || seen.return_edge != expected.return_edge
        || seen.pix_edges != expected.pix_edges || seen.fab_edges != expected.fab_edges) begin
      fail($sformatf("the case ran as '%s' with %0d and %0d edges, the census gave '%s' with %0d and %0d",
                     seen_name, seen.pix_edges, seen.fab_edges, expected_name, expected.pix_edges, expected.fab_edges));
    end
    window_dut[seen_name]++;
    if (verbose) begin
      $display("%0.3f ns: %s, phase %0d ps, pins %0d %0d %0d %0d ps, cut word %0d: %0d and %0d edges",
               $realtime, seen_name, c.phase_ps, c.pix_assert_ps, c.pix_release_ps, c.fab_assert_ps, c.fab_release_ps,
               c.cut_word, seen.pix_edges, seen.fab_edges);
    end
    dut_count[c.group]++;
    if (seen.pix_edges > most_pix_edges) most_pix_edges = seen.pix_edges;
    if (seen.fab_edges > most_fab_edges) most_fab_edges = seen.fab_edges;

    if (c.pix_assert_ps >= 0 && {st_config_valid, st_frame_dropped, st_config_cut, st_malformed} !== 4'b0000) begin
      fail($sformatf("status %b%b%b%b after the resets, where the pixel reset clears it",
                     st_config_valid, st_frame_dropped, st_config_cut, st_malformed));
    end
    next_frame();
  endtask

  initial begin
    foreach (entry_sequence[entry]) begin
      entry_sequence[entry] = -1;
    end
    #0.001;
    load_frame();
    $display("clk_pix %0.3f ns, clk_fab %0.3f ns, resets of at least %0.3f ns",
             pix_period_ns, 0.001 * FAB_PERIOD_PS, 0.001 * reset_ps);
    run_census();

    // Power-on with both resets, then the frame once
    #1.0;
    rst_pix_n = 1'b0;
    rst_fab_n = 1'b0;
    pixel_side = idle_side();
    fabric_side = idle_side();
    reset_side(pixel_side);
    reset_side(fabric_side);
    model_on = 1'b1;
    #(0.001 * reset_ps);
    rst_pix_n = 1'b1;
    pixel_side.in_reset = 1'b0;
    #3.0;
    rst_fab_n = 1'b1;
    fabric_side.in_reset = 1'b0;
    repeat (40) @(posedge clk_fab);
    if (!side_idle(pixel_side) || !side_idle(fabric_side)) begin
      fail("the flush after power-on did not end");
    end
    next_frame();

    foreach (dut_cases[index]) begin
      run_case(dut_cases[index]);
    end

    $display("words: %0d given, %0d taken, %0d gaps where words were lost", given_word.size(), words_taken, gaps);
    for (int group = 0; group < GROUPS; group++) begin
      $display("group '%s': %0d census samples, %0d cases on the DUT", group_names[group], group_census[group], dut_count[group]);
    end
    foreach (window_census[name]) begin
      $display("window %-90s census %6.2f%% of its group, %0d cases", name,
               100.0 * window_census[name] / group_census[window_case[name].group], window_dut[name]);
      if (window_dut[name] == 0) begin
        fail({"no case on the DUT reached the window '", name, "'"});
      end
    end
    $display("most edges from the last release to the end of the flush: %0d of clk_pix, %0d of clk_fab, at most %0d allowed",
             most_pix_edges, most_fab_edges, MOST_EDGES_ALLOWED);
    if (most_pix_edges > MOST_EDGES_ALLOWED || most_fab_edges > MOST_EDGES_ALLOWED) begin
      fail("the flush ran past the cycles that the interface asks both clocks to run after a release");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
