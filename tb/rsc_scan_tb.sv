// Scan shift through all eight chains of the routed netlist

`timescale 1ns / 1ps

module rsc_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int PATTERN_BITS = 256;
  localparam real SHIFT_HALF_NS = 20.0;

  logic clk = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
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

  // Test mode with both resets released, since scan mode hands the reset pins straight
  // to the flops
  rsc dut (
    .clk_pix(clk),
    .clk_fab(clk),
    .rst_pix_n(1'b1),
    .rst_fab_n(1'b1),
    .s_data(32'h0000_0000),
    .s_valid(1'b0),
    .s_last(1'b0),
    .s_ready(s_ready),
    .m_data(m_data),
    .m_tag(m_tag),
    .m_keep(m_keep),
    .m_valid(m_valid),
    .m_last(m_last),
    .m_frame_last(m_frame_last),
    .m_ready(1'b0),
    .st_malformed(st_malformed),
    .st_config_cut(st_config_cut),
    .st_frame_dropped(st_frame_dropped),
    .st_config_valid(st_config_valid),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(SHIFT_HALF_NS) clk = ~clk;

  // Chain lengths and inversions, traced from the netlist
  logic [16:0] chain_file [CHAINS];
  int length [CHAINS];
  bit inverting [CHAINS];
  int longest = 0;
  int errors = 0;

  task automatic fail(string message);
    $display("BENCH FAIL: %s", message);
    $fatal(1);
  endtask

  function automatic void error(string message);
    errors++;
    if (errors <= 20) begin
      $display("error: %s", message);
    end
  endfunction

  function automatic int unsigned xorshift(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Bits shifted in, per chain
  bit pattern [CHAINS][MAX_LENGTH + PATTERN_BITS];

  initial begin
    string chain_path;
    int measured [CHAINS];
    int cycles;
    int unsigned random_state;
    logic expected;

    if (!$value$plusargs("chains=%s", chain_path)) begin
      fail("no +chains=FILE with the traced chain lengths");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_file[chain] = 'x;
    end
    $readmemh(chain_path, chain_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_file[chain])) begin
        fail($sformatf("%s holds no line for chain %0d", chain_path, chain));
      end
      length[chain] = chain_file[chain][15:0];
      inverting[chain] = chain_file[chain][16];
      if (length[chain] < 1 || length[chain] >= MAX_LENGTH) begin
        fail($sformatf("chain %0d has length %0d in %s", chain, length[chain], chain_path));
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + 8;

    // Marker: a single one, then zeros. Each chain must show it after exactly its
    // traced length, and zeros after it. Before that it holds its start state.
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
    end
    @(negedge clk);
    scan_in = 8'hff;
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && scan_out[chain] === !inverting[chain]) begin
          measured[chain] = edge_count;
        end else if (measured[chain] >= 0 && scan_out[chain] !== inverting[chain]) begin
          error($sformatf("chain %0d: %b after the marker, %0d edges in", chain, scan_out[chain], edge_count));
        end
      end
      scan_in = 8'h00;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops traced, marker out after %0d edges%s", chain, length[chain], measured[chain],
               inverting[chain] ? ", inverting" : "");
      if (measured[chain] != length[chain]) begin
        error($sformatf("chain %0d: marker after %0d edges, the netlist has %0d flops", chain, measured[chain],
                        length[chain]));
      end
    end

    // Random bits through every chain at once, every output bit checked: the flushed
    // zeros first, then each bit shifted in, after the chain's length
    random_state = 32'h1234_5679;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < longest + PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = xorshift(random_state) & 1;
      end
    end
    for (int edge_count = 0; edge_count <= longest + PATTERN_BITS; edge_count++) begin
      if (edge_count > 0) begin
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (edge_count < length[chain]) begin
            expected = 1'b0;
          end else begin
            expected = pattern[chain][edge_count - length[chain]];
          end
          if (scan_out[chain] !== (expected ^ inverting[chain])) begin
            error($sformatf("chain %0d: %b at scan_out after %0d edges, %b expected", chain, scan_out[chain],
                            edge_count, expected ^ inverting[chain]));
          end
        end
      end
      if (edge_count < longest + PATTERN_BITS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern[chain][edge_count];
        end
      end
    end

    $display("%0d bits shifted through each chain at %0.0f ns, %0d edges", longest + PATTERN_BITS,
             2.0 * SHIFT_HALF_NS, cycles + longest + PATTERN_BITS);
    if (errors != 0) begin
      fail($sformatf("%0d errors", errors));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
