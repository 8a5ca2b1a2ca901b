// Line-buffer macros, write register and read registers behind their clock gates, against a scoreboard of the memories

`timescale 1ns / 1ps

// One macro seen at its pins: it may see a clock edge only while selected, except in
// shift, and it is never selected while scan_mode is high
module rsc_gating_macro_check (
  input  logic            armed,
  input  logic            clk0,
  input  logic            csb0,
  input  logic            web0,
  input  logic            scan_en,
  input  logic            scan_mode,
  output longint unsigned reads,
  output longint unsigned writes
);

  initial begin
    reads = 0;
    writes = 0;
  end

  always @(posedge clk0) begin
    if (armed && scan_mode === 1'b1 && csb0 !== 1'b1) begin
      rsc_gating_pkg::fail($sformatf("%m: macro selected while scan_mode is high (csb0 %b)", csb0));
    end
    if (armed && scan_en !== 1'b1 && csb0 !== 1'b0) begin
      rsc_gating_pkg::fail($sformatf("%m: clock edge outside shift with csb0 %b", csb0));
    end
    if (csb0 === 1'b0) begin
      if (web0 === 1'b0) begin
        writes++;
      end else begin
        reads++;
      end
    end
  end

endmodule

module rsc_gating_linebuf_tb;

  import rsc_gating_pkg::*;

  localparam int BUFFERS = 6;
  localparam int WORDS = rsc_pkg::LINE_WORDS;
  localparam int ADDRESS_BITS = rsc_pkg::ADDRESS_BITS;
  localparam real RESET_MIN_NS = 88.9;

  typedef logic [ADDRESS_BITS-1:0] address_t;

  real period_ns = 11.0;
  int unsigned seed = 1;
  int unsigned cycles = 40000;
  rsc_gating_random random;

  // Clock, reset and test mode
  logic clk = 1'b0;
  logic rst_in_n = 1'b1;
  logic rst_n;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  rsc_reset_sync pix_reset (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // Writer and stepper sides
  logic              frame_start = 1'b0;
  logic              frame_end = 1'b0;
  logic [rsc_pkg::WIDTH_BITS-1:0] frame_src_w = rsc_pkg::WIDTH_BITS'(rsc_pkg::MAX_SOURCE_WIDTH);
  logic [12:0]       frame_src_h = 13'd4096;
  logic              line_wvalid = 1'b0;
  address_t          line_waddr = '0;
  logic [31:0]       line_wdata = '0;
  logic              line_commit = 1'b0;
  logic              line_wready;
  logic              frame_busy = 1'b0;
  logic [13:0]       write_limit = 14'h3FFF;
  logic [12:0]       lines_committed;
  logic              lines_final;
  logic [2:0]        newest_buffer;
  address_t          read_address = '0;
  logic [5:0]        read_enable = '0;
  logic [14:0]       rotate_select = '0;
  logic [4:0][31:0]  row_words;

  rsc_linebuf dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .frame_start     (frame_start),
    .frame_end       (frame_end),
    .frame_src_w     (frame_src_w),
    .frame_src_h     (frame_src_h),
    .line_wvalid     (line_wvalid),
    .line_waddr      (line_waddr),
    .line_wdata      (line_wdata),
    .line_commit     (line_commit),
    .line_wready     (line_wready),
    .frame_busy      (frame_busy),
    .write_limit     (write_limit),
    .lines_committed (lines_committed),
    .lines_final     (lines_final),
    .newest_buffer   (newest_buffer),
    .read_address    (read_address),
    .read_enable     (read_enable),
    .rotate_select   (rotate_select),
    .row_words       (row_words)
  );

  // Probes on every gate and macro, which judge nothing before the power-on reset has acted
  bit              armed = 1'b0;
  int unsigned     read_shift_clocks [BUFFERS];
  int unsigned     read_shift_pulses [BUFFERS];
  int unsigned     read_pulses [BUFFERS];
  int unsigned     macro_shift_clocks [BUFFERS];
  int unsigned     macro_shift_pulses [BUFFERS];
  int unsigned     macro_pulses [BUFFERS];
  longint unsigned probe_reads [BUFFERS];
  longint unsigned probe_writes [BUFFERS];

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : probes
    rsc_gating_gate_check read_gate (
      .armed        (armed),
      .clk          (clk),
      .scan_en      (scan_en),
      .test_enable  (dut.read_registers[buffer].read_gate.test_enable),
      .gclk         (dut.read_registers[buffer].read_gate.gclk),
      .shift_clocks (read_shift_clocks[buffer]),
      .shift_pulses (read_shift_pulses[buffer]),
      .pulses       (read_pulses[buffer])
    );

    rsc_gating_gate_check macro_gate (
      .armed        (armed),
      .clk          (clk),
      .scan_en      (scan_en),
      .test_enable  (dut.buffers[buffer].sram.clock_gate.test_enable),
      .gclk         (dut.buffers[buffer].sram.clock_gate.gclk),
      .shift_clocks (macro_shift_clocks[buffer]),
      .shift_pulses (macro_shift_pulses[buffer]),
      .pulses       (macro_pulses[buffer])
    );

    rsc_gating_macro_check macro (
      .armed     (armed),
      .clk0      (dut.buffers[buffer].sram.macro.clk0),
      .csb0      (dut.buffers[buffer].sram.macro.csb0),
      .web0      (dut.buffers[buffer].sram.macro.web0),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .reads     (probe_reads[buffer]),
      .writes    (probe_writes[buffer])
    );
  end

  // Write register gate
  int unsigned write_shift_clocks;
  int unsigned write_shift_pulses;
  int unsigned write_pulses;

  rsc_gating_gate_check write_gate (
    .armed        (armed),
    .clk          (clk),
    .scan_en      (scan_en),
    .test_enable  (dut.write_gate.test_enable),
    .gclk         (dut.write_gate.gclk),
    .shift_clocks (write_shift_clocks),
    .shift_pulses (write_shift_pulses),
    .pulses       (write_pulses)
  );

  // What the bench drove in one cycle, as the edge that ends it sees it
  typedef struct {
    bit          reset;
    bit          scan_mode;
    bit          scan_en;
    bit          write;
    int          buffer;
    address_t    address;
    logic [31:0] data;
    bit   [5:0]  read;
    address_t    read_address;
    logic [14:0] rotate;
    bit          readback;
  } cycle_t;

  // Scoreboard
  logic [31:0]     memory [BUFFERS][WORDS];
  bit              memory_known [BUFFERS][WORDS];
  bit              address_written [WORDS];
  logic [31:0]     register_value [BUFFERS];
  bit              register_known [BUFFERS];
  bit              register_fresh [BUFFERS];
  bit              register_readback [BUFFERS];
  bit   [5:0]      read_pending;
  bit              read_pending_readback;
  logic [31:0]     read_value [BUFFERS];
  bit              read_value_known [BUFFERS];
  int              write_buffer;
  longint unsigned expected_reads [BUFFERS];
  longint unsigned expected_writes [BUFFERS];
  longint unsigned expected_captures [BUFFERS];
  longint unsigned expected_write_loads;
  longint unsigned base_write_pulses;
  cycle_t          earlier;
  cycle_t          ended;
  cycle_t          next;

  // Select counts of the macro models, and every count as it stood after the power-on reset
  int activity_buffer [BUFFERS];
  longint unsigned base_probe_reads [BUFFERS];
  longint unsigned base_probe_writes [BUFFERS];
  longint unsigned base_model_reads [BUFFERS];
  longint unsigned base_model_writes [BUFFERS];
  longint unsigned base_macro_pulses [BUFFERS];
  longint unsigned base_read_pulses [BUFFERS];

  function automatic int buffer_of(string name);
    int position;
    position = -1;
    for (int index = 0; index + 7 <= name.len(); index++) begin
      if (name.substr(index, index + 6) == "buffers") begin
        position = index + 7;
        break;
      end
    end
    if (position < 0) begin
      return -1;
    end
    for (int index = position; index < name.len(); index++) begin
      if (name[index] >= "0" && name[index] <= "9") begin
        return name[index] - "0";
      end
    end
    return -1;
  endfunction

  // Effects of the edge that just passed on macros and read registers
  task automatic model_edge();
    bit [5:0] reads_now;

    if (earlier.write && !ended.reset && !ended.scan_mode) begin
      memory[earlier.buffer][earlier.address] = earlier.data;
      memory_known[earlier.buffer][earlier.address] = 1'b1;
      address_written[earlier.address] = 1'b1;
      expected_writes[earlier.buffer]++;
    end

    // The write register loads at every edge that ends a write request, also in capture
    if (ended.write && !ended.scan_en) begin
      expected_write_loads++;
    end

    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      register_fresh[buffer] = 1'b0;
    end
    if (ended.scan_en) begin
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        register_known[buffer] = 1'b0;
      end
    end else if (!ended.reset && !ended.scan_mode) begin
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        if (read_pending[buffer]) begin
          register_value[buffer] = read_value[buffer];
          register_known[buffer] = read_value_known[buffer];
          register_fresh[buffer] = 1'b1;
          register_readback[buffer] = read_pending_readback;
          expected_captures[buffer]++;
        end
      end
    end

    reads_now = (ended.reset || ended.scan_mode) ? 6'd0 : ended.read;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (reads_now[buffer]) begin
        read_value[buffer] = memory[buffer][ended.read_address];
        read_value_known[buffer] = memory_known[buffer][ended.read_address];
        expected_reads[buffer]++;
      end
    end
    read_pending = reads_now;
    read_pending_readback = ended.readback;
  endtask

  // Window rows against the read registers, through the rotation now applied
  task automatic check_rows();
    for (int row = 0; row < 5; row++) begin
      int buffer;
      buffer = ended.rotate[3 * row +: 3];
      if (buffer >= BUFFERS) begin
        fail($sformatf("bench drove rotation %0d for row %0d", buffer, row));
      end
      if (register_known[buffer]) begin
        if (row_words[row] !== register_value[buffer]) begin
          fail($sformatf("row %0d from buffer %0d: %h, expected %h (%s)", row, buffer, row_words[row],
            register_value[buffer], register_fresh[buffer] ? "read two cycles back" : "held"));
        end
        if (register_fresh[buffer] && register_readback[buffer]) begin
          count("readback words");
        end else if (register_fresh[buffer]) begin
          count("read words");
        end else begin
          count("held words");
        end
      end
    end
  endtask

  // Select counts of probes and macro models against the scoreboard
  task automatic check_selects();
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      longint unsigned pin_reads;
      longint unsigned pin_writes;
      longint unsigned model_reads;
      longint unsigned model_writes;
      longint unsigned macro_clocks;
      longint unsigned register_clocks;
      pin_reads = probe_reads[buffer] - base_probe_reads[buffer];
      pin_writes = probe_writes[buffer] - base_probe_writes[buffer];
      model_reads = sram_activity::reads[activity_buffer[buffer]] - base_model_reads[buffer];
      model_writes = sram_activity::writes[activity_buffer[buffer]] - base_model_writes[buffer];
      macro_clocks = macro_pulses[buffer] - base_macro_pulses[buffer];
      register_clocks = read_pulses[buffer] - base_read_pulses[buffer];
      if (pin_reads != expected_reads[buffer] || pin_writes != expected_writes[buffer]) begin
        fail($sformatf("buffer %0d selects at its pins: %0d reads and %0d writes, expected %0d and %0d", buffer,
          pin_reads, pin_writes, expected_reads[buffer], expected_writes[buffer]));
      end
      if (model_reads != expected_reads[buffer] || model_writes != expected_writes[buffer]) begin
        fail($sformatf("buffer %0d macro model counts %0d reads and %0d writes, expected %0d and %0d", buffer,
          model_reads, model_writes, expected_reads[buffer], expected_writes[buffer]));
      end
      if (macro_clocks != expected_reads[buffer] + expected_writes[buffer]) begin
        fail($sformatf("buffer %0d macro clock ran %0d times outside shift for %0d selects", buffer,
          macro_clocks, expected_reads[buffer] + expected_writes[buffer]));
      end
      if (register_clocks != expected_captures[buffer]) begin
        fail($sformatf("buffer %0d read register clock ran %0d times outside shift for %0d reads", buffer,
          register_clocks, expected_captures[buffer]));
      end
      if (read_shift_pulses[buffer] != read_shift_clocks[buffer]
          || macro_shift_pulses[buffer] != macro_shift_clocks[buffer]) begin
        fail($sformatf("buffer %0d gates passed %0d and %0d of %0d shift clocks", buffer,
          read_shift_pulses[buffer], macro_shift_pulses[buffer], read_shift_clocks[buffer]));
      end
    end
    if (write_pulses - base_write_pulses != expected_write_loads) begin
      fail($sformatf("write register clock ran %0d times outside shift for %0d write requests",
        write_pulses - base_write_pulses, expected_write_loads));
    end
    if (write_shift_pulses != write_shift_clocks) begin
      fail($sformatf("write register gate passed %0d of %0d shift clocks", write_shift_pulses, write_shift_clocks));
    end
    count("select count checks");
  endtask

  // Traffic settings, drawn again for every phase
  int unsigned write_percent;
  int unsigned read_percent;
  int unsigned commit_percent;
  int unsigned address_base;
  int unsigned address_span;
  int unsigned phase_left;

  task automatic draw_phase();
    int unsigned densities [4] = '{3, 30, 70, 100};
    int unsigned spans [3] = '{4, 16, WORDS};
    write_percent = densities[2'(random.below(4))];
    read_percent = densities[2'(random.below(4))];
    commit_percent = random.chance(50) ? 1 : 10;
    address_span = spans[2'(random.below(3))];
    address_base = random.below(WORDS);
    phase_left = random.between(50, 400);
  endtask

  function automatic address_t draw_address();
    return ADDRESS_BITS'((address_base + random.below(address_span)) % WORDS);
  endfunction

  // Test mode: a queue of steps, each with scan_en and a length in cycles
  typedef struct {
    bit shift;
    int length;
  } scan_step_t;

  scan_step_t scan_steps [$];
  address_t   readback_addresses [$];
  int         readback_repeat;

  task automatic plan_scan();
    bit capture_only;
    capture_only = random.chance(40);
    if (capture_only) begin
      scan_steps.push_back('{1'b0, random.between(1, 6)});
      count("capture pulses");
    end else begin
      // Shift entry and exit either together with scan_mode or one capture cycle inside it
      if (random.chance(50)) begin
        scan_steps.push_back('{1'b0, random.between(1, 3)});
      end
      repeat (random.between(1, 3)) begin
        scan_steps.push_back('{1'b1, random.between(1, 40)});
        scan_steps.push_back('{1'b0, random.between(1, 2)});
      end
      if (random.chance(50)) begin
        void'(scan_steps.pop_back());
      end
      count("shift pulses");
    end
  endtask

  // Read back a sample of the written addresses in every buffer
  task automatic plan_readback(int limit);
    address_t written [$];
    for (int address = 0; address < WORDS; address++) begin
      if (address_written[address]) begin
        written.push_back(ADDRESS_BITS'(address));
      end
    end
    for (int index = written.size() - 1; index > 0; index--) begin
      int other;
      address_t swap;
      other = random.below(index + 1);
      swap = written[index];
      written[index] = written[other];
      written[other] = swap;
    end
    for (int index = 0; index < written.size() && index < limit; index++) begin
      readback_addresses.push_back(written[index]);
    end
    readback_repeat = 0;
  endtask

  // Rotations for the readback, alternating so that every buffer shows within two cycles
  localparam logic [14:0] ROTATE_LOW = {3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
  localparam logic [14:0] ROTATE_HIGH = {3'd3, 3'd2, 3'd1, 3'd0, 3'd5};

  function automatic logic [14:0] draw_rotate();
    logic [14:0] rotate;
    for (int row = 0; row < 5; row++) begin
      rotate[3 * row +: 3] = 3'(random.below(BUFFERS));
    end
    return rotate;
  endfunction

  // Reset schedule
  int unsigned cycle = 0;
  int unsigned reset_release_cycle;
  real         reset_release_offset;
  real         reset_start_ns;
  bit          reset_pending_release = 1'b0;
  bit          frame_needed = 1'b1;
  int unsigned quiet_until = 0;

  task automatic apply(cycle_t drive, bit start, bit commit);
    frame_start = start;
    line_commit = commit;
    line_wvalid = drive.write;
    line_waddr = drive.write ? drive.address : ADDRESS_BITS'(random.below(WORDS));
    line_wdata = drive.write ? drive.data : random.next();
    read_enable = drive.read;
    read_address = drive.read_address;
    rotate_select = drive.rotate;
    scan_mode = drive.scan_mode;
    scan_en = drive.scan_en;
  endtask

  task automatic drive_cycle();
    bit start;
    bit commit;
    bit [5:0] blocked;

    next = '{default: 0};
    next.reset = (rst_n !== 1'b1);
    start = 1'b0;
    commit = 1'b0;
    next.read_address = draw_address();
    next.rotate = draw_rotate();

    // Test mode steps
    if (scan_steps.size() > 0) begin
      next.scan_mode = 1'b1;
      next.scan_en = scan_steps[0].shift;
      scan_steps[0].length--;
      if (scan_steps[0].length <= 0) begin
        void'(scan_steps.pop_front());
        if (scan_steps.size() == 0) begin
          plan_readback(24);
        end
      end
    end

    // A buffer whose write is in its macro in this cycle is not read
    blocked = 6'd0;
    if (ended.write) begin
      blocked[ended.buffer] = 1'b1;
    end

    if (!next.reset) begin
      if (frame_needed && !next.scan_mode) begin
        start = 1'b1;
        frame_needed = 1'b0;
        write_buffer = 0;
      end
      if (readback_addresses.size() > 0 && !next.scan_mode) begin
        next.read = ~blocked;
        next.read_address = readback_addresses[0];
        next.rotate = cycle[0] ? ROTATE_HIGH : ROTATE_LOW;
        next.readback = 1'b1;
        readback_repeat++;
        if (readback_repeat == 2) begin
          void'(readback_addresses.pop_front());
          readback_repeat = 0;
        end
      end else if (!start) begin
        if (!next.scan_mode && random.chance(commit_percent)) begin
          commit = 1'b1;
        end else if (line_wready === 1'b1 && random.chance(write_percent)) begin
          next.write = 1'b1;
          next.buffer = write_buffer;
          next.address = draw_address();
          next.data = random.next();
        end
        if (random.chance(read_percent)) begin
          for (int buffer = 0; buffer < BUFFERS; buffer++) begin
            next.read[buffer] = random.chance(70);
          end
          next.read = next.read & ~blocked;
        end
      end
    end

    apply(next, start, commit);
    if (commit) begin
      write_buffer = (write_buffer + 1) % BUFFERS;
    end
  endtask

  // Pixel reset in this cycle, asynchronous to the clock. The writer and the stepper share
  // the reset, so their requests drop at once.
  task automatic assert_reset();
    real offset;
    offset = 1.5 + random.fraction() * (period_ns - 3.5);
    #(offset);
    rst_in_n = 1'b0;
    reset_start_ns = $realtime;
    line_wvalid = 1'b0;
    read_enable = 6'd0;
    line_commit = 1'b0;
    frame_start = 1'b0;
    next.reset = 1'b1;
    next.write = 1'b0;
    next.read = 6'd0;
    write_buffer = 0;
    frame_needed = 1'b1;
    readback_addresses.delete();
    reset_pending_release = 1'b1;
    reset_release_cycle = cycle + random.between(9, 16);
    reset_release_offset = 1.5 + random.fraction() * (period_ns - 3.5);
    count("resets");
  endtask

  task automatic release_reset();
    #(reset_release_offset);
    rst_in_n = 1'b1;
    if ($realtime - reset_start_ns < RESET_MIN_NS) begin
      fail($sformatf("bench reset of %0.1f ns is below the minimum", $realtime - reset_start_ns));
    end
    reset_pending_release = 1'b0;
    plan_readback(16);
    count("reset releases");
  endtask

  // Main loop: after each edge, the model, the checks, then the next cycle's inputs
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    random = new(seed, 1);
    draw_phase();
    earlier = '{default: 0};
    ended = '{default: 0};
    next = '{default: 0};
    earlier.reset = 1'b1;
    ended.reset = 1'b1;
    next.reset = 1'b1;
    read_pending = 6'd0;
    read_pending_readback = 1'b0;
    write_buffer = 0;
    for (int address = 0; address < WORDS; address++) begin
      address_written[address] = 1'b0;
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        memory_known[buffer][address] = 1'b0;
      end
    end
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      register_known[buffer] = 1'b0;
      register_fresh[buffer] = 1'b0;
      register_readback[buffer] = 1'b0;
      read_value_known[buffer] = 1'b0;
      expected_reads[buffer] = 0;
      expected_writes[buffer] = 0;
      expected_captures[buffer] = 0;
      activity_buffer[buffer] = -1;
    end
    reset_start_ns = 0.0;

    // Reset from before the first edge, then the macro models by buffer
    #(0.1);
    rst_in_n = 1'b0;
    #1;
    if (sram_activity::names.size() != BUFFERS) begin
      fail($sformatf("%0d macro models enrolled, expected %0d", sram_activity::names.size(), BUFFERS));
    end
    foreach (sram_activity::names[index]) begin
      int buffer;
      buffer = buffer_of(sram_activity::names[index]);
      if (buffer < 0 || buffer >= BUFFERS || activity_buffer[buffer] >= 0) begin
        fail($sformatf("macro model %s has no buffer of its own", sram_activity::names[index]));
      end
      activity_buffer[buffer] = index;
    end

    repeat (10) @(posedge clk);
    #(1.0);
    rst_in_n = 1'b1;

    // Counting starts once the reset has acted, because two-state runs start from random
    // registers and a register whose reset came before any edge waits for the first one
    while (rst_n !== 1'b1) begin
      @(posedge clk);
      #(1.0);
    end
    armed = 1'b1;
    expected_write_loads = 0;
    base_write_pulses = write_pulses;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      base_probe_reads[buffer] = probe_reads[buffer];
      base_probe_writes[buffer] = probe_writes[buffer];
      base_model_reads[buffer] = sram_activity::reads[activity_buffer[buffer]];
      base_model_writes[buffer] = sram_activity::writes[activity_buffer[buffer]];
      base_macro_pulses[buffer] = macro_pulses[buffer];
      base_read_pulses[buffer] = read_pulses[buffer];
    end

    while (cycle < cycles || readback_addresses.size() > 0 || scan_steps.size() > 0 || reset_pending_release
           || rst_n !== 1'b1) begin
      @(posedge clk);
      cycle++;
      earlier = ended;
      ended = next;
      model_edge();
      #(1.0);
      check_rows();
      check_selects();

      // Near the end, read back every written address
      if (cycle == cycles) begin
        plan_readback(WORDS);
      end

      if (phase_left == 0) begin
        draw_phase();
      end else begin
        phase_left--;
      end

      if (cycle < cycles && cycle >= quiet_until && !reset_pending_release && rst_n === 1'b1
          && scan_steps.size() == 0 && readback_addresses.size() == 0 && !frame_needed) begin
        if (random.chance(1)) begin
          plan_scan();
          quiet_until = cycle + 20;
        end else if (random.chance(1) && random.chance(40)) begin
          drive_cycle();
          assert_reset();
          quiet_until = cycle + 40;
          continue;
        end
      end

      drive_cycle();
      if (reset_pending_release && cycle == reset_release_cycle) begin
        release_reset();
      end
    end

    // Drain the read pipeline
    next = '{default: 0};
    next.rotate = ROTATE_LOW;
    apply(next, 1'b0, 1'b0);
    repeat (3) begin
      @(posedge clk);
      earlier = ended;
      ended = next;
      model_edge();
      #(1.0);
      check_rows();
      check_selects();
    end

    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      $display("buffer %0d: %0d reads, %0d writes, %0d read register loads, %0d shift clocks", buffer,
        expected_reads[buffer], expected_writes[buffer], expected_captures[buffer], read_shift_clocks[buffer]);
      count("buffers selected", (expected_reads[buffer] > 100 && expected_writes[buffer] > 100) ? 1 : 0);
      count("gate shift clocks", read_shift_clocks[buffer] + macro_shift_clocks[buffer]);
    end
    require("read words", larger(cycles / 4, 2000));
    require("held words", larger(cycles / 2, 4000));
    require("readback words", larger(cycles / 4, 2000));
    require("select count checks", cycles);
    require("buffers selected", BUFFERS);
    require("gate shift clocks", larger(cycles / 2, 2000));
    require("capture pulses", larger(cycles / 2000, 5));
    require("shift pulses", larger(cycles / 1000, 8));
    require("resets", larger(cycles / 2000, 5));
    require("reset releases", larger(cycles / 2000, 5));
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(2.0e7);
    fail("watchdog: the run did not end within 20 ms");
  end

endmodule
