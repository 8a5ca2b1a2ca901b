// Path choice per lane, output register and the 16-beat FIFO to the halftoner.
// The stepper issues a beat only while it holds a credit, and a credit comes back when
// a beat leaves the FIFO, so the FIFO never overflows and m_ready reaches only its read
// side. The halftoner sees registered outputs that hold until the beat is taken.
module rsc_output (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Beat, cycle 9
  input  logic            beat_valid,
  input  logic            beat_last,
  input  logic            beat_frame_last,
  input  logic            beat_pair,
  input  logic [1:0]      edge_pixel,
  input  logic [1:0]      hit,
  input  logic [1:0]      ink,
  input  logic [1:0][7:0] level_ink,
  input  logic [1:0][7:0] level_paper,
  input  logic [1:0][7:0] level_center,
  input  logic [1:0][7:0] contone,
  // An unmatched edge pixel takes the interpolated value and tag 0 when set
  input  logic            unmatched_interp,

  // Halftoner
  output logic [15:0]     m_data,
  output logic [3:0]      m_tag,
  output logic [1:0]      m_keep,
  output logic            m_valid,
  output logic            m_last,
  output logic            m_frame_last,
  input  logic            m_ready,

  // Stepper
  output logic            credit_return,
  output logic            frame_taken
);

  localparam int DEPTH = 16;
  localparam int WIDTH = 23;

  logic [1:0][7:0]   value;
  logic [1:0][1:0]   tag;

  logic [WIDTH-1:0]  beat;

  logic [WIDTH-1:0]  storage [DEPTH];
  logic [3:0]        write_index;
  logic [3:0]        read_index;
  logic [4:0]        count;
  logic              load;
  logic [WIDTH-1:0]  head;

  // Path choice
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (!edge_pixel[lane]) begin
        tag[lane] = 2'd0;
        value[lane] = contone[lane];
      end else if (!hit[lane]) begin
        // With unmatched_interp set the halftoner screens the value as contone
        tag[lane] = unmatched_interp ? 2'd0 : 2'd1;
        value[lane] = unmatched_interp ? contone[lane] : level_center[lane];
      end else if (!ink[lane]) begin
        tag[lane] = 2'd2;
        value[lane] = level_paper[lane];
      end else begin
        tag[lane] = 2'd3;
        value[lane] = level_ink[lane];
      end
    end
    if (!beat_pair) begin
      tag[1] = 2'd0;
      value[1] = 8'd0;
    end
  end

  // FIFO entries are the output registers
  assign beat = {beat_pair, beat_frame_last, beat_last, tag[1], tag[0], value[1], value[0]};
  assign load = (count != 5'd0) && (!m_valid || m_ready);
  assign head = storage[read_index];

  // Each entry's clock runs only in the cycle that writes it. The entries are registers of
  // their own, since an array written under several clocks reads as a memory.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    logic             entry_clock;
    logic [WIDTH-1:0] word;

    rsc_clock_gate write_gate (
      .clk         (clk),
      .enable      (beat_valid && write_index == 4'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= beat;
    end

    assign storage[entry] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 4'd0;
      read_index <= 4'd0;
      count <= 5'd0;
      credit_return <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_index <= write_index + 4'd1;
      end
      if (load) begin
        read_index <= read_index + 4'd1;
      end
      count <= count + 5'(beat_valid) - 5'(load);
      credit_return <= load;
    end
  end

  // Halftoner registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_keep <= 2'b00;
      m_last <= 1'b0;
      m_frame_last <= 1'b0;
      frame_taken <= 1'b0;
    end else begin
      if (load) begin
        m_valid <= 1'b1;
        m_keep <= {head[22], 1'b1};
        m_last <= head[20];
        m_frame_last <= head[21];
      end else if (m_ready) begin
        m_valid <= 1'b0;
      end
      frame_taken <= m_valid && m_ready && m_frame_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_data <= head[15:0];
      m_tag <= head[19:16];
    end
  end

endmodule
