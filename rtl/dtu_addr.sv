// ===========================================================================
// dtu_addr.sv: read pointer, bank rows and window flag
// ===========================================================================

module dtu_addr
  import dtu_pkg::*;
(
  input  logic                      clk,
  input  logic                      pipe_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [DW_BITS-1:0]        dw_next,
  input  logic                      below_next,
  input  logic                      above_next,
  input  logic                      in_valid,
  input  logic                      in_epoch,
  input  logic [SLOT_BITS-1:0]      wr_ptr,
  output logic [SLOT_BITS-1:0]      win_base,
  input  logic                      win_invalid,
  input  logic                      do_clear,
  output logic                      guard_sticky,
  output logic [BANKS-1:0]          rd_csb,
  output logic [BANKS*ROW_BITS-1:0] rd_row,
  output logic                      rd_valid,
  output logic                      a3_valid,
  output logic                      a3_epoch,
  output logic                      a3_invalid,
  output logic [ROT_BITS-1:0]       a3_rot
);

`ifdef DTU_SRAM_2K
  // Row arithmetic keeps the row bits, the two bank bits and the half bit
  localparam int ROW_SPAN = ROW_BITS + 3;
`else
  // Row arithmetic keeps the row bits and the two bank bits below them
  localparam int ROW_SPAN = ROW_BITS + 2;
`endif

  // -------------------------------------------------------------------------
  // Stage 2 registers (E2)
  // -------------------------------------------------------------------------

  // Bank pair b reads row (W + 3 - b) >> 2, which is (W >> 2) + (b < W mod 4).
  // The slot index is registered with 3 - b already added, so each row costs
  // one subtraction of Dw and nothing follows it on the way to addr1.
  logic [DW_BITS-1:0]   dw_q;
  logic                 below_q;
  logic                 above_q;
  logic                 valid_q;
  logic                 epoch_q;
  logic [SLOT_BITS-1:0] slot_q;
  logic [ROW_SPAN-1:0]  row_base_q [BANKS];

  // The window registers matter only for a valid slot, so they take the
  // clock only when one enters
  logic slot_clk;

  dtu_clock_gate u_slot_gate (
    .clk     (pipe_clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    dw_q <= dw_next;
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      epoch_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      epoch_q <= in_epoch;
    end
  end

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      below_q <= 1'b0;
      above_q <= 1'b0;
      slot_q  <= '0;
    end else begin
      below_q <= below_next;
      above_q <= above_next;
      slot_q  <= wr_ptr;
    end
  end

  // With 2 KB SRAMs bank b reads row ((W >> 1) + 3 - b) >> 2, which is
  // (W + 6 - 2b) >> 3, so the base is registered with 6 - 2b added
  for (genvar b = 0; b < BANKS; b++) begin : g_row_base
    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_base_q[b] <= '0;
      end else begin
`ifdef DTU_SRAM_2K
        row_base_q[b] <= wr_ptr[ROW_SPAN-1:0] + ROW_SPAN'(2 * (BANKS - 1 - b));
`else
        row_base_q[b] <= wr_ptr[ROW_SPAN-1:0] + ROW_SPAN'(BANKS - 1 - b);
`endif
      end
    end
  end

  // -------------------------------------------------------------------------
  // Window base and bank rows (E2 to E3)
  // -------------------------------------------------------------------------

  logic [ROT_BITS-1:0] rotation;

  assign win_base = slot_q - SLOT_BITS'(dw_q);
  assign rotation = win_base[ROT_BITS-1:0];

`ifdef DTU_SRAM_2K
  // Words W >> 1 and (W >> 1) + 1 hold the window, in banks o and o + 1
  // with o = W[2:1]; the other two banks are not read
  for (genvar b = 0; b < BANKS; b++) begin : g_row
    assign rd_row[b*ROW_BITS +: ROW_BITS] = ROW_BITS'((row_base_q[b] - dw_q[ROW_SPAN-1:0]) >> 3);
    assign rd_csb[b]                      = test_mode | ~valid_q
                                            | (rotation[2:1] + 2'd2 == 2'(b))
                                            | (rotation[2:1] + 2'd3 == 2'(b));
  end
`else
  for (genvar b = 0; b < BANKS; b++) begin : g_row
    assign rd_row[b*ROW_BITS +: ROW_BITS] = ROW_BITS'((row_base_q[b] - dw_q[ROW_SPAN-1:0]) >> 2);
    assign rd_csb[b]                      = test_mode | ~valid_q | (rotation + 2'd3 == 2'(b));
  end
`endif

  assign rd_valid = valid_q;

  // -------------------------------------------------------------------------
  // Stage 3 flags (E3)
  // -------------------------------------------------------------------------

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      a3_valid   <= 1'b0;
      a3_epoch   <= 1'b0;
      a3_invalid <= 1'b0;
      a3_rot     <= '0;
    end else begin
      a3_valid   <= valid_q;
      a3_epoch   <= epoch_q;
      a3_invalid <= valid_q & win_invalid;
      a3_rot     <= rotation;
    end
  end

  // -------------------------------------------------------------------------
  // Guard status
  // -------------------------------------------------------------------------

  // CLEAR arrives with the model's slot, one stage ahead of the flags here.
  // It is delayed by a clock so that it clears the events of earlier slots
  // only, while an event of its own slot still sets GUARD again.
  logic clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q      <= 1'b0;
      guard_sticky <= 1'b0;
    end else begin
      clear_q      <= do_clear;
      guard_sticky <= (guard_sticky & ~clear_q) | (valid_q & (below_q | above_q));
    end
  end

endmodule
