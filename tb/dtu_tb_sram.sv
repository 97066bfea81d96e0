// ===========================================================================
// dtu_tb_sram.sv: probe on the ports of every SRAM macro
// ===========================================================================

`timescale 1ns/1ps

module dtu_tb_sram_probe (
  input wire       clk0,
  input wire       csb0,
  input wire       web0,
  input wire [0:0] wmask0,
  input wire [9:0] addr0,
  input wire [7:0] din0,
  input wire       clk1,
  input wire       csb1,
  input wire [9:0] addr1
);

  int macro;

  initial macro = dtu_tb_sram_pkg::attach();

  // Inputs as the macro registers them on its own clock edges
  always @(posedge clk0)
    if (csb0 === 1'b0) dtu_tb_sram_pkg::seen(macro, 1, addr0, din0, web0, wmask0[0]);

  always @(posedge clk1)
    if (csb1 === 1'b0) dtu_tb_sram_pkg::seen(macro, 0, addr1, 8'h00, 1'b1, 1'b0);

endmodule

bind sky130_sram_1kbyte_1rw1r_8x1024_8 dtu_tb_sram_probe u_probe (
  .clk0   (clk0),
  .csb0   (csb0),
  .web0   (web0),
  .wmask0 (wmask0),
  .addr0  (addr0),
  .din0   (din0),
  .clk1   (clk1),
  .csb1   (csb1),
  .addr1  (addr1)
);
