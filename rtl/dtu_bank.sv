// ===========================================================================
// dtu_bank.sv: bank pair of two SRAMs and its capture register
// ===========================================================================

module dtu_bank
  import dtu_pkg::*;
(
  input  logic                 clk,
  input  logic                 sram_clk,
  input  logic                 scan_en,
  input  logic                 wr_csb,
  input  logic [ROW_BITS-1:0]  wr_row,
  input  logic [WORD_BITS-1:0] wr_data,
  input  logic                 rd_csb,
  input  logic [ROW_BITS-1:0]  rd_row,
  input  logic                 cap_en,
  output logic [WORD_BITS-1:0] cap_data
);

  // ------------------------------------------------------------------------
  // SRAMs: south holds samples 0-3, north samples 4-7
  // ------------------------------------------------------------------------

  logic [7:0] south_data;
  logic [7:0] north_data;

  dtu_sram u_south (
    .clk     (sram_clk),
    .wr_csb  (wr_csb),
    .wr_row  (wr_row),
    .wr_data (wr_data[7:0]),
    .rd_csb  (rd_csb),
    .rd_row  (rd_row),
    .rd_data (south_data)
  );

  dtu_sram u_north (
    .clk     (sram_clk),
    .wr_csb  (wr_csb),
    .wr_row  (wr_row),
    .wr_data (wr_data[15:8]),
    .rd_csb  (rd_csb),
    .rd_row  (rd_row),
    .rd_data (north_data)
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
    cap_data <= {north_data, south_data};
  end

endmodule
