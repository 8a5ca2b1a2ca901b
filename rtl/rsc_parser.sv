// Packet parser on the pixel side of the input FIFO.
// It reads one header at a time and steers the words behind it to the line
// writer or the configuration registers, or drops them up to s_last. A frame
// header or configuration packet that meets a frame in progress first ends the
// open frame, then waits unpopped until the core reports the frame finished.
module rsc_parser import rsc_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Input FIFO
  input  logic        fifo_valid,
  input  logic [31:0] fifo_data,
  input  logic        fifo_last,
  output logic        fifo_pop,
  input  logic        fab_cut,

  // Frame control to the core
  output logic        frame_start,
  output logic [WIDTH_BITS-1:0] frame_src_w,
  output logic [12:0] frame_src_h,
  output logic [13:0] frame_out_w,
  output logic [13:0] frame_out_h,
  output logic        frame_end,
  input  logic        frame_busy,

  // Line writes to the core
  output logic        line_wvalid,
  output logic [ADDRESS_BITS-1:0] line_waddr,
  output logic [31:0] line_wdata,
  output logic        line_commit,
  input  logic        line_wready,

  // Configuration writes
  output logic        config_write,
  output logic [8:0]  config_address,
  output logic [31:0] config_data,
  output logic [8:0]  config_first,
  output logic [8:0]  config_last,
  output logic        config_complete,
  output logic        config_cut,
  input  logic        config_valid,

  // Status events
  output logic        malformed,
  output logic        frame_dropped
);

  localparam logic [3:0] TYPE_FRAME = 4'd1;
  localparam logic [3:0] TYPE_CONFIG = 4'd2;
  localparam logic [3:0] TYPE_LINE = 4'd3;
  localparam logic [9:0] CONFIG_TOP = 10'h17F;

  typedef enum logic [2:0] {
    IDLE,
    FRAME_WORD,
    CONFIG_CHECK,
    CONFIG_DATA,
    LINE_DATA,
    DROP
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        frame_open;
  logic        drop_frame;
  logic [COLUMN_BITS-1:0] width_minus_one;
  logic [11:0] height_minus_one;
  logic [11:0] next_line;
  logic [ADDRESS_BITS-1:0] word_index;
  logic [8:0]  config_remaining;
  logic        header_last;

  // Header fields
  logic [3:0]  header_type;
  logic        is_frame;
  logic        is_config;
  logic        is_line;
  logic        in_progress;
  logic [9:0]  config_end;
  logic        line_number_ok;
  logic        last_word;
  logic        width_over;

  assign header_type = fifo_data[31:28];
  assign is_frame = (header_type == TYPE_FRAME);
  assign is_config = (header_type == TYPE_CONFIG);
  assign is_line = (header_type == TYPE_LINE);
  assign in_progress = frame_open | frame_busy;
  assign config_end = {1'b0, config_first} + {1'b0, config_remaining};
  assign line_number_ok = (fifo_data[11:0] == next_line);
  assign last_word = (word_index == width_minus_one[COLUMN_BITS-1:2]);

  // A source width beyond the line buffers is malformed. The header field holds up to
  // 2,048, so this never fires with 512-word buffers.
  assign width_over = {1'b0, fifo_data[10:0]} >= 12'(MAX_SOURCE_WIDTH);

  // Pop rule per state
  always_comb begin
    case (state)
      IDLE:         fifo_pop = fifo_valid & ~((is_frame | is_config) & in_progress);
      FRAME_WORD:   fifo_pop = fifo_valid;
      CONFIG_DATA:  fifo_pop = fifo_valid;
      LINE_DATA:    fifo_pop = fifo_valid & line_wready;
      DROP:         fifo_pop = fifo_valid;
      default:      fifo_pop = 1'b0;
    endcase
  end

  // Events decided this cycle
  logic        open_frame;
  logic        close_frame;
  logic        end_frame;
  logic        drop_frame_set;
  logic        drop_frame_clear;
  logic        commit_line;
  logic        write_pixels;
  logic        write_config;
  logic        complete_config;
  logic        cut_config;
  logic        bad_packet;
  logic        start_header;
  logic        start_config;
  logic        start_line;

  always_comb begin
    state_next = state;
    open_frame = 1'b0;
    close_frame = 1'b0;
    end_frame = 1'b0;
    drop_frame_set = 1'b0;
    drop_frame_clear = 1'b0;
    commit_line = 1'b0;
    write_pixels = 1'b0;
    write_config = 1'b0;
    complete_config = 1'b0;
    cut_config = 1'b0;
    bad_packet = 1'b0;
    start_header = 1'b0;
    start_config = 1'b0;
    start_line = 1'b0;

    case (state)
      IDLE: begin
        if (fifo_valid) begin
          if (is_frame | is_config) begin
            if (in_progress) begin
              // Hold the header, ending the open frame at its last complete row
              end_frame = frame_open;
              close_frame = frame_open;
            end else begin
              drop_frame_clear = 1'b1;
              if (is_frame) begin
                start_header = 1'b1;
                if (fifo_last) begin
                  bad_packet = 1'b1;
                end else if (width_over) begin
                  bad_packet = 1'b1;
                  state_next = DROP;
                end else begin
                  state_next = FRAME_WORD;
                end
              end else begin
                start_config = 1'b1;
                state_next = CONFIG_CHECK;
              end
            end
          end else if (is_line & drop_frame) begin
            if (!fifo_last) begin
              state_next = DROP;
            end
          end else if (is_line & frame_open) begin
            if (line_number_ok & ~fifo_last) begin
              start_line = 1'b1;
              state_next = LINE_DATA;
            end else begin
              bad_packet = 1'b1;
              end_frame = 1'b1;
              close_frame = 1'b1;
              if (!fifo_last) begin
                state_next = DROP;
              end
            end
          end else begin
            bad_packet = 1'b1;
            if (!fifo_last) begin
              state_next = DROP;
            end
          end
        end
      end

      FRAME_WORD: begin
        if (fab_cut) begin
          state_next = IDLE;
        end else if (fifo_valid) begin
          if (!fifo_last) begin
            bad_packet = 1'b1;
            state_next = DROP;
          end else begin
            state_next = IDLE;
            if (config_valid) begin
              open_frame = 1'b1;
            end else begin
              drop_frame_set = 1'b1;
            end
          end
        end
      end

      // Range check on the registered header, before anything is written
      CONFIG_CHECK: begin
        if (config_end > CONFIG_TOP) begin
          bad_packet = 1'b1;
          state_next = (header_last | fab_cut) ? IDLE : DROP;
        end else if (header_last) begin
          bad_packet = 1'b1;
          cut_config = 1'b1;
          state_next = IDLE;
        end else if (fab_cut) begin
          cut_config = 1'b1;
          state_next = IDLE;
        end else begin
          state_next = CONFIG_DATA;
        end
      end

      CONFIG_DATA: begin
        if (fab_cut) begin
          cut_config = 1'b1;
          state_next = IDLE;
        end else if (fifo_valid) begin
          write_config = 1'b1;
          if (config_remaining == '0) begin
            if (fifo_last) begin
              complete_config = 1'b1;
              state_next = IDLE;
            end else begin
              bad_packet = 1'b1;
              cut_config = 1'b1;
              state_next = DROP;
            end
          end else if (fifo_last) begin
            bad_packet = 1'b1;
            cut_config = 1'b1;
            state_next = IDLE;
          end
        end
      end

      LINE_DATA: begin
        if (fab_cut) begin
          end_frame = 1'b1;
          close_frame = 1'b1;
          state_next = IDLE;
        end else if (fifo_valid & line_wready) begin
          write_pixels = 1'b1;
          if (last_word & fifo_last) begin
            commit_line = 1'b1;
            close_frame = (next_line == height_minus_one);
            state_next = IDLE;
          end else if (last_word | fifo_last) begin
            bad_packet = 1'b1;
            end_frame = 1'b1;
            close_frame = 1'b1;
            state_next = fifo_last ? IDLE : DROP;
          end
        end
      end

      DROP: begin
        if (fab_cut | (fifo_valid & fifo_last)) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // State and frame bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      frame_open <= 1'b0;
      drop_frame <= 1'b0;
      next_line <= '0;
      word_index <= '0;
      config_remaining <= '0;
      header_last <= 1'b0;
    end else begin
      state <= state_next;

      if (open_frame) begin
        frame_open <= 1'b1;
      end else if (close_frame) begin
        frame_open <= 1'b0;
      end

      if (drop_frame_set) begin
        drop_frame <= 1'b1;
      end else if (drop_frame_clear) begin
        drop_frame <= 1'b0;
      end

      if (open_frame) begin
        next_line <= '0;
      end else if (commit_line) begin
        next_line <= next_line + 1'b1;
      end

      if (start_line) begin
        word_index <= '0;
      end else if (write_pixels) begin
        word_index <= word_index + 1'b1;
      end

      if (start_config) begin
        config_remaining <= fifo_data[8:0];
      end else if (write_config) begin
        config_remaining <= config_remaining - 1'b1;
      end

      if (start_config) begin
        header_last <= fifo_last;
      end
    end
  end

  // Header fields kept for the frame
  logic header_clock;

  rsc_clock_gate header_gate (
    .clk         (clk),
    .enable      (start_header || open_frame),
    .test_enable (scan_en),
    .gclk        (header_clock)
  );

  always_ff @(posedge header_clock or negedge rst_n) begin
    if (!rst_n) begin
      width_minus_one <= '0;
      height_minus_one <= '0;
      frame_src_w <= '0;
      frame_src_h <= '0;
      frame_out_w <= '0;
      frame_out_h <= '0;
    end else begin
      if (start_header) begin
        width_minus_one <= fifo_data[COLUMN_BITS-1:0];
        height_minus_one <= fifo_data[27:16];
      end
      if (open_frame) begin
        frame_src_w <= {1'b0, width_minus_one} + 1'b1;
        frame_src_h <= {1'b0, height_minus_one} + 1'b1;
        frame_out_w <= {1'b0, fifo_data[12:0]} + 1'b1;
        frame_out_h <= {1'b0, fifo_data[28:16]} + 1'b1;
      end
    end
  end

  // Configuration range, written on the header
  logic range_clock;

  rsc_clock_gate range_gate (
    .clk         (clk),
    .enable      (start_config || config_write),
    .test_enable (scan_en),
    .gclk        (range_clock)
  );

  always_ff @(posedge range_clock or negedge rst_n) begin
    if (!rst_n) begin
      config_first <= '0;
      config_address <= '0;
    end else begin
      if (start_config) begin
        config_first <= fifo_data[24:16];
      end
      if (start_config) begin
        config_address <= fifo_data[24:16];
      end else if (config_write) begin
        config_address <= config_address + 1'b1;
      end
    end
  end

  // The range end is latched once the check state has computed it
  logic range_end_clock;

  rsc_clock_gate range_end_gate (
    .clk         (clk),
    .enable      (state == CONFIG_CHECK),
    .test_enable (scan_en),
    .gclk        (range_end_clock)
  );

  always_ff @(posedge range_end_clock or negedge rst_n) begin
    if (!rst_n) begin
      config_last <= '0;
    end else if (state == CONFIG_CHECK) begin
      config_last <= config_end[8:0];
    end
  end

  // Event outputs
  logic commit_pending;
  logic end_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      line_wvalid <= 1'b0;
      commit_pending <= 1'b0;
      line_commit <= 1'b0;
      end_pending <= 1'b0;
      frame_end <= 1'b0;
      config_write <= 1'b0;
      config_complete <= 1'b0;
      config_cut <= 1'b0;
      malformed <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      frame_start <= open_frame;
      line_wvalid <= write_pixels;
      commit_pending <= commit_line;
      line_commit <= commit_pending;
      end_pending <= end_frame;
      frame_end <= end_pending;
      config_write <= write_config;
      config_complete <= complete_config;
      config_cut <= cut_config;
      malformed <= bad_packet;
      frame_dropped <= drop_frame_set;
    end
  end

  // Write data
  logic pixel_data_clock;

  rsc_clock_gate pixel_data_gate (
    .clk         (clk),
    .enable      (write_pixels),
    .test_enable (scan_en),
    .gclk        (pixel_data_clock)
  );

  logic config_word_clock;

  rsc_clock_gate config_word_gate (
    .clk         (clk),
    .enable      (write_config),
    .test_enable (scan_en),
    .gclk        (config_word_clock)
  );

  always_ff @(posedge pixel_data_clock) begin
    line_waddr <= word_index;
    line_wdata <= fifo_data;
  end

  always_ff @(posedge config_word_clock) begin
    config_data <= fifo_data;
  end

endmodule
