// ===========================================================================
// dtu_align.sv: bank rotation and per-lane window select
// ===========================================================================

module dtu_align
  import dtu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [11:3]                pipe_valid,
  input  logic [BANKS*BANK_BITS-1:0] cap_data,
  input  logic [ROT_BITS-1:0]        rot,
  input  logic [LANES*OFF_BITS-1:0]  lane_off,
  input  logic [LANES*FRAC_BITS-1:0] lane_frac,
  output logic [LANES*WORD_BITS-1:0] lane_win,
  output logic [LANES*FRAC_BITS-1:0] lane_frac5
);

  // Three words make the window of every lane
  localparam int WINDOW_BITS = 3 * WORD_BITS;

  // -------------------------------------------------------------------------
  // Stage 4 registers (E4)
  // -------------------------------------------------------------------------

  logic                       stage4_clk;
  logic [ROT_BITS-1:0]        rot_q;
  logic [LANES*OFF_BITS-1:0]  off_q;
  logic [LANES*FRAC_BITS-1:0] frac_q;

  dtu_clock_gate u_stage4_gate (
    .clk     (clk),
    .enable  (pipe_valid[3] | pipe_valid[4]),
    .scan_en (scan_en),
    .gclk    (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    rot_q  <= rot;
    off_q  <= lane_off;
    frac_q <= lane_frac;
  end

  // -------------------------------------------------------------------------
  // Window and lane select
  // -------------------------------------------------------------------------

  logic [WINDOW_BITS-1:0]     window;
  logic [LANES*WORD_BITS-1:0] lane_next;

`ifdef DTU_SRAM_2K
  // Words k = 0, 1 come from banks (rot[2:1] + k) mod 4, and the window
  // starts at their odd slot when rot[0] is set
  logic [2*BANK_BITS-1:0] pair;

  for (genvar k = 0; k < 2; k++) begin : g_word
    logic [1:0] bank;

    assign bank                             = rot_q[2:1] + 2'(k);
    assign pair[k*BANK_BITS +: BANK_BITS]   = cap_data[bank*BANK_BITS +: BANK_BITS];
  end

  assign window = rot_q[0] ? pair[WORD_BITS +: WINDOW_BITS] : pair[WINDOW_BITS-1:0];
`else
  // Window word k comes from bank pair (rot + k) mod 4
  for (genvar k = 0; k < 3; k++) begin : g_window
    logic [1:0] bank;

    assign bank                             = rot_q + 2'(k);
    assign window[k*WORD_BITS +: WORD_BITS] = cap_data[bank*WORD_BITS +: WORD_BITS];
  end
`endif

  // Lane l takes window samples off to off + 7
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [OFF_BITS-1:0] offset;

    assign offset                              = off_q[l*OFF_BITS +: OFF_BITS];
    assign lane_next[l*WORD_BITS +: WORD_BITS] = WORD_BITS'(window >> {offset, 1'b0});
  end

  // -------------------------------------------------------------------------
  // Stage 5 registers (E5)
  // -------------------------------------------------------------------------

  logic stage5_clk;

  dtu_clock_gate u_stage5_gate (
    .clk     (clk),
    .enable  (pipe_valid[4] | pipe_valid[5]),
    .scan_en (scan_en),
    .gclk    (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    lane_win   <= lane_next;
    lane_frac5 <= frac_q;
  end

  // Data registers carry no reset, and later stages have their own gates
  logic unused_inputs;

  assign unused_inputs = ^{rst_n, pipe_valid[11:6]};

endmodule
