// ===========================================================================
// sky130_sram_1kbyte_1rw1r_8x1024_8.v: behavioural model of the SRAM macro
// ===========================================================================

`timescale 1ns / 1ps

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input  wire       clk0,
  input  wire       csb0,
  input  wire       web0,
  input  wire [0:0] wmask0,
  input  wire [9:0] addr0,
  input  wire [7:0] din0,
  output reg  [7:0] dout0,
  input  wire       clk1,
  input  wire       csb1,
  input  wire [9:0] addr1,
  output reg  [7:0] dout1
);

  // Read data follow the falling edge by this many ns
  localparam ACCESS = 3;

  reg [7:0] mem [0:1023];

  // Port 0 inputs
  reg       csb0_q;
  reg       web0_q;
  reg [0:0] wmask0_q;
  reg [9:0] addr0_q;
  reg [7:0] din0_q;

  // Port 1 inputs
  reg       csb1_q;
  reg [9:0] addr1_q;

  // Start deselected and from zero, so that no X comes out
  integer row;
  initial begin
    for (row = 0; row < 1024; row = row + 1) begin
      mem[row] = 8'h00;
    end
    csb0_q = 1'b1;
    csb1_q = 1'b1;
    dout0  = 8'h00;
    dout1  = 8'h00;
  end

  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  // Port 0 write or read
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q && wmask0_q[0]) begin
      mem[addr0_q] <= din0_q;
    end
    if (!csb0_q && web0_q) begin
      dout0 <= #(ACCESS) mem[addr0_q];
    end
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // Port 1 read; a row written at the same edge reads its old data
  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= #(ACCESS) mem[addr1_q];
    end
  end

endmodule
