// Output FIFO behind its entry clock gates: beats in against beats out under credits, stalls, resets and scan

`timescale 1ns / 1ps

module rsc_gating_output_tb;

  import rsc_gating_pkg::*;

  localparam int DEPTH = 16;
  localparam int CREDITS = 16;

  real period_ns = 11.0;
  int unsigned seed = 1;
  int unsigned cycles = 30000;
  rsc_gating_random random;
  rsc_gating_random ready_random;
  rsc_gating_random plan_random;

  // Clock, reset and test mode
  logic clk = 1'b0;
  logic rst_in_n = 1'b1;
  logic rst_n;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  real  rise_ns = 0.0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycles=%d", cycles));
    random = new(seed, 1);
    ready_random = new(seed, 2);
    plan_random = new(seed, 3);
    #(1.0);
    forever begin
      clk = 1'b1;
      rise_ns = $realtime;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  rsc_reset_sync pix_reset (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // Stepper and pipeline side
  logic            beat_valid = 1'b0;
  logic            beat_last = 1'b0;
  logic            beat_frame_last = 1'b0;
  logic            beat_pair = 1'b0;
  logic [1:0]      edge_pixel = '0;
  logic [1:0]      hit = '0;
  logic [1:0]      ink = '0;
  logic [1:0][7:0] level_ink = '0;
  logic [1:0][7:0] level_paper = '0;
  logic [1:0][7:0] level_center = '0;
  logic [1:0][7:0] contone = '0;
  logic            unmatched_interp = 1'b0;

  // Halftoner side
  logic [15:0]     m_data;
  logic [3:0]      m_tag;
  logic [1:0]      m_keep;
  logic            m_valid;
  logic            m_last;
  logic            m_frame_last;
  logic            m_ready = 1'b0;
  logic            credit_return;
  logic            frame_taken;

  rsc_output dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .beat_frame_last  (beat_frame_last),
    .beat_pair        (beat_pair),
    .edge_pixel       (edge_pixel),
    .hit              (hit),
    .ink              (ink),
    .level_ink        (level_ink),
    .level_paper      (level_paper),
    .level_center     (level_center),
    .contone          (contone),
    .unmatched_interp (unmatched_interp),
    .m_data           (m_data),
    .m_tag            (m_tag),
    .m_keep           (m_keep),
    .m_valid          (m_valid),
    .m_last           (m_last),
    .m_frame_last     (m_frame_last),
    .m_ready          (m_ready),
    .credit_return    (credit_return),
    .frame_taken      (frame_taken)
  );

  // Entry gates, judged once the power-on reset has acted
  bit powered = 1'b0;

  int unsigned gate_shift_clocks [DEPTH];
  int unsigned gate_shift_pulses [DEPTH];
  int unsigned gate_pulses [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : probes
    rsc_gating_gate_check write_gate (
      .armed        (powered),
      .clk          (clk),
      .scan_en      (scan_en),
      .test_enable  (dut.entries[entry].write_gate.test_enable),
      .gclk         (dut.entries[entry].write_gate.gclk),
      .shift_clocks (gate_shift_clocks[entry]),
      .shift_pulses (gate_shift_pulses[entry]),
      .pulses       (gate_pulses[entry])
    );
  end

  // A beat as the halftoner sees it
  typedef struct packed {
    logic [15:0] data;
    logic [3:0]  tag;
    logic [1:0]  keep;
    logic        last;
    logic        frame_last;
  } beat_t;

  beat_t           expected [$];
  longint unsigned beats_written = 0;
  longint unsigned beats_taken = 0;
  int              credits = CREDITS;
  bit              quiet = 1'b1;
  int unsigned     beat_percent = 100;
  int unsigned     ready_percent = 100;

  // Value and tag of one lane, by the interface's table for release 3.1
  function automatic logic [9:0] choose(bit edge_bit, bit hit_bit, bit ink_bit, logic [7:0] ink_level,
                                        logic [7:0] paper_level, logic [7:0] center_level,
                                        logic [7:0] contone_level, bit interp);
    if (!edge_bit) begin
      return {2'd0, contone_level};
    end
    if (!hit_bit) begin
      return interp ? {2'd0, contone_level} : {2'd1, center_level};
    end
    return ink_bit ? {2'd3, ink_level} : {2'd2, paper_level};
  endfunction

  // Frame shape
  int unsigned line_beats_left = 0;
  int unsigned lines_left = 0;
  bit          line_odd = 1'b0;

  task automatic drive_idle();
    beat_valid = 1'b0;
    beat_last = random.chance(50);
    beat_frame_last = random.chance(50);
    beat_pair = random.chance(50);
    edge_pixel = 2'(random.next());
    hit = 2'(random.next());
    ink = 2'(random.next());
    level_ink = 16'(random.next());
    level_paper = 16'(random.next());
    level_center = 16'(random.next());
    contone = 16'(random.next());
  endtask

  task automatic drive_beat();
    beat_t beat;
    logic [9:0] lane [2];

    if (lines_left == 0) begin
      lines_left = random.between(1, 4);
      line_beats_left = 0;
      unmatched_interp = random.chance(50);
    end
    if (line_beats_left == 0) begin
      line_beats_left = random.chance(20) ? 1 : random.between(1, 40);
      line_odd = random.chance(50);
    end

    beat_valid = 1'b1;
    beat_last = (line_beats_left == 1);
    beat_frame_last = beat_last && (lines_left == 1);
    beat_pair = !(beat_last && line_odd);
    edge_pixel = 2'(random.next());
    hit = 2'(random.next());
    ink = 2'(random.next());
    level_ink = 16'(random.next());
    level_paper = 16'(random.next());
    level_center = 16'(random.next());
    contone = 16'(random.next());

    for (int index = 0; index < 2; index++) begin
      lane[index] = choose(edge_pixel[index], hit[index], ink[index], level_ink[index], level_paper[index],
        level_center[index], contone[index], unmatched_interp);
    end
    if (!beat_pair) begin
      lane[1] = 10'd0;
    end
    beat.data = {lane[1][7:0], lane[0][7:0]};
    beat.tag = {lane[1][9:8], lane[0][9:8]};
    beat.keep = beat_pair ? 2'b11 : 2'b01;
    beat.last = beat_last;
    beat.frame_last = beat_frame_last;
    expected.push_back(beat);

    line_beats_left--;
    if (line_beats_left == 0) begin
      lines_left--;
    end
  endtask

  // Halftoner edge: values from before the edge
  beat_t held;
  bit    holding = 1'b0;

  always @(posedge clk) begin
    beat_t shown;
    shown = '{data: m_data, tag: m_tag, keep: m_keep, last: m_last, frame_last: m_frame_last};

    if (rst_n === 1'b0) begin
      if (powered && m_valid !== 1'b0) begin
        fail("m_valid high during a pixel reset");
      end
      holding = 1'b0;
    end else begin
      if (holding && (m_valid !== 1'b1 || shown !== held)) begin
        fail($sformatf("beat changed before it was taken: %h (valid %b), held %h", shown, m_valid, held));
      end
      if (m_valid === 1'b1 && m_ready === 1'b1) begin
        if (expected.size() == 0) begin
          fail($sformatf("beat %h taken that the pipeline did not start", shown));
        end
        if (shown !== expected[0]) begin
          fail($sformatf("beat %0d out: %h, expected %h", beats_taken, shown, expected[0]));
        end
        void'(expected.pop_front());
        beats_taken++;
        count("beats checked");
      end
      holding = (m_valid === 1'b1 && m_ready !== 1'b1);
      held = shown;
      if (holding) begin
        count("stalled beats held");
      end
    end

    if (beat_valid === 1'b1 && rst_n === 1'b1) begin
      beats_written++;
    end
  end

  // Stepper: a beat starts only with a credit, and a credit returns with each beat that
  // leaves the FIFO
  int unsigned cycle = 0;
  bit          reset_due = 1'b0;
  int unsigned reset_release_cycle = 0;
  bit          reset_pending_release = 1'b0;
  real         reset_start_ns = 0.0;

  always @(posedge clk) begin
    #(1.0);
    cycle++;
    if (rst_n !== 1'b1) begin
      credits = CREDITS;
      drive_idle();
    end else begin
      if (credit_return === 1'b1) begin
        credits++;
        if (credits > CREDITS) begin
          fail("more credits returned than beats started");
        end
      end
      if (!quiet && credits > 0 && random.chance(beat_percent)) begin
        drive_beat();
        credits--;
      end else begin
        drive_idle();
      end
    end

    // A pixel reset lands anywhere in the cycle
    if (reset_due) begin
      reset_due = 1'b0;
      #(1.5 + random.fraction() * (period_ns - 3.5));
      rst_in_n = 1'b0;
      reset_start_ns = $realtime;
      beat_valid = 1'b0;
      expected.delete();
      lines_left = 0;
      holding = 1'b0;
      reset_pending_release = 1'b1;
      reset_release_cycle = cycle + random.between(9, 16);
      count("resets");
    end else if (reset_pending_release && cycle == reset_release_cycle) begin
      #(1.5 + random.fraction() * (period_ns - 3.5));
      rst_in_n = 1'b1;
      reset_pending_release = 1'b0;
      if ($realtime - reset_start_ns < 88.9) begin
        fail("bench reset below the minimum length");
      end
    end
  end

  // Halftoner ready
  always @(posedge clk) begin
    #(1.0);
    m_ready = ready_random.chance(ready_percent);
  end

  // Test mode changes keep clear of clock edges
  task automatic clear_of_edges();
    while ($realtime - rise_ns < 0.4 || period_ns - ($realtime - rise_ns) < 0.4) begin
      #(0.25);
    end
  endtask

  task automatic drain();
    int unsigned waited;
    waited = 0;
    quiet = 1'b1;
    while (credits != CREDITS || expected.size() > 0 || m_valid !== 1'b0) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("output did not drain: %0d credits, %0d beats waiting", credits, expected.size()));
      end
    end
    count("drains with every credit back");
  endtask

  // Shift only while no beat is in flight: shifting overwrites every flip-flop
  task automatic shift_episode();
    int unsigned saved_ready;
    saved_ready = ready_percent;
    ready_percent = 100;
    drain();
    ready_percent = saved_ready;
    repeat (2) @(posedge clk);
    #(plan_random.fraction() * period_ns);
    clear_of_edges();
    scan_mode = 1'b1;
    if (plan_random.chance(50)) begin
      repeat (plan_random.between(1, 3)) @(posedge clk);
      #(plan_random.fraction() * period_ns);
      clear_of_edges();
    end
    repeat (plan_random.between(1, 3)) begin
      scan_en = 1'b1;
      repeat (plan_random.between(1, 40)) @(posedge clk);
      #(plan_random.fraction() * period_ns);
      clear_of_edges();
      scan_en = 1'b0;
      repeat (plan_random.between(1, 2)) @(posedge clk);
      #(plan_random.fraction() * period_ns);
      clear_of_edges();
    end
    scan_mode = 1'b0;
    quiet = 1'b0;
    count("shift pulses");
  endtask

  task automatic capture_pulse();
    #(plan_random.fraction() * period_ns);
    clear_of_edges();
    scan_mode = 1'b1;
    repeat (plan_random.between(1, 5)) @(posedge clk);
    #(plan_random.fraction() * period_ns);
    clear_of_edges();
    scan_mode = 1'b0;
    count("capture pulses");
  endtask

  task automatic reset_episode();
    reset_due = 1'b1;
    while (reset_due || reset_pending_release || rst_n !== 1'b1) begin
      @(posedge clk);
    end
    count("reset releases");
  endtask

  function automatic int unsigned draw_percent();
    int unsigned densities [6] = '{0, 5, 30, 60, 90, 100};
    return densities[3'(plan_random.below(6))];
  endfunction

  // Plan: power-on reset, then phases of traffic, stalls, resets and test mode
  initial begin
    #(0.2);
    rst_in_n = 1'b0;
    #(12.0 * period_ns);
    rst_in_n = 1'b1;
    wait (rst_n === 1'b1);
    powered = 1'b1;
    for (int entry = 0; entry < DEPTH; entry++) begin
      count("gate pulses at power-on", gate_pulses[entry]);
    end
    quiet = 1'b0;

    while (cycle < cycles) begin
      beat_percent = draw_percent();
      ready_percent = draw_percent();
      if (beat_percent == 0) begin
        beat_percent = 100;
      end
      case (plan_random.below(8))
        0, 1: reset_episode();
        2: shift_episode();
        3: capture_pulse();
        default: ;
      endcase
      repeat (plan_random.between(20, 300)) @(posedge clk);
    end

    ready_percent = 100;
    drain();

    for (int entry = 0; entry < DEPTH; entry++) begin
      if (gate_shift_pulses[entry] != gate_shift_clocks[entry]) begin
        fail($sformatf("entry %0d gate passed %0d of %0d shift clocks", entry, gate_shift_pulses[entry],
          gate_shift_clocks[entry]));
      end
      count("gate shift clocks", gate_shift_clocks[entry]);
      count("gate pulses", gate_pulses[entry]);
    end
    tally["gate pulses"] -= counted("gate pulses at power-on");
    // An entry's clock runs exactly once for each beat written into the FIFO
    if (counted("gate pulses") != beats_written) begin
      fail($sformatf("entry clocks ran %0d times outside shift for %0d beats written", counted("gate pulses"),
        beats_written));
    end

    $display("beats: %0d written, %0d taken; entry clocks %0d", beats_written, beats_taken, counted("gate pulses"));
    require("beats checked", larger(cycles / 5, 2000));
    require("stalled beats held", larger(cycles / 20, 500));
    require("drains with every credit back", larger(cycles / 3000, 3));
    require("resets", larger(cycles / 2000, 5));
    require("reset releases", larger(cycles / 2000, 5));
    require("shift pulses", larger(cycles / 3000, 3));
    require("capture pulses", larger(cycles / 3000, 3));
    require("gate shift clocks", DEPTH * 100);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(4.0e7);
    fail("watchdog: the run did not end within 40 ms");
  end

endmodule
