// Switching activity of the top-level testbench's workload in one window, for the power estimate

`timescale 1ns / 1ps

`ifndef POWER_BENCH
`define POWER_BENCH rsc_ratio_tb
`endif

module power_window;
  string vcd_file;
  real start_ns;
  real length_ns;
  int traffic_cycles = 0;

  // Traffic per block of clk_pix cycles, from the bench's own counters
  longint block_beats = 0;
  longint block_words = 0;

  always @(negedge `POWER_BENCH.clk_pix) begin
    if (traffic_cycles > 0 && `POWER_BENCH.pix_cycle > 0 && `POWER_BENCH.pix_cycle % traffic_cycles == 0) begin
      $display("traffic: clk_pix cycle %0d at %0.1f ns: %0d beats and %0d words in the last %0d cycles",
               `POWER_BENCH.pix_cycle, $realtime, `POWER_BENCH.beats_taken - block_beats,
               `POWER_BENCH.words_taken - block_words, traffic_cycles);
      block_beats = `POWER_BENCH.beats_taken;
      block_words = `POWER_BENCH.words_taken;
    end
  end

  // The dump starts at the window, not at time 0, so that the file holds the window alone
  initial begin
    void'($value$plusargs("traffic_cycles=%d", traffic_cycles));
    if ($value$plusargs("power_vcd=%s", vcd_file)) begin
      if (!$value$plusargs("power_start_ns=%f", start_ns) || !$value$plusargs("power_length_ns=%f", length_ns)) begin
        $fatal(1, "power window: +power_vcd needs +power_start_ns and +power_length_ns");
      end
      #(start_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, `POWER_BENCH.dut);
      $display("power window: dump opened at %0.1f ns, clk_pix cycle %0d", $realtime, `POWER_BENCH.pix_cycle);
      #(length_ns);
      $dumpoff;
      $dumpflush;
      $display("power window: dump closed at %0.1f ns, clk_pix cycle %0d", $realtime, `POWER_BENCH.pix_cycle);
    end
  end
endmodule
