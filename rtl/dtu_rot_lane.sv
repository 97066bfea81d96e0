// ===========================================================================
// dtu_rot_lane.sv: fringe rotator and 4-bit requantizer of one lane
// ===========================================================================

module dtu_rot_lane
  import dtu_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic [11:3] pipe_valid,
  input  logic [7:0]  y,
  input  logic [7:0]  sin_in,
  input  logic [7:0]  cos_in,
  output logic [7:0]  iq
);

  // Widths of the accumulators and of the two partial products
  localparam int ACC_BITS  = 16;
  localparam int SHIFT     = 11;
  localparam int LOW_BITS  = 12;
  localparam int HIGH_BITS = 11;

  // -------------------------------------------------------------------------
  // Partial products (E9)
  // -------------------------------------------------------------------------

  // y = 16 * y[7:4] + y[3:0], with the upper nibble signed and the lower one
  // unsigned. Each half is a 4 x 8 product of a few adder levels.
  logic                        stage9_clk;
  logic signed [4:0]           y_low;
  logic signed [3:0]           y_high;
  logic signed [LOW_BITS-1:0]  cos_low_q;
  logic signed [HIGH_BITS-1:0] cos_high_q;
  logic signed [LOW_BITS-1:0]  sin_low_q;
  logic signed [HIGH_BITS-1:0] sin_high_q;

  dtu_clock_gate u_stage9_gate (
    .clk     (clk),
    .enable  (pipe_valid[8] | pipe_valid[9]),
    .scan_en (scan_en),
    .gclk    (stage9_clk)
  );

  assign y_low  = {1'b0, y[3:0]};
  assign y_high = y[7:4];

  always_ff @(posedge stage9_clk) begin
    cos_low_q  <= y_low * signed'(cos_in);
    cos_high_q <= y_high * signed'(cos_in);
    sin_low_q  <= y_low * signed'(sin_in);
    sin_high_q <= y_high * signed'(sin_in);
  end

  // -------------------------------------------------------------------------
  // Sums and rounding (E10)
  // -------------------------------------------------------------------------

  // Only the bits from SHIFT up are kept once the rounding constant is in
  localparam logic signed [ACC_BITS-1:0] HALF_STEP = ACC_BITS'(1 << (SHIFT - 1));
  localparam int                         LEVEL_BITS = ACC_BITS - SHIFT;

  logic                         stage10_clk;
  logic signed [ACC_BITS-1:0]   i_acc;
  logic signed [ACC_BITS-1:0]   q_acc;
  logic signed [LEVEL_BITS-1:0] i_level_q;
  logic signed [LEVEL_BITS-1:0] q_level_q;

  dtu_clock_gate u_stage10_gate (
    .clk     (clk),
    .enable  (pipe_valid[9] | pipe_valid[10]),
    .scan_en (scan_en),
    .gclk    (stage10_clk)
  );

  // Q takes the negated sine product, which rotates by -phi
  assign i_acc = (ACC_BITS'(cos_high_q) <<< 4) + ACC_BITS'(cos_low_q) + HALF_STEP;
  assign q_acc = HALF_STEP - (ACC_BITS'(sin_high_q) <<< 4) - ACC_BITS'(sin_low_q);

  always_ff @(posedge stage10_clk) begin
    i_level_q <= LEVEL_BITS'(i_acc >>> SHIFT);
    q_level_q <= LEVEL_BITS'(q_acc >>> SHIFT);
  end

  // -------------------------------------------------------------------------
  // Clamp to 4 bits
  // -------------------------------------------------------------------------

  function automatic logic [3:0] clamp(input logic signed [LEVEL_BITS-1:0] level);
    if (level > 7) begin
      return 4'd7;
    end
    if (level < -8) begin
      return 4'b1000;
    end
    return level[3:0];
  endfunction

  assign iq = {clamp(q_level_q), clamp(i_level_q)};

  logic unused_valid;

  assign unused_valid = ^{pipe_valid[11], pipe_valid[7:3]};

endmodule
