// Six line buffers, one source line each, with the writer's allocation and the read side.
// Source row n is written into buffer n mod 6, and only while it lies at most five rows
// past the oldest row that the stepper still reads (the write limit), so a buffer is never
// read and written in one cycle. The stepper reads one word address in every buffer that
// holds one of the window's rows, and the rows are then rotated into window order.
module rsc_linebuf import rsc_pkg::*; (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           scan_mode,

  // Frame and line writes
  input  logic           frame_start,
  input  logic           frame_end,
  input  logic [WIDTH_BITS-1:0] frame_src_w,
  input  logic [12:0]    frame_src_h,
  input  logic           line_wvalid,
  input  logic [ADDRESS_BITS-1:0] line_waddr,
  input  logic [31:0]    line_wdata,
  input  logic           line_commit,
  output logic           line_wready,

  // Writer state for the stepper
  input  logic           frame_busy,
  input  logic [13:0]    write_limit,
  output logic [12:0]    lines_committed,
  output logic           lines_final,
  output logic [2:0]     newest_buffer,

  // Read side
  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic [5:0]     read_enable,
  input  logic [14:0]    rotate_select,
  output logic [4:0][31:0] row_words
);

  localparam int BUFFERS = 6;

  logic [2:0]  write_buffer;
  logic        lines_ended;
  logic        lines_all;
  logic [12:0] committed_next;
  logic [ADDRESS_BITS-1:0] word_last;
  logic        line_written;
  logic        line_done;
  logic        line_free;

  logic [5:0]  write_enable;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [31:0] write_data;

  logic [5:0]  read_done;
  logic [31:0] macro_data [BUFFERS];
  logic [31:0] read_data  [BUFFERS];

  // Line allocation
  assign committed_next = lines_committed + 13'(line_commit);

  always_ff @(posedge clk) begin
    if (frame_start) begin
      word_last <= ADDRESS_BITS'((frame_src_w - WIDTH_BITS'(1)) >> 2);
    end
  end

  // The parser can send the next line's first word in the cycle of the commit, on the
  // ready flag of the cycle before. So the flag turns to the next line as soon as the
  // current line's last word is written, and stays there until the commit is counted.
  assign line_written = line_wvalid && (line_waddr == word_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_done <= 1'b0;
    end else if (frame_start || line_commit) begin
      line_done <= 1'b0;
    end else if (line_written) begin
      line_done <= 1'b1;
    end
  end

  always_comb begin
    if (line_written || line_done || line_commit) begin
      line_free = {1'b0, lines_committed} < write_limit;
    end else begin
      line_free = {1'b0, lines_committed} <= write_limit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= 3'd0;
      newest_buffer <= 3'd0;
      lines_committed <= 13'd0;
      lines_ended <= 1'b0;
      lines_all <= 1'b0;
      line_wready <= 1'b0;
    end else if (frame_start) begin
      write_buffer <= 3'd0;
      newest_buffer <= 3'd0;
      lines_committed <= 13'd0;
      lines_ended <= 1'b0;
      lines_all <= 1'b0;
      line_wready <= 1'b1;
    end else begin
      if (line_commit) begin
        lines_committed <= committed_next;
        lines_all <= (committed_next == frame_src_h);
        newest_buffer <= write_buffer;
        if (write_buffer == 3'd5) begin
          write_buffer <= 3'd0;
        end else begin
          write_buffer <= write_buffer + 3'd1;
        end
      end
      if (frame_end) begin
        lines_ended <= 1'b1;
      end
      line_wready <= !frame_busy || line_free;
    end
  end

  assign lines_final = lines_ended || lines_all;

  // Write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 6'd0;
    end else begin
      for (int index = 0; index < BUFFERS; index++) begin
        write_enable[index] <= line_wvalid && (write_buffer == 3'(index));
      end
    end
  end

  logic write_clock;

  rsc_clock_gate write_gate (
    .clk         (clk),
    .enable      (line_wvalid),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= line_waddr;
    write_data <= line_wdata;
  end

  // Macros
  for (genvar index = 0; index < BUFFERS; index++) begin : buffers
    rsc_sram sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .csb       (!(read_enable[index] || write_enable[index])),
      .web       (!write_enable[index]),
      .addr      (write_enable[index] ? write_address : read_address),
      .wdata     (write_data),
      .rdata     (macro_data[index])
    );
  end

  // Read registers hold while no read was made and in capture. In shift the enable leaves
  // scan_mode out, as the macro gate's does, so that the timer sees their clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 6'd0;
    end else begin
      read_done <= read_enable & {BUFFERS{!scan_mode}};
    end
  end

  for (genvar index = 0; index < BUFFERS; index++) begin : read_registers
    logic        read_clock;
    logic [31:0] word;

    rsc_clock_gate read_gate (
      .clk         (clk),
      .enable      (read_done[index] && (scan_en || !scan_mode)),
      .test_enable (scan_en),
      .gclk        (read_clock)
    );

    always_ff @(posedge read_clock) begin
      word <= macro_data[index];
    end

    assign read_data[index] = word;
  end

  // Rotation into window rows
  always_comb begin
    for (int index = 0; index < 5; index++) begin
      case (rotate_select[3 * index +: 3])
        3'd0: row_words[index] = read_data[0];
        3'd1: row_words[index] = read_data[1];
        3'd2: row_words[index] = read_data[2];
        3'd3: row_words[index] = read_data[3];
        3'd4: row_words[index] = read_data[4];
        default: row_words[index] = read_data[5];
      endcase
    end
  end

endmodule
