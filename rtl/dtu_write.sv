// ===========================================================================
// dtu_write.sv: input register, write port and invalid stretches
// ===========================================================================

module dtu_write
  import dtu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [WORD_BITS-1:0] smp_data,
  input  logic                 smp_valid,
  input  logic                 smp_epoch,
  output logic                 in_valid,
  output logic                 in_epoch,
  output logic [SLOT_BITS-1:0] wr_ptr,
  output logic [BANKS-1:0]     wr_csb,
  output logic [ROW_BITS-1:0]  wr_row,
`ifdef DTU_SRAM_2K
  output logic [3:0]           wr_mask,
`endif
`ifdef DTU_SRAM_2K
  output logic [BANKS*WORD_BITS-1:0] wr_data,
`else
  output logic [WORD_BITS-1:0] wr_data,
`endif
  input  logic [SLOT_BITS-1:0] win_base,
  output logic                 win_invalid
);

  localparam int COUNT_BITS = $clog2(STRETCHES + 1);

  // ------------------------------------------------------------------------
  // Input register (E1)
  // ------------------------------------------------------------------------

  // The input stage takes the sample clock through a gate of its own, so
  // that smp_valid, which arrives late in the cycle, reaches no gate at the
  // root of the tree (DTU specification, section 16).
  logic in_clk;

  dtu_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (smp_valid | in_valid),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

`ifndef DTU_SRAM_2K
  always_ff @(posedge in_clk) begin
    wr_data <= smp_data;
  end
