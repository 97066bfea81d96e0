// ===========================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.v: behavioural model of the 2 KB SRAM
// ===========================================================================

`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  // Read data follow the falling edge by this many ns
  localparam ACCESS = 3;

  reg [31:0] mem [0:511];

  // Port 0 inputs
  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [8:0]  addr0_q;
  reg [31:0] din0_q;

  // Port 1 inputs
  reg        csb1_q;
  reg [8:0]  addr1_q;

  // Start deselected and from zero, so that no X comes out
  integer row;
  initial begin
    for (row = 0; row < 512; row = row + 1) begin
      mem[row] = 32'h0000_0000;
    end
    csb0_q = 1'b1;
    csb1_q = 1'b1;
    dout0  = 32'h0000_0000;
    dout1  = 32'h0000_0000;
  end

  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  // Port 0 write of the masked bytes, or read
  reg [31:0] merged;
  integer    lane;

  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      merged = mem[addr0_q];
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (wmask0_q[lane]) begin
          merged[8*lane +: 8] = din0_q[8*lane +: 8];
        end
      end
      mem[addr0_q] <= merged;
    end
    if (!csb0_q && web0_q) begin
      dout0 <= #(ACCESS) mem[addr0_q];
    end
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // Port 1 read, which gives the old data of a row written at the same edge
  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= #(ACCESS) mem[addr1_q];
    end
  end

endmodule
