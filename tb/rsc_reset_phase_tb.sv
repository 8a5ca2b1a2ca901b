// Fabric resets that land on the flush of a pixel reset, with s_ready held to the flush timing rules

`timescale 1ns / 1ps

module rsc_reset_phase_tb;
  import rsc_flush_model::*;

  localparam real FAB_PERIOD_NS = 11.111;
  localparam int ROUNDS = 6;
  localparam int LENGTHS = 8;
  localparam int STAGGERS = 4;

  real pix_period_ns = 13.0;
  real reset_ns;

  `include "tb/rsc_reset_bench.svh"

  // Rising edges of clk_fab at FAB_FIRST_PS + 11.111k ns, of clk_pix at a half period + k periods
  longint pix_period_ps;

  initial begin
    void'($value$plusargs("pix_period_ns=%f", pix_period_ns));
    pix_period_ps = longint'(pix_period_ns * 1000.0);
    if (pix_period_ps % 2 != 0 || pix_period_ps < 10000) begin
      fail($sformatf("clk_pix period of %0.3f ns is not an even number of picoseconds at or above 10.0 ns", pix_period_ns));
    end
    #(0.0005 * pix_period_ps);
    forever begin
      clk_pix = ~clk_pix;
      #(0.0005 * pix_period_ps);
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic bit near_an_edge(longint ps);
    longint pix_offset;
    longint fab_offset;
    pix_offset = (ps - pix_period_ps / 2) % pix_period_ps;
    fab_offset = (ps - FAB_FIRST_PS) % 11111;
    return pix_offset < 20 || pix_offset > pix_period_ps - 20 || fab_offset < 20 || fab_offset > 11111 - 20;
  endfunction

  function automatic realtime next_fab_edge(realtime after);
    longint ps;
    ps = longint'(after * 1000.0);
    if (ps < FAB_FIRST_PS) begin
      return 0.001 * FAB_FIRST_PS;
    end
    return 0.001 * (FAB_FIRST_PS + ((ps - FAB_FIRST_PS) / 11111 + 1) * 11111);
  endfunction

  // Reset pins move only away from clock edges, so the order of the two is never up to the simulator
  task automatic step_off_edges();
    while (near_an_edge(now_ps())) begin
      #0.05;
    end
  endtask

  bit model_on = 1'b0;

  // Per case: edges after the fabric release where each fabric bit last fell
  int fab_edges_after_release = 0;
  int flushed_fall_edge = 0;
  int acknowledge_fall_edge = 0;
  int ready_edge = 0;

  // Set while a frame is sent after the resets, when s_ready follows the FIFO's fill
  // level and the output runs
  bit stream_on = 1'b0;

  always @(posedge clk_pix) begin
    if (model_on) begin
      take_snapshot();
      pixel_side = step_side(pixel_side, fabric_before);
      #0.01;

      // No word is sent, so the output stays idle
      if (!stream_on && m_valid !== 1'b0) begin
        fail("m_valid is not low with no stream word sent");
      end
    end
  end

  always @(posedge clk_fab) begin
    bit expected_ready;
    if (model_on) begin
      take_snapshot();
      fabric_side = step_side(fabric_side, pixel_before);
      if (!fabric_before.in_reset) begin
        fab_edges_after_release++;
        if (fabric_before.flushed && !fabric_side.flushed) begin
          flushed_fall_edge = fab_edges_after_release;
        end
        if (fabric_before.acknowledge && !fabric_side.acknowledge) begin
          acknowledge_fall_edge = fab_edges_after_release;
        end
      end

      // s_ready after this edge, with no word offered and the FIFO empty
      expected_ready = !side_held(fabric_side) && !fabric_side.request && !fabric_side.flushed
                       && !fabric_side.acknowledge;
      if (expected_ready && ready_edge == 0) begin
        ready_edge = fab_edges_after_release;
      end
      #0.01;
      if (!stream_on && s_ready !== expected_ready) begin
        fail($sformatf("s_ready is %b after clk_fab edge %0d from the fabric release, the flush timing rules give %b",
                       s_ready, fab_edges_after_release, expected_ready));
      end
    end
  end

  // Reset pins
  task automatic assert_pix();
    step_off_edges();
    rst_pix_n = 1'b0;
    reset_side(pixel_side);
  endtask

  task automatic assert_both();
    step_off_edges();
    rst_pix_n = 1'b0;
    rst_fab_n = 1'b0;
    reset_side(pixel_side);
    reset_side(fabric_side);
  endtask

  task automatic release_pix();
    step_off_edges();
    rst_pix_n = 1'b1;
    pixel_side.in_reset = 1'b0;
  endtask

  task automatic assert_fab();
    step_off_edges();
    rst_fab_n = 1'b0;
    reset_side(fabric_side);
    #0.01;
    if (s_ready !== 1'b0) begin
      fail("s_ready is not low at the assertion of rst_fab_n");
    end
  endtask

  task automatic release_fab();
    step_off_edges();
    rst_fab_n = 1'b1;
    fabric_side.in_reset = 1'b0;
    fab_edges_after_release = 0;
    flushed_fall_edge = 0;
    acknowledge_fall_edge = 0;
    ready_edge = 0;
  endtask

  function automatic bit flush_over();
    return !pixel_side.request && !pixel_side.flushed && !pixel_side.acknowledge && !side_held(pixel_side)
           && !fabric_side.request && !fabric_side.flushed && !fabric_side.acknowledge && !side_held(fabric_side);
  endfunction

  task automatic wait_flush_over(string what);
    int edges = 0;
    while (!flush_over()) begin
      @(posedge clk_fab);
      #0.05;
      edges++;
      if (edges > 200) begin
        fail({"the flush never ended ", what});
      end
    end
  endtask

  // Cases
  int cases = 0;
  int stale_cases = 0;
  int request_return_cases = 0;
  int stale_return_cases = 0;
  int least_ready_edge = 1000;
  int most_ready_edge = 0;

  // A pixel reset of minimum length, then a fabric reset that lands after the pixel
  // release, while the fabric acknowledge is high and the pixel side has not yet
  // sampled it. It is asserted just after a clk_fab edge where it can be, so that no
  // clk_fab edge falls between it and the pixel side's first sample.
  task automatic fabric_reset_on_pixel_flush(int longer);
    realtime pix_release_time;
    realtime first_sample;
    realtime fab_edge;
    realtime assert_time;
    real length_ns;
    bit stale;

    assert_pix();
    #(reset_ns);
    release_pix();
    pix_release_time = $realtime;
    @(posedge clk_pix);
    @(posedge clk_pix);
    first_sample = $realtime + pix_period_ns;
    fab_edge = next_fab_edge($realtime);
    if (fab_edge + 0.1 < first_sample - 0.05) begin
      #(fab_edge + 0.1 - $realtime);
    end
    else begin
      #0.1;
    end

    if (!(pixel_side.request && !pixel_side.flushed && fabric_side.acknowledge && pixel_side.first_flop == '0)) begin
      fail("the fabric reset does not land on the acknowledge of the pixel flush");
    end
    assert_fab();
    assert_time = $realtime;
    if ($realtime >= first_sample) begin
      fail("the fabric reset came after the pixel side's first sample");
    end
    stale = next_fab_edge(assert_time) >= first_sample;
    length_ns = reset_ns + longer * FAB_PERIOD_NS;
    #(length_ns);
    release_fab();
    wait_flush_over("after the fabric release");
    repeat (20) @(posedge clk_fab);

    cases++;
    if (stale) begin
      stale_cases++;
    end
    if (acknowledge_fall_edge > flushed_fall_edge) begin
      request_return_cases++;
      if (stale) begin
        stale_return_cases++;
      end
    end
    if (ready_edge < least_ready_edge) begin
      least_ready_edge = ready_edge;
    end
    if (ready_edge > most_ready_edge) begin
      most_ready_edge = ready_edge;
    end
    $display("%0.3f ns: fabric reset %0.3f ns after the pixel release for %0.3f ns; flushed falls at f%0d, acknowledge at f%0d, s_ready high after f%0d",
             assert_time, assert_time - pix_release_time, length_ns,
             flushed_fall_edge, acknowledge_fall_edge, ready_edge);
  endtask

  // Overlapping resets
  //
  // When a fabric reset and a pixel reset overlap, the pixel side can raise its
  // acknowledge of the fabric request twice, once before its own reset and once after,
  // so fab_cut pulses twice. A pulse that comes after the pixel reset finds the parser
  // idle, and the parser must ignore it. Each case starts with the configuration and
  // frame B of the reset runs in flight, cut after a number of words, and sends them
  // whole after the flush, where the beats must equal the model's.


  // Stream source
  bit driving = 1'b0;
  int drive_index = 0;

  always @(posedge clk_fab) begin
    if (driving) begin
      if (s_valid && s_ready === 1'b1) begin
        drive_index++;
      end
      if (drive_index < stream_length) begin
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
    driving = 1'b1;
  endtask

  task automatic stop_stream();
    driving = 1'b0;
    s_valid <= 1'b0;
    s_last <= 1'b0;
  endtask

  // Output beats against group 0
  // Cut pulses, classed by whether the pixel reset of the case came before them
  bit cut_watch = 1'b0;
  bit pixel_reset_seen = 1'b0;
  int cuts_before_pixel_reset = 0;
  int cuts_in_packet = 0;
  int cuts_after_pixel_reset = 0;
  int quiet_cycles = 0;
  logic [2:0] cut_state;

  always @(posedge clk_pix) begin
    if (cut_watch) begin
      if (quiet_cycles > 0) begin
        quiet_cycles--;
        if (dut.parser.state !== cut_state || {dut.frame_start, dut.frame_end, dut.line_wvalid, dut.line_commit,
            dut.config_write, dut.config_complete, dut.config_cut, dut.malformed, dut.frame_dropped} !== '0) begin
          fail($sformatf("the parser acted on a cut while idle: state %0d, frame start %b end %b, line write %b commit %b, configuration write %b complete %b cut %b, malformed %b, dropped %b",
                         dut.parser.state, dut.frame_start, dut.frame_end, dut.line_wvalid, dut.line_commit,
                         dut.config_write, dut.config_complete, dut.config_cut, dut.malformed, dut.frame_dropped));
        end
      end
      if (dut.fab_cut === 1'b1) begin
        if (pixel_reset_seen) begin
          cuts_after_pixel_reset++;
          cut_state = dut.parser.state;
          if (cut_state !== dut.parser.IDLE) begin
            fail($sformatf("fab_cut after the pixel reset finds the parser in state %0d", cut_state));
          end
          quiet_cycles = 4;
        end
        else begin
          cuts_before_pixel_reset++;
          if (dut.parser.state !== dut.parser.IDLE) begin
            cuts_in_packet++;
          end
        end
      end
    end
  end

  int overlap_cases = 0;
  int double_cut_cases = 0;
  int double_cuts_in_packet = 0;
  int cut_counts [3][3];

  // first: 0 pixel reset first, 1 fabric reset first, 2 together. last: 0 pixel reset
  // ends first, 1 fabric reset ends first, 2 together. Each reset is held for at least
  // the minimum length.
  task automatic overlapping_resets(int first, int last, real start_lag_ns, real end_lag_ns, int cut_word);
    string first_names [3];
    string last_names [3];
    int cuts;
    first_names = '{"pixel first", "fabric first", "together"};
    last_names = '{"pixel ends first", "fabric ends first", "ending together"};

    stream_on = 1'b1;
    start_stream();
    while (drive_index < cut_word) begin
      @(posedge clk_fab);
    end
    cuts_before_pixel_reset = 0;
    cuts_in_packet = 0;
    cuts_after_pixel_reset = 0;
    pixel_reset_seen = 1'b0;
    cut_watch = 1'b1;

    // A pixel reset alone leaves the source offering its word, and the fabric reset
    // then drops it
    if (first == 0) begin
      assert_pix();
      pixel_reset_seen = 1'b1;
      #(start_lag_ns);
      assert_fab();
      stop_stream();
    end
    else if (first == 1) begin
      assert_fab();
      stop_stream();
      #(start_lag_ns);
      assert_pix();
      pixel_reset_seen = 1'b1;
    end
    else begin
      stop_stream();
      assert_both();
      pixel_reset_seen = 1'b1;
    end
    stream_on = 1'b0;

    #(reset_ns);
    if (last == 0) begin
      release_pix();
      #(end_lag_ns);
      release_fab();
    end
    else if (last == 1) begin
      release_fab();
      #(end_lag_ns);
      release_pix();
    end
    else begin
      step_off_edges();
      rst_pix_n = 1'b1;
      rst_fab_n = 1'b1;
      pixel_side.in_reset = 1'b0;
      fabric_side.in_reset = 1'b0;
      fab_edges_after_release = 0;
      flushed_fall_edge = 0;
      acknowledge_fall_edge = 0;
      ready_edge = 0;
    end
    wait_flush_over("after the overlapping resets");
    repeat (20) @(posedge clk_fab);
    cut_watch = 1'b0;
    if (quiet_cycles > 0) begin
      fail("a cut came too close to the end of the flush to be followed");
    end

    cuts = cuts_before_pixel_reset + cuts_after_pixel_reset;
    overlap_cases++;
    if (cuts_after_pixel_reset == 0) begin
      fail("no fab_cut came after the pixel reset");
    end
    if (cuts >= 2) begin
      double_cut_cases++;
      if (cuts_in_packet > 0) begin
        double_cuts_in_packet++;
      end
    end
    if (cut_counts[first][last] < cuts) begin
      cut_counts[first][last] = cuts;
    end
    if ({st_config_valid, st_frame_dropped, st_config_cut, st_malformed} !== 4'b0000) begin
      fail($sformatf("status %b%b%b%b after the resets, where the pixel reset clears it",
                     st_config_valid, st_frame_dropped, st_config_cut, st_malformed));
    end

    // The whole frame again
    stream_on = 1'b1;
    beats_seen = 0;
    beats_on = 1'b1;
    start_stream();
    while (drive_index < stream_length || beats_seen < expect_length) begin
      @(posedge clk_pix);
    end
    stop_stream();
    repeat (200) @(posedge clk_pix);
    beats_on = 1'b0;
    if ({st_config_valid, st_frame_dropped, st_config_cut, st_malformed} !== expect_status) begin
      fail($sformatf("status %b%b%b%b after the frame, the model gives %b",
                     st_config_valid, st_frame_dropped, st_config_cut, st_malformed, expect_status));
    end
    stream_on = 1'b0;
    $display("%0.3f ns: resets %s and %s, %0.3f and %0.3f ns apart, after word %0d: %0d cuts before the pixel reset (%0d in a packet), %0d after it; frame exact",
             $realtime, first_names[first], last_names[last], start_lag_ns, end_lag_ns, cut_word,
             cuts_before_pixel_reset, cuts_in_packet, cuts_after_pixel_reset);
  endtask

  initial begin
    #0.001;
    reset_ns = 8.0 * (pix_period_ns > FAB_PERIOD_NS ? pix_period_ns : FAB_PERIOD_NS);
    $display("clk_pix %0.3f ns, clk_fab %0.3f ns, resets of %0.3f ns", pix_period_ns, FAB_PERIOD_NS, reset_ns);

    // Power-on with both resets
    #1.0;
    assert_both();
    model_on = 1'b1;
    #(reset_ns);
    release_pix();
    release_fab();
    wait_flush_over("after power-on");

    // Each round starts at another phase of the two clocks. Within a round the fabric
    // reset grows by one clk_fab period per case, which moves its release against
    // clk_pix by the difference of the periods.
    for (int round = 0; round < ROUNDS; round++) begin
      for (int longer = 0; longer < LENGTHS; longer++) begin
        repeat (30 + 7 * round + 3 * longer) @(posedge clk_pix);
        fabric_reset_on_pixel_flush(longer);
      end
    end

    $display("%0d cases, %0d with no clk_fab edge between the fabric reset and the first pixel sample, s_ready high after f%0d to f%0d",
             cases, stale_cases, least_ready_edge, most_ready_edge);
    $display("%0d cases where the pixel request's return, not the fabric side's own flush, sets the s_ready edge, %0d of them with no clk_fab edge before the first pixel sample",
             request_return_cases, stale_return_cases);
    if (stale_cases == 0) begin
      fail("no case had the fabric reset land with no clk_fab edge before the pixel side's first sample");
    end

    // With clk_pix slower than clk_fab, the run must reach the phase where the pixel
    // request's return is the later one. With clk_pix faster the two returns end
    // together or the fabric side's own is later, and the phase does not exist.
    if (pix_period_ns > FAB_PERIOD_NS && stale_return_cases == 0) begin
      fail("no case reached the phase where the pixel request's return sets the s_ready edge");
    end

    // Every order of the two resets, at several staggers and cut points
    load_frame();
    for (int first = 0; first < 3; first++) begin
      for (int last = 0; last < 3; last++) begin
        for (int stagger = 0; stagger < STAGGERS; stagger++) begin
          repeat (5 + 3 * stagger) @(posedge clk_pix);
          overlapping_resets(first, last, first == 2 ? 0.0 : 3.0 + 27.0 * stagger,
                             last == 2 ? 0.0 : 4.0 + 23.0 * stagger, 20 + 61 * stagger);
        end
      end
    end
    $display("%0d cases of overlapping resets, %0d with two cuts, %0d of them with the first in a packet",
             overlap_cases, double_cut_cases, double_cuts_in_packet);
    for (int first = 0; first < 3; first++) begin
      $display("most cuts with %s: %0d, %0d and %0d with the pixel reset, the fabric reset and neither ending first",
               first == 0 ? "the pixel reset first" : first == 1 ? "the fabric reset first" : "both together",
               cut_counts[first][0], cut_counts[first][1], cut_counts[first][2]);
    end
    if (double_cut_cases == 0 || double_cuts_in_packet == 0) begin
      fail("no case of overlapping resets gave two cuts with the first in a packet");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2000000.0;
    fail("watchdog: the run did not end within 2 ms");
  end

endmodule
