// Stream input FIFO from the fabric clock to the pixel clock.
// Sixteen words of data and s_last cross through a flop array with Gray pointers.
// Each side resets on its own, and a reset on either side starts a four-phase flush.
// The side in reset holds its pointer until the other side has stopped and cleared
// its own, so neither side sees the other's pointer jump while it moves words.
module rsc_input (
  input  logic        clk_fab,
  input  logic        fab_rst_n,
  input  logic        clk_pix,
  input  logic        pix_rst_n,
  input  logic        scan_en,

  // Stream
  input  logic [31:0] s_data,
  input  logic        s_valid,
  input  logic        s_last,
  output logic        s_ready,

  // Pixel side
  output logic        fifo_valid,
  output logic [31:0] fifo_data,
  output logic        fifo_last,
  input  logic        fifo_pop,
  output logic        fab_cut
);

  localparam int DEPTH = 16;
  localparam int INDEX_WIDTH = 4;
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;
  localparam int WORD_WIDTH = 33;

  logic [WORD_WIDTH-1:0] storage [DEPTH];

  // Crossing signals
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic                     fab_request;
  logic                     fab_acknowledge;
  logic                     pix_request;
  logic                     pix_acknowledge;

  logic [POINTER_WIDTH-1:0] read_gray_at_fab;
  logic                     pix_request_at_fab;
  logic                     pix_acknowledge_at_fab;
  logic [POINTER_WIDTH-1:0] write_gray_at_pix;
  logic                     fab_request_at_pix;
  logic                     fab_acknowledge_at_pix;

  rsc_sync #(.WIDTH(POINTER_WIDTH + 2)) fab_sync (
    .clk   (clk_fab),
    .rst_n (fab_rst_n),
    .d     ({read_gray, pix_request, pix_acknowledge}),
    .q     ({read_gray_at_fab, pix_request_at_fab, pix_acknowledge_at_fab})
  );

  rsc_sync #(.WIDTH(POINTER_WIDTH + 2)) pix_sync (
    .clk   (clk_pix),
    .rst_n (pix_rst_n),
    .d     ({write_gray, fab_request, fab_acknowledge}),
    .q     ({write_gray_at_pix, fab_request_at_pix, fab_acknowledge_at_pix})
  );

  // Fabric side

  logic                     fab_flushed;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic                     in_packet;
  logic                     discard;
  logic                     stage_valid;
  logic [INDEX_WIDTH-1:0]   stage_index;
  logic [WORD_WIDTH-1:0]    stage_word;

  // Flush handshake
  logic fab_acknowledge_start;
  logic fab_acknowledge_end;
  logic fab_flush_start;
  logic fab_clear;
  logic fab_request_next;
  logic fab_flushed_next;
  logic fab_acknowledge_next;
  logic fab_run;
  logic fab_run_next;

  // We resume only once the cleared pointer of the other side has crossed, so that a
  // pointer bit resolving a cycle late never looks like a word
  assign fab_acknowledge_start = pix_request_at_fab & ~fab_acknowledge;
  assign fab_acknowledge_end = fab_acknowledge & ~pix_request_at_fab & (read_gray_at_fab == '0);
  assign fab_flush_start = fab_request & ~fab_flushed & pix_acknowledge_at_fab;
  assign fab_clear = fab_acknowledge_start | fab_flush_start;

  assign fab_request_next = fab_request & ~fab_flushed;
  assign fab_flushed_next = fab_request ? (fab_flushed | pix_acknowledge_at_fab)
                                        : (fab_flushed & pix_acknowledge_at_fab);
  assign fab_acknowledge_next = fab_acknowledge_start | (fab_acknowledge & ~fab_acknowledge_end);

  assign fab_run = ~fab_request & ~fab_flushed & ~fab_acknowledge & ~pix_request_at_fab;
  assign fab_run_next = ~fab_request_next & ~fab_flushed_next & ~fab_acknowledge_next;

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_request <= 1'b1;
      fab_flushed <= 1'b0;
      fab_acknowledge <= 1'b0;
    end else begin
      fab_request <= fab_request_next;
      fab_flushed <= fab_flushed_next;
      fab_acknowledge <= fab_acknowledge_next;
    end
  end

  // Accept and discard
  logic accept;
  logic push;
  logic in_packet_next;
  logic discard_next;

  assign accept = s_valid & s_ready;
  assign push = accept & ~discard;
  assign in_packet_next = accept ? ~s_last : in_packet;

  // A pixel reset cuts the packet in flight, so the rest of it is thrown away
  assign discard_next = fab_acknowledge_start ? in_packet_next : (discard & ~(accept & s_last));

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      in_packet <= 1'b0;
      discard <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      discard <= discard_next;
    end
  end

  // Room for the next word
  logic [POINTER_WIDTH-1:0] read_pointer_at_fab;
  logic [POINTER_WIDTH-1:0] write_pointer_plus_one;
  logic                     full_now;
  logic                     full_after_push;
  logic                     full_next;

  always_comb begin
    read_pointer_at_fab[POINTER_WIDTH-1] = read_gray_at_fab[POINTER_WIDTH-1];
    for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
      read_pointer_at_fab[bit_index] = read_pointer_at_fab[bit_index+1] ^ read_gray_at_fab[bit_index];
    end
  end

  assign write_pointer_plus_one = write_pointer + 1'b1;
  assign full_now = (write_pointer == (read_pointer_at_fab ^ {1'b1, {INDEX_WIDTH{1'b0}}}));
  assign full_after_push = (write_pointer_plus_one == (read_pointer_at_fab ^ {1'b1, {INDEX_WIDTH{1'b0}}}));
  assign full_next = push ? full_after_push : full_now;

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      s_ready <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      s_ready <= fab_run_next & (discard_next | ~full_next);
      stage_valid <= push & ~fab_clear;
    end
  end

  // Pointers hold through a reset and clear only in the handshake
  always_ff @(posedge clk_fab) begin
    if (fab_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer_plus_one;
      end
      if (fab_run) begin
        write_gray <= write_pointer ^ (write_pointer >> 1);
      end
    end
  end

  // Input stage, then the array write
  always_ff @(posedge clk_fab) begin
    stage_index <= write_pointer[INDEX_WIDTH-1:0];
    stage_word <= {s_last, s_data};
  end

  // Each entry's clock runs only in the cycle that writes it. The entries are registers of
  // their own, since an array written under several clocks reads as a memory.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    logic                  entry_clock;
    logic [WORD_WIDTH-1:0] word;

    rsc_clock_gate write_gate (
      .clk         (clk_fab),
      .enable      (stage_valid && stage_index == INDEX_WIDTH'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= stage_word;
    end

    assign storage[entry] = word;
  end

  // Pixel side

  logic                     pix_flushed;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     output_valid;
  logic [WORD_WIDTH-1:0]    output_word;

  // Flush handshake
  logic pix_acknowledge_start;
  logic pix_acknowledge_end;
  logic pix_flush_start;
  logic pix_clear;
  logic pix_run;

  assign pix_acknowledge_start = fab_request_at_pix & ~pix_acknowledge;
  assign pix_acknowledge_end = pix_acknowledge & ~fab_request_at_pix & (write_gray_at_pix == '0);
  assign pix_flush_start = pix_request & ~pix_flushed & fab_acknowledge_at_pix;
  assign pix_clear = pix_acknowledge_start | pix_flush_start;
  assign pix_run = ~pix_request & ~pix_flushed & ~pix_acknowledge & ~fab_request_at_pix;

  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pix_request <= 1'b1;
      pix_flushed <= 1'b0;
      pix_acknowledge <= 1'b0;
      fab_cut <= 1'b0;
    end else begin
      pix_request <= pix_request & ~pix_flushed;
      pix_flushed <= pix_request ? (pix_flushed | fab_acknowledge_at_pix)
                                 : (pix_flushed & fab_acknowledge_at_pix);
      pix_acknowledge <= pix_acknowledge_start | (pix_acknowledge & ~pix_acknowledge_end);
      fab_cut <= pix_acknowledge_start;
    end
  end

  // Output register
  logic                     not_empty;
  logic                     load;
  logic [POINTER_WIDTH-1:0] read_pointer_next;

  assign not_empty = (read_gray != write_gray_at_pix);
  assign load = pix_run & not_empty & (~output_valid | fifo_pop);
  assign read_pointer_next = read_pointer + {{INDEX_WIDTH{1'b0}}, load};

  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      output_valid <= 1'b0;
    end else if (pix_clear) begin
      output_valid <= 1'b0;
    end else if (load) begin
      output_valid <= 1'b1;
    end else if (fifo_pop) begin
      output_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (pix_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pix_run) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  logic output_clock;

  rsc_clock_gate output_gate (
    .clk         (clk_pix),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_word <= storage[read_pointer[INDEX_WIDTH-1:0]];
  end

  assign fifo_valid = output_valid;
  assign fifo_last = output_word[WORD_WIDTH-1];
  assign fifo_data = output_word[WORD_WIDTH-2:0];

endmodule