`else
  // One data register a bank. A slot goes to bank wr_ptr[2:1] of the edge
  // after it is taken in, so each bank's register loads only that bank's
  // slots, and the long wires to its din0 pins switch only for its writes.
  logic [2:0] next_low;

  assign next_low = wr_ptr[2:0] + 3'd1;

  for (genvar b = 0; b < BANKS; b++) begin : g_data
    logic data_clk;

    dtu_clock_gate u_data_gate (
      .clk     (in_clk),
      .enable  (smp_valid & (next_low[2:1] == 2'(b))),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      wr_data[b*WORD_BITS +: WORD_BITS] <= smp_data;
    end
  end
`endif

  // The pointer resets to all ones, so the first slot after reset is 0.
  // Its upper part takes the clock only on the carry of the lower part.
  localparam int PTR_LOW_BITS = 4;

  logic [PTR_LOW_BITS-1:0]         ptr_low;
  logic [SLOT_BITS-1:PTR_LOW_BITS] ptr_high;
  logic                            ptr_clk;

  assign wr_ptr = {ptr_high, ptr_low};

  dtu_clock_gate u_ptr_gate (
    .clk     (clk),
    .enable  (&ptr_low),
    .scan_en (scan_en),
    .gclk    (ptr_clk)
  );

  always_ff @(posedge in_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_epoch <= 1'b0;
    end else begin
      in_valid <= smp_valid;
      in_epoch <= smp_epoch & smp_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptr_low <= '1;
    end else begin
      ptr_low <= ptr_low + 1'b1;
    end
  end

  always_ff @(posedge ptr_clk or negedge rst_n) begin
    if (!rst_n) begin
      ptr_high <= '1;
    end else begin
      ptr_high <= ptr_high + 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // SRAM port 0
  // ------------------------------------------------------------------------

`ifdef DTU_SRAM_2K
  // Slot m fills half m[0] of word m >> 1, which lies in bank m[2:1]
  for (genvar b = 0; b < BANKS; b++) begin : g_select
    assign wr_csb[b] = test_mode | ~(in_valid & (wr_ptr[2:1] == 2'(b)));
  end

  assign wr_row  = wr_ptr[ROW_BITS+2:3];
  assign wr_mask = wr_ptr[0] ? 4'b1100 : 4'b0011;
`else
  for (genvar b = 0; b < BANKS; b++) begin : g_select
    assign wr_csb[b] = test_mode | ~(in_valid & (wr_ptr[1:0] == 2'(b)));
  end

  assign wr_row = wr_ptr[ROW_BITS+1:2];
`endif

  // ------------------------------------------------------------------------
  // Invalid stretch list (E2)
  // ------------------------------------------------------------------------

  // Entry 0 is the oldest, and only the newest entry can be open
  logic [COUNT_BITS-1:0]                stretch_count;
  logic                                 stretch_open;
  logic [STRETCHES-1:0][SLOT_BITS-1:0]  stretch_start;
  logic [STRETCHES-1:0][SLOT_BITS-1:0]  stretch_end;
  logic [STRETCHES-1:0]                 stretch_held;

  logic [SLOT_BITS-1:0]                 horizon;
  logic [COUNT_BITS-1:0]                count_next;
  logic                                 open_next;
  logic [STRETCHES-1:0][SLOT_BITS-1:0]  start_next;
  logic [STRETCHES-1:0][SLOT_BITS-1:0]  end_next;
  logic [STRETCHES-1:0]                 held_next;
  logic                                 oldest_closed;
  logic                                 drop;

  assign horizon = wr_ptr - SLOT_BITS'(STRETCH_AGE);

  always_comb begin
    count_next = stretch_count;
    open_next  = stretch_open;
    start_next = stretch_start;
    end_next   = stretch_end;
    held_next  = stretch_held;

    // Open a stretch, merging the two oldest when the list is full
    if (!in_valid && !stretch_open) begin
      if (stretch_count == COUNT_BITS'(STRETCHES)) begin
        end_next[0] = stretch_end[1];
        for (int i = 1; i < STRETCHES - 1; i++) begin
          start_next[i] = stretch_start[i+1];
          end_next[i]   = stretch_end[i+1];
          held_next[i]  = stretch_held[i+1];
        end
        count_next = COUNT_BITS'(STRETCHES - 1);
      end
      for (int i = 0; i < STRETCHES; i++) begin
        if (count_next == COUNT_BITS'(i)) begin
          start_next[i] = wr_ptr;
          held_next[i]  = 1'b0;
        end
      end
      count_next = count_next + 1'b1;
      open_next  = 1'b1;
    end

    // Close the open stretch
    if (in_valid && stretch_open) begin
      for (int i = 0; i < STRETCHES; i++) begin
        if (stretch_count == COUNT_BITS'(i + 1)) begin
          end_next[i] = wr_ptr;
        end
      end
      open_next = 1'b0;
    end

    // Drop the oldest stretch when its end reaches the horizon
    oldest_closed = (count_next > COUNT_BITS'(1)) || (count_next == COUNT_BITS'(1) && !open_next);
    drop          = oldest_closed && end_next[0] == horizon;
    if (drop) begin
      for (int i = 0; i < STRETCHES - 1; i++) begin
        start_next[i] = start_next[i+1];
        end_next[i]   = end_next[i+1];
        held_next[i]  = held_next[i+1];
      end
      count_next = count_next - 1'b1;
    end

    // A start at the horizon is held there from now on
    for (int i = 0; i < STRETCHES; i++) begin
      held_next[i] = held_next[i] | (start_next[i] == horizon);
    end
  end

  // After reset one open, held stretch covers every slot before slot 0 too
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stretch_count <= COUNT_BITS'(1);
      stretch_open  <= 1'b1;
      stretch_held  <= STRETCHES'(1);
    end else begin
      stretch_count <= count_next;
      stretch_open  <= open_next;
      stretch_held  <= held_next;
    end
  end

  // Starts and ends change only when a stretch opens, closes or is dropped
  logic list_event;
  logic list_clk;

  assign list_event = (!in_valid && !stretch_open) || (in_valid && stretch_open) || drop;

  dtu_clock_gate u_list_gate (
    .clk     (clk),
    .enable  (list_event),
    .scan_en (scan_en),
    .gclk    (list_clk)
  );

  always_ff @(posedge list_clk) begin
    stretch_start <= start_next;
    stretch_end   <= end_next;
  end

  // ------------------------------------------------------------------------
  // Window check
  // ------------------------------------------------------------------------

  // Every slot compared here lies within 2^15 of the others, so the sign
  // bit of a 16-bit difference orders them across the pointer wrap.
  logic [STRETCHES-1:0] hit;

  for (genvar i = 0; i < STRETCHES; i++) begin : g_check
    logic                 used;
    logic                 open;
    logic [SLOT_BITS-1:0] reach;
    logic [SLOT_BITS-1:0] to_end;
    logic [SLOT_BITS-1:0] from_reach;

    assign used       = COUNT_BITS'(i) < stretch_count;
    assign open       = stretch_open && stretch_count == COUNT_BITS'(i + 1);
    assign reach      = stretch_start[i] - SLOT_BITS'(2);
    assign to_end     = win_base - stretch_end[i];
    assign from_reach = win_base - reach;
    assign hit[i]     = used && (open || to_end[SLOT_BITS-1])
                        && (stretch_held[i] || !from_reach[SLOT_BITS-1]);
  end

  assign win_invalid = |hit;

endmodule
