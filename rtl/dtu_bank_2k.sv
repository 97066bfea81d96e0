// ===========================================================================
// dtu_bank_2k.sv: one 2 KB SRAM bank and its capture register
// ===========================================================================

module dtu_bank_2k
  import dtu_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 wr_csb,
  input  logic [3:0]           wr_mask,
  input  logic [ROW_BITS-1:0]  wr_row,
  input  logic [WORD_BITS-1:0] wr_data,
  input  logic                 rd_csb,
  input  logic [ROW_BITS-1:0]  rd_row,
  input  logic                 cap_en,
  output logic [BANK_BITS-1:0] cap_data
);

  // ------------------------------------------------------------------------
  // SRAM: the even slot of a word in bytes 0-1, the odd one in bytes 2-3
  // ------------------------------------------------------------------------

  // Each port is clocked only at the edges where its chip select is low,
  // since the macro's view charges every clock edge at either port
  logic wr_clk;
  logic rd_clk;

  dtu_clock_gate u_clk0_gate (
    .clk     (clk),
    .enable  (~wr_csb),
    .scan_en (scan_en),
    .gclk    (wr_clk)
  );

  dtu_clock_gate u_clk1_gate (
    .clk     (clk),
    .enable  (~rd_csb),
    .scan_en (scan_en),
    .gclk    (rd_clk)
  );

  logic [BANK_BITS-1:0] rd_data;

  dtu_sram_2k u_sram (
    .wr_clk  (wr_clk),
    .rd_clk  (rd_clk),
    .wr_csb  (wr_csb),
    .wr_mask (wr_mask),
    .wr_row  (wr_row),
    .wr_data ({wr_data, wr_data}),
    .rd_csb  (rd_csb),
    .rd_row  (rd_row),
    .rd_data (rd_data)
  );

  // ------------------------------------------------------------------------
  // Capture register (E4)
  // ------------------------------------------------------------------------

  logic cap_clk;

  dtu_clock_gate u_cap_gate (
    .clk     (clk),
    .enable  (cap_en),
    .scan_en (scan_en),
    .gclk    (cap_clk)
  );

  always_ff @(posedge cap_clk) begin
    cap_data <= rd_data;
  end

endmodule
