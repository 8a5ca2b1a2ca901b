// Parts shared by the clock-gating benches of the line buffers and the two FIFOs

`timescale 1ns / 1ps

package rsc_gating_pkg;

  // Stimulus comes from our own generator, so that both simulators draw the same run
  // from a seed. Each clock domain keeps its own stream, because the order in which
  // processes wake at coincident edges is free.
  class rsc_gating_random;

    longint unsigned state;

    function new(int unsigned seed, int unsigned stream);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(stream) * 32'h85EB_CA6B, seed};
      if (state == 0) begin
        state = 1;
      end
      repeat (8) begin
        void'(next());
      end
    endfunction

    // xorshift64*
    function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int unsigned below(int unsigned limit);
      return next() % limit;
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function real fraction();
      return real'(next()) / 4294967296.0;
    endfunction

  endclass

  // Verdict
  bit failed = 1'b0;
  int unsigned tally [string];

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("time %0.3f ns", $realtime);
      $display("BENCH FAIL: %s", message);
    end
    $fatal(1);
  endfunction

  function automatic void count(string name, int unsigned amount = 1);
    if (tally.exists(name)) begin
      tally[name] += amount;
    end else begin
      tally[name] = amount;
    end
  endfunction

  function automatic int unsigned counted(string name);
    return tally.exists(name) ? tally[name] : 0;
  endfunction

  function automatic int unsigned larger(int unsigned first, int unsigned second);
    return first > second ? first : second;
  endfunction

  // A run that checked too little proves nothing, so every kind of check has a floor
  function automatic void require(string name, int unsigned minimum);
    $display("%s: %0d (at least %0d)", name, counted(name), minimum);
    if (counted(name) < minimum) begin
      fail($sformatf("%s: %0d, fewer than %0d", name, counted(name), minimum));
    end
  endfunction

endpackage

// One clock gate seen from outside: its test pin must follow scan_en, and while scan_en
// is high its clock must pass every edge, so that the flip-flops behind it shift.
module rsc_gating_gate_check (
  input  logic        armed,
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_enable,
  input  logic        gclk,
  output int unsigned shift_clocks,
  output int unsigned shift_pulses,
  output int unsigned pulses
);

  initial begin
    shift_clocks = 0;
    shift_pulses = 0;
    pulses = 0;
  end

  always @(posedge clk) begin
    if (armed && test_enable !== scan_en) begin
      rsc_gating_pkg::fail($sformatf("%m: test enable %b while scan_en is %b", test_enable, scan_en));
    end
    if (scan_en === 1'b1) begin
      shift_clocks++;
    end
  end

  always @(posedge gclk) begin
    if (scan_en === 1'b1) begin
      shift_pulses++;
    end else begin
      pulses++;
    end
  end

endmodule
