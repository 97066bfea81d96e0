// ===========================================================================
// dtu_sram_2k.sv: one 512 x 32 SRAM, port 0 writes, port 1 reads
// ===========================================================================

module dtu_sram_2k
  import dtu_pkg::*;
(
  input  logic                wr_clk,
  input  logic                rd_clk,
  input  logic                wr_csb,
  input  logic [3:0]          wr_mask,
  input  logic [ROW_BITS-1:0] wr_row,
  input  logic [31:0]         wr_data,
  input  logic                rd_csb,
  input  logic [ROW_BITS-1:0] rd_row,
  output logic [31:0]         rd_data
);

  // Port 0 only writes, so its read data are left unused
  logic [31:0] port0_data;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (wr_clk),
    .csb0   (wr_csb),
    .web0   (1'b0),
    .wmask0 (wr_mask),
    .addr0  (wr_row),
    .din0   (wr_data),
    .dout0  (port0_data),
    .clk1   (rd_clk),
    .csb1   (rd_csb),
    .addr1  (rd_row),
    .dout1  (rd_data)
  );

  logic unused_port0;

  assign unused_port0 = ^port0_data;

endmodule
