// Simulation model of the sky130 256x32 SRAM macro (port 0 read and write, port 1 read)

`timescale 1ns / 1ps

// Selects are counted in sram_activity, which tb/sram_model.sv declares, so that
// file is compiled first. The read delay follows the typical Liberty view of this
// macro (0.34 to 0.48 ns after the falling edge), and the output turns unknown
// 1 ns after the rising edge, as in the 512-word model.
module sky130_sram_1kbyte_1rw1r_32x256_8 #(
  parameter real READ_DELAY_NS = 0.45,
  parameter real HOLD_NS = 1.0
) (
`ifdef USE_POWER_PINS
  inout vccd1,
  inout vssd1,
`endif
  input clk0,
  input csb0,
  input web0,
  input [3:0] wmask0,
  input [7:0] addr0,
  input [31:0] din0,
  output logic [31:0] dout0,
  input clk1,
  input csb1,
  input [7:0] addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [0:255];

  logic csb0_reg;
  logic web0_reg;
  logic [3:0] wmask0_reg;
  logic [7:0] addr0_reg;
  logic [31:0] din0_reg;
  logic csb1_reg;
  logic [7:0] addr1_reg;
  int activity_index;

  initial begin
    activity_index = sram_activity::enroll($sformatf("%m"));
  end

  // Port 0 inputs are taken on the rising edge, and the output is unknown
  // from shortly after that edge until the read word arrives after the
  // falling edge.
  always @(posedge clk0) begin
    if (csb0 === 1'b0) begin
      sram_activity::count(activity_index, web0 !== 1'b1);
    end
    csb0_reg = csb0;
    web0_reg = web0;
    wmask0_reg = wmask0;
    addr0_reg = addr0;
    din0_reg = din0;
    dout0 <= #(HOLD_NS) 'x;
  end

  // Port 0 write and read on the falling edge
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0_reg[lane]) begin
          memory[addr0_reg][lane * 8 +: 8] = din0_reg[lane * 8 +: 8];
        end
      end
    end

    if (!csb0_reg && web0_reg) begin
      dout0 <= #(READ_DELAY_NS) memory[addr0_reg];
    end
  end

  // Port 1, read only
  always @(posedge clk1) begin
    csb1_reg = csb1;
    addr1_reg = addr1;
    dout1 <= #(HOLD_NS) 'x;
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= #(READ_DELAY_NS) memory[addr1_reg];
    end
  end

endmodule
