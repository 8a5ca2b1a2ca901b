// Input FIFO behind its entry clock gates: words in against words out across resets and scan

`timescale 1ns / 1ps

module rsc_gating_input_tb;

  import rsc_gating_pkg::*;

  localparam int DEPTH = 16;

  real fab_period_ns = 11.111;
  real pix_period_ns = 11.0;
  real fab_phase_ns;
  real pix_phase_ns;
  int unsigned seed = 1;
  int unsigned cycles = 30000;
  rsc_gating_random fab_random;
  rsc_gating_random pix_random;
  rsc_gating_random plan_random;

  // Clocks, resets and test mode
  logic clk_fab = 1'b0;
  logic clk_pix = 1'b0;
  logic rst_fab_n = 1'b1;
  logic rst_pix_n = 1'b1;
  logic fab_rst_n;
  logic pix_rst_n;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  real  fab_rise_ns = 0.0;
  real  pix_rise_ns = 0.0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pix_period_ns=%f", pix_period_ns));
    void'($value$plusargs("cycles=%d", cycles));
    fab_random = new(seed, 1);
    pix_random = new(seed, 2);
    plan_random = new(seed, 3);
    fab_phase_ns = 1.0 + plan_random.fraction() * fab_period_ns;
    pix_phase_ns = 1.0 + plan_random.fraction() * pix_period_ns;
  end

  initial begin
    #(0.5);
    #(fab_phase_ns);
    forever begin
      clk_fab = 1'b1;
      fab_rise_ns = $realtime;
      #(fab_period_ns / 2.0);
      clk_fab = 1'b0;
      #(fab_period_ns / 2.0);
    end
  end

  initial begin
    #(0.5);
    #(pix_phase_ns);
    forever begin
      clk_pix = 1'b1;
      pix_rise_ns = $realtime;
      #(pix_period_ns / 2.0);
      clk_pix = 1'b0;
      #(pix_period_ns / 2.0);
    end
  end

  rsc_reset_sync fab_reset (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_rst_n)
  );

  rsc_reset_sync pix_reset (
    .clk       (clk_pix),
    .rst_in_n  (rst_pix_n),
    .scan_mode (scan_mode),
    .rst_out_n (pix_rst_n)
  );

  // Stream and pixel side
  logic [31:0] s_data = '0;
  logic        s_valid = 1'b0;
  logic        s_last = 1'b0;
  logic        s_ready;
  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic        fifo_last;
  logic        fifo_pop = 1'b0;
  logic        fab_cut;

  rsc_input dut (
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

  // Entry gates, judged once the power-on reset has acted
  bit powered = 1'b0;

  int unsigned gate_shift_clocks [DEPTH];
  int unsigned gate_shift_pulses [DEPTH];
  int unsigned gate_pulses [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : probes
    rsc_gating_gate_check write_gate (
      .armed        (powered),
      .clk          (clk_fab),
      .scan_en      (scan_en),
      .test_enable  (dut.entries[entry].write_gate.test_enable),
      .gclk         (dut.entries[entry].write_gate.gclk),
      .shift_clocks (gate_shift_clocks[entry]),
      .shift_pulses (gate_shift_pulses[entry]),
      .pulses       (gate_pulses[entry])
    );
  end

  // Output word gate on the pixel side
  int unsigned output_shift_clocks;
  int unsigned output_shift_pulses;
  int unsigned output_pulses;

  rsc_gating_gate_check output_gate (
    .armed        (powered),
    .clk          (clk_pix),
    .scan_en      (scan_en),
    .test_enable  (dut.output_gate.test_enable),
    .gclk         (dut.output_gate.gclk),
    .shift_clocks (output_shift_clocks),
    .shift_pulses (output_shift_pulses),
    .pulses       (output_pulses)
  );

  // Resets and scan changes keep clear of clock edges, so that no sample races them
  function automatic bit near_edge();
    real fab_since;
    real pix_since;
    fab_since = $realtime - fab_rise_ns;
    pix_since = $realtime - pix_rise_ns;
    return fab_since < 0.4 || fab_period_ns - fab_since < 0.4 || pix_since < 0.4 || pix_period_ns - pix_since < 0.4;
  endfunction

  task automatic clear_of_edges();
    while (near_edge()) begin
      #(0.25);
    end
  endtask

  // Every word carries its number and a check, so a word from a wrong entry cannot pass
  function automatic logic [31:0] word_of(int unsigned number);
    logic [19:0] tag;
    tag = 20'(number);
    return {tag, 12'((number * 32'h9E37_79B1) >> 20)};
  endfunction

  // Scoreboard of accepted words not yet seen on the pixel side
  typedef struct {
    logic [31:0] data;
    bit          last;
    bit          may_lose;
    bit          must_drop;
  } word_t;

  word_t           accepted [$];
  longint unsigned accepted_total = 0;
  longint unsigned delivered_total = 0;
  longint unsigned dropped_total = 0;

  // Flush window of a reset: from its assertion until s_ready is high again after the flush
  bit          window_open = 1'b0;
  bit          window_fab = 1'b0;
  bit          window_pix = 1'b0;
  int unsigned window_fab_resets = 0;
  int unsigned window_edges = 0;
  bit          window_seen_low = 1'b0;
  int unsigned window_cut_start = 0;
  int unsigned cut_pulses = 0;
  int unsigned pix_assert_edges = 0;
  bit          discard_rest = 1'b0;
  bit          discard_must = 1'b0;

  // Stream source
  bit          quiet = 1'b1;
  bit          presenting = 1'b0;
  int unsigned word_number = 0;
  logic [31:0] word_data;
  bit          word_last;
  int unsigned packet_left = 0;
  bit          packet_open = 1'b0;
  int unsigned valid_percent = 100;
  int unsigned pop_percent = 100;

  task automatic open_window(bit fabric);
    if (!window_open) begin
      window_fab = 1'b0;
      window_pix = 1'b0;
      window_fab_resets = 0;
      window_cut_start = cut_pulses;
    end
    window_open = 1'b1;
    window_edges = 0;
    window_seen_low = 1'b0;
    if (fabric) begin
      window_fab = 1'b1;
      window_fab_resets++;
    end else begin
      window_pix = 1'b1;
      pix_assert_edges = 0;
    end
    foreach (accepted[index]) begin
      accepted[index].may_lose = 1'b1;
    end
  endtask

  // Nothing accepted before the window can come out once the flush is over
  task automatic close_window();
    int unsigned pulses;
    window_open = 1'b0;
    dropped_total += accepted.size();
    accepted.delete();
    // A pixel reset cuts the packet in flight, and the fabric side drops its rest. Where a
    // fabric reset overlaps, the source may have begun the packet during the flush.
    if (window_pix && packet_open) begin
      discard_rest = 1'b1;
      discard_must = !window_fab;
      count(window_fab ? "cut packets in overlaps" : "cut packets");
    end
    pulses = cut_pulses - window_cut_start;
    if (!window_fab && pulses != 0) begin
      fail($sformatf("fab_cut pulsed %0d times in a flush without a fabric reset", pulses));
    end
    if (window_fab && !window_pix && (pulses < 1 || pulses > window_fab_resets)) begin
      fail($sformatf("fab_cut pulsed %0d times for %0d fabric resets", pulses, window_fab_resets));
    end
    count(window_fab && window_pix ? "flushes of both" : (window_fab ? "flushes of clk_fab" : "flushes of clk_pix"));
  endtask

  // Fabric edge: values from before the edge
  always @(posedge clk_fab) begin
    bit ready;
    ready = (s_ready === 1'b1);

    // Registers start random in two-state runs, so outputs are judged after the power-on reset
    if (powered && rst_fab_n === 1'b0 && s_ready !== 1'b0) begin
      fail("s_ready high while the fabric reset is asserted");
    end
    if (window_pix) begin
      pix_assert_edges++;
    end
    if (powered && rst_pix_n === 1'b0 && pix_assert_edges > 3 && s_ready !== 1'b0) begin
      fail("s_ready high from the third clk_fab edge of a pixel reset");
    end

    if (window_open) begin
      window_edges++;
      if (rst_fab_n === 1'b1 && rst_pix_n === 1'b1 && window_edges >= 4) begin
        if (!ready) begin
          window_seen_low = 1'b1;
        end else if (window_seen_low) begin
          close_window();
        end
      end
    end

    if (s_valid === 1'b1 && ready) begin
      word_t word;
      word.data = s_data;
      word.last = s_last;
      word.may_lose = window_open || discard_rest;
      word.must_drop = discard_rest && discard_must;
      accepted.push_back(word);
      accepted_total++;
      if (s_last && discard_rest) begin
        discard_rest = 1'b0;
      end
      presenting = 1'b0;
      packet_left--;
      packet_open = !s_last;
    end
  end

  // Stream driver
  always @(posedge clk_fab) begin
    #(1.0);
    if (rst_fab_n !== 1'b1 || quiet) begin
      s_valid = 1'b0;
      s_data = fab_random.next();
      s_last = fab_random.chance(50);
    end else begin
      if (!presenting) begin
        if (packet_left == 0) begin
          packet_left = fab_random.chance(70) ? fab_random.between(1, 6) : fab_random.between(7, 40);
        end
        word_number++;
        word_data = word_of(word_number);
        word_last = (packet_left == 1);
        presenting = 1'b1;
      end
      s_valid = fab_random.chance(valid_percent);
      s_data = s_valid ? word_data : fab_random.next();
      s_last = s_valid ? word_last : fab_random.chance(50);
    end
  end

  // Pixel edge: a word taken by the pixel side must be the oldest one not lost in a flush
  always @(posedge clk_pix) begin
    if (powered && pix_rst_n === 1'b0 && fifo_valid !== 1'b0) begin
      fail("fifo_valid high while the pixel side is in reset");
    end
    if (fab_cut === 1'b1) begin
      cut_pulses++;
      if (!window_open) begin
        fail("fab_cut outside the flush of a reset");
      end
    end
    if (fifo_valid === 1'b1 && fifo_pop === 1'b1) begin
      int found;
      found = -1;
      foreach (accepted[index]) begin
        if (accepted[index].data === fifo_data) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("pixel side took %h, which is not an accepted word waiting to be taken", fifo_data));
      end
      for (int index = 0; index < found; index++) begin
        if (!accepted[index].may_lose) begin
          fail($sformatf("word %h lost: the pixel side took %h after it", accepted[index].data, fifo_data));
        end
      end
      if (accepted[found].must_drop) begin
        fail($sformatf("word %h of a packet cut by a pixel reset was taken", fifo_data));
      end
      if (accepted[found].last !== fifo_last) begin
        fail($sformatf("word %h taken with last %b, given with %b", fifo_data, fifo_last, accepted[found].last));
      end
      dropped_total += found;
      repeat (found + 1) begin
        void'(accepted.pop_front());
      end
      delivered_total++;
      count("words checked");
    end
  end

  // Pixel-side reader
  always @(posedge clk_pix) begin
    #(1.0);
    fifo_pop = (pix_rst_n === 1'b1) && (fifo_valid === 1'b1) && pix_random.chance(pop_percent);
  end

  function automatic bit words_waiting();
    foreach (accepted[index]) begin
      if (!accepted[index].may_lose) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Resets
  task automatic pulse_fab(real delay_ns, real length_ns);
    #(delay_ns);
    clear_of_edges();
    rst_fab_n = 1'b0;
    s_valid = 1'b0;
    presenting = 1'b0;
    packet_left = 0;
    packet_open = 1'b0;
    discard_rest = 1'b0;
    open_window(1'b1);
    count("fabric resets");
    #(length_ns);
    clear_of_edges();
    rst_fab_n = 1'b1;
  endtask

  task automatic pulse_pix(real delay_ns, real length_ns);
    #(delay_ns);
    clear_of_edges();
    rst_pix_n = 1'b0;
    open_window(1'b0);
    count("pixel resets");
    #(length_ns);
    clear_of_edges();
    rst_pix_n = 1'b1;
  endtask

  task automatic wait_window();
    int unsigned waited;
    waited = 0;
    while (window_open) begin
      @(posedge clk_fab);
      waited++;
      if (waited > 400) begin
        fail("no s_ready within 400 clk_fab cycles of a reset's release");
      end
    end
  endtask

  task automatic reset_episode();
    real minimum_ns;
    real length_fab;
    real length_pix;
    real offset;
    int  kind;

    minimum_ns = 8.0 * (fab_period_ns > pix_period_ns ? fab_period_ns : pix_period_ns);
    length_fab = plan_random.chance(30) ? minimum_ns : minimum_ns + plan_random.fraction() * 12.0 * fab_period_ns;
    length_pix = plan_random.chance(30) ? minimum_ns : minimum_ns + plan_random.fraction() * 12.0 * pix_period_ns;
    offset = plan_random.fraction() * 30.0 * fab_period_ns;
    #(plan_random.fraction() * fab_period_ns);
    kind = plan_random.below(5);
    case (kind)
      0: pulse_fab(0.0, length_fab);
      1: pulse_pix(0.0, length_pix);
      2: begin
        fork
          pulse_fab(0.0, length_fab);
          pulse_pix(0.0, length_pix);
        join
        count("resets together");
      end
      3: begin
        fork
          pulse_pix(0.0, length_pix);
          pulse_fab(offset, length_fab);
        join
        count("resets one after the other");
      end
      default: begin
        fork
          pulse_fab(0.0, length_fab);
          pulse_pix(offset, length_pix);
        join
        count("resets one after the other");
      end
    endcase
    wait_window();
  endtask

  // Shift only while no word is in flight: shifting overwrites every flip-flop
  task automatic shift_episode();
    int unsigned waited;
    // The source drops s_valid only after the next edge, so a word may still be taken then
    quiet = 1'b1;
    repeat (2) @(posedge clk_fab);
    waited = 0;
    while (words_waiting() || fifo_valid === 1'b1) begin
      @(posedge clk_pix);
      waited++;
      if (waited > 2000) begin
        fail("the FIFO did not drain before a shift");
      end
    end
    repeat (4) @(posedge clk_fab);
    #(plan_random.fraction() * fab_period_ns);
    clear_of_edges();
    scan_mode = 1'b1;
    if (plan_random.chance(50)) begin
      repeat (plan_random.between(1, 3)) @(posedge clk_fab);
      #(plan_random.fraction() * fab_period_ns);
      clear_of_edges();
    end
    repeat (plan_random.between(1, 3)) begin
      scan_en = 1'b1;
      repeat (plan_random.between(1, 40)) @(posedge clk_fab);
      #(plan_random.fraction() * fab_period_ns);
      clear_of_edges();
      scan_en = 1'b0;
      repeat (plan_random.between(1, 2)) @(posedge clk_fab);
      #(plan_random.fraction() * fab_period_ns);
      clear_of_edges();
    end
    scan_mode = 1'b0;
    quiet = 1'b0;
    count("shift pulses");
  endtask

  task automatic capture_pulse();
    #(plan_random.fraction() * fab_period_ns);
    clear_of_edges();
    scan_mode = 1'b1;
    repeat (plan_random.between(1, 5)) @(posedge clk_fab);
    #(plan_random.fraction() * fab_period_ns);
    clear_of_edges();
    scan_mode = 1'b0;
    count("capture pulses");
  endtask

  function automatic int unsigned draw_percent();
    int unsigned densities [5] = '{5, 30, 60, 90, 100};
    return densities[3'(plan_random.below(5))];
  endfunction

  int unsigned fab_cycles = 0;

  always @(posedge clk_fab) begin
    fab_cycles++;
  end

  // Plan: power-on with both resets, then phases of traffic, resets and test mode
  initial begin
    #(0.2);
    rst_fab_n = 1'b0;
    rst_pix_n = 1'b0;
    window_open = 1'b1;
    window_fab = 1'b1;
    window_pix = 1'b1;
    window_fab_resets = 1;
    #(0.5 + 12.0 * fab_period_ns);
    clear_of_edges();
    rst_fab_n = 1'b1;
    rst_pix_n = 1'b1;
    wait_window();
    powered = 1'b1;
    for (int entry = 0; entry < DEPTH; entry++) begin
      count("gate pulses at power-on", gate_pulses[entry]);
    end
    count("output gate pulses at power-on", output_pulses);
    quiet = 1'b0;

    while (fab_cycles < cycles) begin
      valid_percent = draw_percent();
      pop_percent = draw_percent();
      case (plan_random.below(8))
        0, 1: reset_episode();
        2: shift_episode();
        3: capture_pulse();
        default: ;
      endcase
      repeat (plan_random.between(20, 300)) @(posedge clk_fab);
    end

    // Drain
    quiet = 1'b1;
    pop_percent = 100;
    repeat (200) @(posedge clk_pix);
    if (words_waiting()) begin
      fail($sformatf("%0d words never reached the pixel side", accepted.size()));
    end
    dropped_total += accepted.size();

    for (int entry = 0; entry < DEPTH; entry++) begin
      longint unsigned all_pulses;
      if (gate_shift_pulses[entry] != gate_shift_clocks[entry]) begin
        fail($sformatf("entry %0d gate passed %0d of %0d shift clocks", entry, gate_shift_pulses[entry],
          gate_shift_clocks[entry]));
      end
      count("gate shift clocks", gate_shift_clocks[entry]);
      count("gate pulses", gate_pulses[entry]);
    end
    tally["gate pulses"] -= counted("gate pulses at power-on");
    if (output_shift_pulses != output_shift_clocks) begin
      fail($sformatf("output word gate passed %0d of %0d shift clocks", output_shift_pulses, output_shift_clocks));
    end
    count("gate shift clocks", output_shift_clocks);
    count("output gate pulses", output_pulses);
    tally["output gate pulses"] -= counted("output gate pulses at power-on");
    // An entry's clock runs once for each word written, never for a word not accepted
    if (counted("gate pulses") < delivered_total || counted("gate pulses") > accepted_total) begin
      fail($sformatf("entry clocks ran %0d times outside shift for %0d words accepted and %0d taken",
        counted("gate pulses"), accepted_total, delivered_total));
    end
    // The output word loads once for each word that the pixel side takes, and once more
    // for a word that a flush then clears
    if (counted("output gate pulses") < delivered_total || counted("output gate pulses") > accepted_total) begin
      fail($sformatf("output word clock ran %0d times outside shift for %0d words accepted and %0d taken",
        counted("output gate pulses"), accepted_total, delivered_total));
    end

    $display("words: %0d accepted, %0d taken, %0d lost in flushes; entry clocks %0d, output word clocks %0d",
      accepted_total, delivered_total, dropped_total, counted("gate pulses"), counted("output gate pulses"));
    require("words checked", larger(cycles / 6, 3000));
    require("fabric resets", 10);
    require("pixel resets", 10);
    require("resets together", 3);
    require("resets one after the other", 6);
    require("flushes of clk_fab", 3);
    require("flushes of clk_pix", 3);
    require("flushes of both", 3);
    require("cut packets", 2);
    require("shift pulses", 8);
    require("capture pulses", 8);
    require("gate shift clocks", (DEPTH + 1) * 100);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(4.0e7);
    fail("watchdog: the run did not end within 40 ms");
  end

endmodule
