// Row and column stepper for the window and filters.
// Per output line we wait until the source rows it needs are complete, map its five
// window rows to line buffers, then issue two fill steps and one step per beat. Each
// step advances the window by 0, 1 or 2 source columns and reads, in all five rows, the
// word that holds its newest column, so every step's newest column comes from its own
// read. The decisions then travel down a delay pipeline to the unit that uses each of them.
module rsc_stepper import rsc_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Frame
  input  logic        frame_start,
  input  logic [WIDTH_BITS-1:0] frame_src_w,
  input  logic [13:0] frame_out_w,
  input  logic [13:0] frame_out_h,
  input  logic [12:0] cfg_step_x,
  input  logic [12:0] cfg_step_y,
  input  logic        frame_taken,
  output logic        frame_busy,

  // Line buffer state
  input  logic [12:0] lines_committed,
  input  logic        lines_final,
  input  logic [2:0]  newest_buffer,
  output logic [13:0] write_limit,

  // Output credits
  input  logic        credit_return,

  // Read port, taken by the macros at the next edge
  output logic [ADDRESS_BITS-1:0] read_address,
  output logic [5:0]  read_enable,

  // Rotation and column extraction, cycle 1
  output logic [14:0] rotate_select,
  output logic        extract_valid,
  output logic        extract_new,
  output logic [1:0]  extract_newest,
  output logic        extract_prior,
  output logic [1:0]  extract_older,
  output logic [3:0]  extract_vertical_phase,

  // Window shift, cycle 2
  output logic        shift_valid,
  output logic [1:0]  shift_count,

  // Lane view, cycle 3
  output logic        view_offset,

  // Horizontal filter phase and view, and sum shift, cycle 4
  output logic [3:0]  phase0,
  output logic [3:0]  phase1,
  output logic        filter_offset,
  output logic        sum_shift_valid,
  output logic [1:0]  sum_shift_count,

  // Quadrant choice, cycle 6
  output logic [1:0]  quadrant0,
  output logic [1:0]  quadrant1,

  // Beat, cycle 9
  output logic        beat_valid,
  output logic        beat_last,
  output logic        beat_frame_last,
  output logic        beat_pair
);

  localparam int CREDITS = 16;

  // Pipeline taps, where stage 0 is the address stage and stage n + 1 is cycle n
  localparam int EXTRACT = 2;
  localparam int SHIFT = 4;
  localparam int FILTER = 5;
  localparam int SUM_SHIFT = 6;
  localparam int CHOICE = 7;
  localparam int BEAT = 10;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    MAP,
    RUN,
    DRAIN
  } state_type;

  state_type state;

  // Frame sizes
  logic [COLUMN_BITS-1:0] width_last;
  logic [12:0] beats_last;
  logic [13:0] lines_last;
  logic        width_odd;

  // Vertical position
  logic [13:0] line;
  logic [13:0] row;
  logic [2:0]  row_buffer;
  logic [11:0] row_fraction;
  logic [12:0] row_ahead;
  logic        rows_ready;
  logic [4:0]  rows_beyond;
  logic [14:0] line_select;
  logic [5:0]  line_mask;

  // Horizontal position
  logic [1:0]  fill;
  logic [12:0] beat;
  logic [12:0] fraction_ahead;
  logic [4:0]  credits;
  logic        issue;
  logic        issue_beat;
  logic        issue_line_last;
  logic [1:0]  count_next;
  logic [10:0] fraction_next;

  // Issue stage
  logic        issue_valid;
  logic        issue_first;
  logic [1:0]  issue_count;
  logic        issue_is_beat;
  logic        issue_last;
  logic        issue_frame_last;
  logic        issue_pair;
  logic [10:0] issue_fraction;
  logic [3:0]  issue_vertical_phase;
  logic [14:0] issue_select;
  logic [5:0]  issue_mask;
  logic signed [14:0] newest;
  logic signed [14:0] older;
  logic signed [14:0] newest_plus1;
  logic signed [14:0] newest_plus2;

  // Address stage
  logic [4:0]  lane1_position;
  logic [COLUMN_BITS-1:0] newest_clamped;
  logic [COLUMN_BITS-1:0] older_clamped;
  logic [ADDRESS_BITS-1:0] newest_word;
  logic [ADDRESS_BITS-1:0] last_word;
  logic        word_new;

  // Delay pipeline
  // The two reset pipelines are packed. Sign-off's RTL reader numbers the stages of a
  // reset unpacked array backwards, and its comparison then pairs the wrong flip-flops.
  logic [SUM_SHIFT-1:0] pipe_valid;
  logic        pipe_new        [EXTRACT + 1];
  logic [1:0]  pipe_newest     [EXTRACT + 1];
  logic        pipe_prior      [EXTRACT + 1];
  logic [1:0]  pipe_older      [EXTRACT + 1];
  logic [14:0] pipe_select     [EXTRACT + 1];
  logic [3:0]  pipe_vertical_phase     [EXTRACT + 1];
  logic [1:0]  pipe_count      [SUM_SHIFT];
  logic [3:0]  pipe_phase0     [FILTER + 1];
  logic [3:0]  pipe_phase1     [FILTER + 1];
  logic        pipe_offset     [FILTER + 1];
  logic [2:0]  pipe_quadrant   [CHOICE + 1];
  logic [BEAT:0] pipe_beat;
  logic        pipe_last       [BEAT + 1];
  logic        pipe_frame_last [BEAT + 1];
  logic        pipe_pair       [BEAT + 1];

  // Issue rule
  assign issue_beat = (state == RUN) && (fill == 2'd2) && (credits != 5'd0);
  assign issue = ((state == RUN) && (fill != 2'd2)) || issue_beat;
  assign issue_line_last = issue_beat && (beat == beats_last);

  // Frame and line control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      frame_busy <= 1'b0;
      fill <= 2'd0;
      beat <= 13'd0;
      line <= 14'd0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_start) begin
            state <= WAIT;
            frame_busy <= 1'b1;
            line <= 14'd0;
          end
        end
        WAIT: begin
          if (lines_final && (lines_committed == 13'd0)) begin
            state <= IDLE;
            frame_busy <= 1'b0;
          end else if (rows_ready) begin
            state <= MAP;
          end
        end
        MAP: begin
          state <= RUN;
          fill <= 2'd0;
          beat <= 13'd0;
        end
        RUN: begin
          if (issue && (fill != 2'd2)) begin
            fill <= fill + 2'd1;
          end
          if (issue_beat) begin
            beat <= beat + 13'd1;
          end
          if (issue_line_last) begin
            line <= line + 14'd1;
            if (line == lines_last) begin
              state <= DRAIN;
            end else begin
              state <= WAIT;
            end
          end
        end
        DRAIN: begin
          if (frame_taken) begin
            state <= IDLE;
            frame_busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Frame sizes
  logic frame_size_clock;

  rsc_clock_gate frame_size_gate (
    .clk         (clk),
    .enable      ((state == IDLE) && frame_start),
    .test_enable (scan_en),
    .gclk        (frame_size_clock)
  );

  always_ff @(posedge frame_size_clock) begin
    if ((state == IDLE) && frame_start) begin
      width_last <= COLUMN_BITS'(frame_src_w - WIDTH_BITS'(1));
      beats_last <= 13'((frame_out_w - 14'd1) >> 1);
      width_odd <= frame_out_w[0];
      lines_last <= frame_out_h - 14'd1;
    end
  end

  // Vertical position, advanced with the last beat of each line
  always_ff @(posedge clk) begin
    row_ahead <= {1'b0, row_fraction} + cfg_step_y;
  end

  logic position_clock;

  rsc_clock_gate position_gate (
    .clk         (clk),
    .enable      (((state == IDLE) && frame_start) || issue_line_last),
    .test_enable (scan_en),
    .gclk        (position_clock)
  );

  always_ff @(posedge position_clock) begin
    if ((state == IDLE) && frame_start) begin
      row <= 14'd0;
      row_buffer <= 3'd0;
      row_fraction <= 12'd0;
    end else if (issue_line_last) begin
      row_fraction <= row_ahead[11:0];
      if (row_ahead[12]) begin
        row <= row + 14'd1;
        if (row_buffer == 3'd5) begin
          row_buffer <= 3'd0;
        end else begin
          row_buffer <= row_buffer + 3'd1;
        end
      end
    end
  end

  // Source rows of the line, compared while waiting and used by the map a cycle later
  assign rows_ready = lines_final || ({1'b0, lines_committed} > row + 14'd2);

  always_ff @(posedge clk) begin
    for (int offset = -2; offset <= 2; offset++) begin
      rows_beyond[offset + 2] <= (signed'({2'b00, row}) + 16'(offset)) >= signed'({3'b000, lines_committed});
    end
  end

  // Rows up to five past the oldest one read may be written. The limit moves in the map
  // state, no earlier than the edge at which the last read of the line before reaches its
  // macro, and a write can follow only two edges later, through line_wready and the write
  // register.
  logic limit_clock;

  rsc_clock_gate limit_gate (
    .clk         (clk),
    .enable      (((state == IDLE) && frame_start) || ((state == MAP) && (row >= 14'd2))),
    .test_enable (scan_en),
    .gclk        (limit_clock)
  );

  always_ff @(posedge limit_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_limit <= 14'd5;
    end else if ((state == IDLE) && frame_start) begin
      write_limit <= 14'd5;
    end else if ((state == MAP) && (row >= 14'd2)) begin
      write_limit <= row + 14'd3;
    end
  end

  // Row to buffer map, with replication past the top and bottom rows
  logic map_clock;

  rsc_clock_gate map_gate (
    .clk         (clk),
    .enable      (state == MAP),
    .test_enable (scan_en),
    .gclk        (map_clock)
  );

  always_ff @(posedge map_clock) begin
    if (state == MAP) begin
      for (int offset = -2; offset <= 2; offset++) begin
        if ((offset == -2) && (row < 14'd2)) begin
          line_select[3 * (offset + 2) +: 3] <= 3'd0;
        end else if ((offset == -1) && (row == 14'd0)) begin
          line_select[3 * (offset + 2) +: 3] <= 3'd0;
        end else if (rows_beyond[offset + 2]) begin
          line_select[3 * (offset + 2) +: 3] <= newest_buffer;
        end else begin
          line_select[3 * (offset + 2) +: 3] <= 3'((4'(row_buffer) + 4'(offset + 6)) % 4'd6);
        end
      end
    end
  end

  always_comb begin
    line_mask = 6'd0;
    for (int index = 0; index < 5; index++) begin
      line_mask[line_select[3 * index +: 3]] = 1'b1;
    end
  end

  // Credits cover every beat between issue and the output FIFO's read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 5'(CREDITS);
    end else begin
      credits <= credits - 5'(issue_beat) + 5'(credit_return);
    end
  end

  // Lane 0 sits at an even position, kept in halves of 1/4096 and one beat ahead, so the
  // step count needs no adder
  always_comb begin
    if ((fill != 2'd2) || (beat == 13'd0)) begin
      count_next = 2'd2;
      fraction_next = 11'd0;
    end else begin
      count_next = fraction_ahead[12:11];
      fraction_next = fraction_ahead[10:0];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_beat) begin
      fraction_ahead <= {2'b00, fraction_next} + cfg_step_x;
    end
  end

  // Issue stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    issue_first <= (fill == 2'd0);
    issue_is_beat <= issue_beat;
    issue_last <= issue_line_last;
    issue_frame_last <= issue_line_last && (line == lines_last);
    issue_pair <= !(issue_line_last && width_odd);
    issue_vertical_phase <= row_fraction[11:8];
    issue_select <= line_select;
    issue_mask <= line_mask;
    issue_count <= count_next;
    issue_fraction <= fraction_next;
  end

  // Newest column in the window and the one before it, which the window takes again in
  // every step, also in a step that does not advance
  assign newest_plus1 = newest + 15'sd1;
  assign newest_plus2 = newest + 15'sd2;

  always_ff @(posedge clk) begin
    if (issue) begin
      if (fill == 2'd0) begin
        newest <= -15'sd1;
        older <= -15'sd2;
      end else if (count_next == 2'd2) begin
        newest <= newest_plus2;
        older <= newest_plus1;
      end else if (count_next == 2'd1) begin
        newest <= newest_plus1;
        older <= newest;
      end
    end
  end

  // Address stage: clamp to the line and read the newest column's word in every step.
  // The word is new when the newest column first enters it, and only then does the
  // window's word history move.
  assign lane1_position = 5'(({1'b0, issue_fraction, 1'b0} + cfg_step_x) >> 8);

  always_comb begin
    if (newest < 15'sd0) begin
      newest_clamped = '0;
    end else if (newest > signed'(15'(width_last))) begin
      newest_clamped = width_last;
    end else begin
      newest_clamped = newest[COLUMN_BITS-1:0];
    end
    if (older < 15'sd0) begin
      older_clamped = '0;
    end else if (older > signed'(15'(width_last))) begin
      older_clamped = width_last;
    end else begin
      older_clamped = older[COLUMN_BITS-1:0];
    end
  end

  assign newest_word = newest_clamped[COLUMN_BITS-1:2];
  assign word_new = issue_first || (newest_word != last_word);

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      last_word <= newest_word;
    end
    read_address <= newest_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 6'd0;
    end else if (issue_valid) begin
      read_enable <= issue_mask;
    end else begin
      read_enable <= 6'd0;
    end
  end

  // Delay pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < SUM_SHIFT; stage++) begin
        pipe_valid[stage] <= 1'b0;
      end
      for (int stage = 0; stage <= BEAT; stage++) begin
        pipe_beat[stage] <= 1'b0;
      end
    end else begin
      pipe_valid[0] <= issue_valid;
      pipe_beat[0] <= issue_valid && issue_is_beat;
      for (int stage = 1; stage < SUM_SHIFT; stage++) begin
        pipe_valid[stage] <= pipe_valid[stage - 1];
      end
      for (int stage = 1; stage <= BEAT; stage++) begin
        pipe_beat[stage] <= pipe_beat[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_new[0] <= word_new;
    pipe_newest[0] <= newest_clamped[1:0];
    pipe_prior[0] <= older_clamped[COLUMN_BITS-1:2] != newest_word;
    pipe_older[0] <= older_clamped[1:0];
    pipe_select[0] <= issue_select;
    pipe_vertical_phase[0] <= issue_vertical_phase;
    pipe_count[0] <= issue_count;
    pipe_phase0[0] <= issue_fraction[10:7];
    pipe_phase1[0] <= lane1_position[3:0];
    pipe_offset[0] <= lane1_position[4];
    pipe_quadrant[0] <= {issue_vertical_phase[3], lane1_position[3], issue_fraction[10]};
    pipe_last[0] <= issue_last;
    pipe_frame_last[0] <= issue_frame_last;
    pipe_pair[0] <= issue_pair;
    for (int stage = 1; stage <= EXTRACT; stage++) begin
      pipe_new[stage] <= pipe_new[stage - 1];
      pipe_newest[stage] <= pipe_newest[stage - 1];
      pipe_prior[stage] <= pipe_prior[stage - 1];
      pipe_older[stage] <= pipe_older[stage - 1];
      pipe_select[stage] <= pipe_select[stage - 1];
      pipe_vertical_phase[stage] <= pipe_vertical_phase[stage - 1];
    end
    for (int stage = 1; stage < SUM_SHIFT; stage++) begin
      pipe_count[stage] <= pipe_count[stage - 1];
    end
    for (int stage = 1; stage <= FILTER; stage++) begin
      pipe_phase0[stage] <= pipe_phase0[stage - 1];
      pipe_phase1[stage] <= pipe_phase1[stage - 1];
      pipe_offset[stage] <= pipe_offset[stage - 1];
    end
    for (int stage = 1; stage <= CHOICE; stage++) begin
      pipe_quadrant[stage] <= pipe_quadrant[stage - 1];
    end
    for (int stage = 1; stage <= BEAT; stage++) begin
      pipe_last[stage] <= pipe_last[stage - 1];
      pipe_frame_last[stage] <= pipe_frame_last[stage - 1];
      pipe_pair[stage] <= pipe_pair[stage - 1];
    end
  end

  // Taps, at the stage where each unit uses them. Units that fan a control out widely
  // take it one stage early and register their own copies.
  assign rotate_select = pipe_select[EXTRACT];
  assign extract_valid = pipe_valid[EXTRACT];
  assign extract_new = pipe_new[EXTRACT];
  assign extract_newest = pipe_newest[EXTRACT];
  assign extract_prior = pipe_prior[EXTRACT];
  assign extract_older = pipe_older[EXTRACT];
  assign extract_vertical_phase = pipe_vertical_phase[EXTRACT];
  assign shift_valid = pipe_valid[SHIFT - 1];
  assign shift_count = pipe_count[SHIFT - 1];
  assign view_offset = pipe_offset[SHIFT];
  assign phase0 = pipe_phase0[FILTER];
  assign phase1 = pipe_phase1[FILTER];
  assign filter_offset = pipe_offset[FILTER];
  assign sum_shift_valid = pipe_valid[SUM_SHIFT - 1];
  assign sum_shift_count = pipe_count[SUM_SHIFT - 1];
  assign quadrant0 = {pipe_quadrant[CHOICE][2], pipe_quadrant[CHOICE][0]};
  assign quadrant1 = {pipe_quadrant[CHOICE][2], pipe_quadrant[CHOICE][1]};
  assign beat_valid = pipe_beat[BEAT];
  assign beat_last = pipe_last[BEAT];
  assign beat_frame_last = pipe_frame_last[BEAT];
  assign beat_pair = pipe_pair[BEAT];

endmodule
