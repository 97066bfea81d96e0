// ===========================================================================
// dtu_sincos.sv: sine and cosine of a lane's NCO phase
// ===========================================================================

module dtu_sincos
  import dtu_pkg::*;
  import dtu_coef_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic [11:3]         pipe_valid,
  input  logic [NCO_BITS-1:0] nco,
  output logic [7:0]          sin_out,
  output logic [7:0]          cos_out
);

  // Quarter-wave lookup. Only S[0] to S[64] are read, using S[64 + x] =
  // S[64 - x] and S[a + 128] = -S[a], which scripts/gen_coef.py checks.
  // Sine and cosine take the rising and falling quarter in turn.
  function automatic logic [15:0] sine_cosine(input logic [NCO_BITS-1:0] angle);
    logic [5:0] step;
    logic [7:0] rising;
    logic [7:0] falling;
    logic [7:0] sin_size;
    logic [7:0] cos_size;
    logic [7:0] sin_value;
    logic [7:0] cos_value;

    step      = angle[5:0];
    rising    = SINE[{2'b00, step}];
    falling   = SINE[8'd64 - {2'b00, step}];
    sin_size  = angle[6] ? falling : rising;
    cos_size  = angle[6] ? rising : falling;
    sin_value = angle[7] ? -sin_size : sin_size;
    cos_value = (angle[7] ^ angle[6]) ? -cos_size : cos_size;
    return {cos_value, sin_value};
  endfunction

  // -------------------------------------------------------------------------
  // Phase delay (E4 to E7)
  // -------------------------------------------------------------------------

  // The phase arrives at E3 and the table is read in the cycle before E8,
  // which keeps 8 bits rather than 16 in the delay line. The line shifts on
  // every edge while any of its stages takes or holds a valid word, so one
  // gate serves all four stages.
  logic                      delay_clk;
  logic [7:4][NCO_BITS-1:0]  phase_q;

  dtu_clock_gate u_delay_gate (
    .clk     (clk),
    .enable  (|pipe_valid[7:3]),
    .scan_en (scan_en),
    .gclk    (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    phase_q <= {phase_q[6:4], nco};
  end

  // -------------------------------------------------------------------------
  // Table lookup (E8)
  // -------------------------------------------------------------------------

  logic stage8_clk;

  dtu_clock_gate u_stage8_gate (
    .clk     (clk),
    .enable  (pipe_valid[7] | pipe_valid[8]),
    .scan_en (scan_en),
    .gclk    (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    {cos_out, sin_out} <= sine_cosine(phase_q[7]);
  end

  logic unused_valid;

  assign unused_valid = ^pipe_valid[11:9];

endmodule
