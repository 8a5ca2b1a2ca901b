// Configuration registers, section valid bits and sticky status.
// Registers are written one word at a time by the parser and sit behind clock
// gates, one for thresholds and scale, one per template and one per coefficient
// phase. A complete packet sets the valid bit of every section that it covers,
// and a cut packet clears the bit of every section that it touches.
module rsc_config #(
  parameter int H_TAPS = rsc_pkg::H_TAPS_DEFAULT
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Writes and packet events from the parser
  input  logic                          config_write,
  input  logic [8:0]                    config_address,
  // Bits 30:29 of a configuration word belong to no register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   config_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]                    config_first,
  input  logic [8:0]                    config_last,
  input  logic                          config_complete,
  input  logic                          config_cut,
  input  logic                          malformed,
  input  logic                          frame_dropped,

  // Register contents
  output logic [7:0]                    cfg_bin_thr,
  output logic [7:0]                    cfg_range_thr,
  output logic [10:0]                   cfg_grad_thr,
  output logic [12:0]                   cfg_step_x,
  output logic [12:0]                   cfg_step_y,
  output logic [31:0][24:0]             cfg_tpl_pattern,
  output logic [31:0][24:0]             cfg_tpl_care,
  output logic [31:0][3:0]              cfg_tpl_quad,
  output logic [31:0]                   cfg_tpl_en,
  output logic [15:0][3:0][8:0]         cfg_vc,
  output logic [15:0][H_TAPS-1:0][8:0]  cfg_hc,

  // Status
  output logic                          st_malformed,
  output logic                          st_config_cut,
  output logic                          st_frame_dropped,
  output logic                          st_config_valid
);

  localparam logic [12:0] STEP_MIN = 13'd1024;
  localparam logic [12:0] STEP_MAX = 13'd4096;

  // Address decode
  logic       hit_global;
  logic       hit_template;
  logic [4:0] template_index;
  logic       hit_vertical;
  logic       hit_horizontal;

  assign hit_global = (config_address[8:1] == 8'h00);
  assign hit_template = (config_address >= 9'h010) & (config_address <= 9'h04F);
  assign template_index = config_address[5:1] - 5'd8;
  assign hit_vertical = (config_address[8:6] == 3'b010);
  assign hit_horizontal = (config_address[8:7] == 2'b10) & (config_address[2:0] < 3'(H_TAPS));

  // Thresholds and scale
  logic [12:0] step_x_saturated;
  logic [12:0] step_y_saturated;
  logic        global_clock;

  always_comb begin
    step_x_saturated = config_data[12:0];
    if (config_data[12:0] < STEP_MIN) begin
      step_x_saturated = STEP_MIN;
    end else if (config_data[12:0] > STEP_MAX) begin
      step_x_saturated = STEP_MAX;
    end
    step_y_saturated = config_data[28:16];
    if (config_data[28:16] < STEP_MIN) begin
      step_y_saturated = STEP_MIN;
    end else if (config_data[28:16] > STEP_MAX) begin
      step_y_saturated = STEP_MAX;
    end
  end

  rsc_clock_gate global_gate (
    .clk         (clk),
    .enable      (config_write & hit_global),
    .test_enable (scan_en),
    .gclk        (global_clock)
  );

  always_ff @(posedge global_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bin_thr <= '0;
      cfg_range_thr <= '0;
      cfg_grad_thr <= '0;
      cfg_step_x <= '0;
      cfg_step_y <= '0;
    end else if (config_write & hit_global) begin
      if (config_address[0]) begin
        cfg_step_x <= step_x_saturated;
        cfg_step_y <= step_y_saturated;
      end else begin
        cfg_bin_thr <= config_data[7:0];
        cfg_range_thr <= config_data[15:8];
        cfg_grad_thr <= config_data[26:16];
      end
    end
  end

  // Templates, two words each
  for (genvar template = 0; template < 32; template++) begin : templates
    logic        enable;
    logic        template_clock;
    logic [24:0] pattern;
    logic [24:0] care;
    logic [3:0]  quadrant;
    logic        template_enable;

    assign enable = config_write & hit_template & (template_index == 5'(template));

    rsc_clock_gate gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (template_clock)
    );

    always_ff @(posedge template_clock or negedge rst_n) begin
      if (!rst_n) begin
        pattern <= '0;
        care <= '0;
        quadrant <= '0;
        template_enable <= 1'b0;
      end else if (enable) begin
        if (config_address[0]) begin
          care <= config_data[24:0];
          quadrant <= config_data[28:25];
          template_enable <= config_data[31];
        end else begin
          pattern <= config_data[24:0];
        end
      end
    end

    assign cfg_tpl_pattern[template] = pattern;
    assign cfg_tpl_care[template] = care;
    assign cfg_tpl_quad[template] = quadrant;
    assign cfg_tpl_en[template] = template_enable;
  end

  // Coefficients, one gate per phase
  for (genvar phase = 0; phase < 16; phase++) begin : phases
    logic vertical_enable;
    logic horizontal_enable;
    logic vertical_clock;
    logic horizontal_clock;

    assign vertical_enable = config_write & hit_vertical & (config_address[5:2] == 4'(phase));
    assign horizontal_enable = config_write & hit_horizontal & (config_address[6:3] == 4'(phase));

    rsc_clock_gate vertical_gate (
      .clk         (clk),
      .enable      (vertical_enable),
      .test_enable (scan_en),
      .gclk        (vertical_clock)
    );

    rsc_clock_gate horizontal_gate (
      .clk         (clk),
      .enable      (horizontal_enable),
      .test_enable (scan_en),
      .gclk        (horizontal_clock)
    );

    for (genvar tap = 0; tap < 4; tap++) begin : vertical_taps
      logic [8:0] coefficient;

      always_ff @(posedge vertical_clock or negedge rst_n) begin
        if (!rst_n) begin
          coefficient <= '0;
        end else if (vertical_enable & (config_address[1:0] == 2'(tap))) begin
          coefficient <= config_data[8:0];
        end
      end

      assign cfg_vc[phase][tap] = coefficient;
    end

    for (genvar tap = 0; tap < H_TAPS; tap++) begin : horizontal_taps
      logic [8:0] coefficient;

      always_ff @(posedge horizontal_clock or negedge rst_n) begin
        if (!rst_n) begin
          coefficient <= '0;
        end else if (horizontal_enable & (config_address[2:0] == 3'(tap))) begin
          coefficient <= config_data[8:0];
        end
      end

      assign cfg_hc[phase][tap] = coefficient;
    end
  end

  // Section spans: thresholds, scale, templates, vertical, horizontal
  localparam logic [4:0][8:0] SPAN_LOW = {9'h100, 9'h080, 9'h010, 9'h001, 9'h000};
  localparam logic [4:0][8:0] SPAN_HIGH = {9'h17F, 9'h0BF, 9'h04F, 9'h001, 9'h000};

  logic [4:0] section_valid;
  logic [4:0] section_valid_next;
  logic [4:0] covered;
  logic [4:0] touched;

  always_comb begin
    for (int section = 0; section < 5; section++) begin
      covered[section] = (config_first <= SPAN_LOW[section]) & (config_last >= SPAN_HIGH[section]);
      touched[section] = (config_first <= SPAN_HIGH[section]) & (config_last >= SPAN_LOW[section]);
    end
  end

  always_comb begin
    section_valid_next = section_valid;
    if (config_complete) begin
      section_valid_next = section_valid | covered;
    end else if (config_cut) begin
      section_valid_next = section_valid & ~touched;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      section_valid <= '0;
      st_config_valid <= 1'b0;
      st_malformed <= 1'b0;
      st_config_cut <= 1'b0;
      st_frame_dropped <= 1'b0;
    end else begin
      section_valid <= section_valid_next;
      st_config_valid <= &section_valid_next;
      st_malformed <= st_malformed | malformed;
      st_config_cut <= st_config_cut | config_cut;
      st_frame_dropped <= st_frame_dropped | frame_dropped;
    end
  end

endmodule
