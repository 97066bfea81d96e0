// ===========================================================================
// dtu_fir_lane.sv: polyphase interpolator of one lane
// ===========================================================================

module dtu_fir_lane
  import dtu_pkg::*;
  import dtu_coef_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [11:3]          pipe_valid,
  input  logic [WORD_BITS-1:0] samples,
  input  logic [FRAC_BITS-1:0] frac,
  output logic [7:0]           y
);

  localparam int PB     = FIR_PRODUCT_BITS;
  localparam int SB     = FIR_SUM_BITS;
  localparam int CENTRE = (TAPS - 1) >> 1;
  localparam int HALF   = (TAPS + 1) / 2;

  // Products of one tap's coefficients with the four sample codes, indexed by
  // {phase, code}. Code c has the value 2c - 3.
  function automatic logic [PHASES*4*PB-1:0] product_table(input logic [2:0] tap);
    logic [PHASES*4*PB-1:0] table_bits;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int code = 0; code < 4; code++) begin
        table_bits[(phase*4 + code)*PB +: PB] = PB'(int'(fir_coef(4'(phase), tap)) * (2*code - 3));
      end
    end
    return table_bits;
  endfunction

  // -------------------------------------------------------------------------
  // Tap products (E6)
  // -------------------------------------------------------------------------

  logic          stage6_clk;
  logic [PB-1:0] product_q [TAPS];

  dtu_clock_gate u_stage6_gate (
    .clk     (clk),
    .enable  (pipe_valid[5] | pipe_valid[6]),
    .scan_en (scan_en),
    .gclk    (stage6_clk)
  );

  // Tap t takes sample t - CENTRE + 3 of the lane, x(i - 3) being sample 0
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    localparam logic [PHASES*4*PB-1:0] PRODUCTS = product_table(3'(t));
    localparam int                     SAMPLE   = t - CENTRE + 3;

    // The outer taps of the 8-tap table round to zero at every phase. They
    // get no register, so that synthesis has no constant flip-flops to drop.
    if (PRODUCTS == '0) begin : g_zero
      assign product_q[t] = '0;
    end else begin : g_product
      logic [1:0]           code;
      logic [FRAC_BITS+1:0] select;

      assign code   = samples[2*SAMPLE +: 2];
      assign select = {frac, code};

      always_ff @(posedge stage6_clk) begin
        product_q[t] <= PRODUCTS[select*PB +: PB];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Partial sums (E7)
  // -------------------------------------------------------------------------

  logic                 stage7_clk;
  logic signed [SB-1:0] lower_sum;
  logic signed [SB-1:0] upper_sum;
  logic signed [SB-1:0] lower_q;
  logic signed [SB-1:0] upper_q;

  dtu_clock_gate u_stage7_gate (
    .clk     (clk),
    .enable  (pipe_valid[6] | pipe_valid[7]),
    .scan_en (scan_en),
    .gclk    (stage7_clk)
  );

  always_comb begin
    lower_sum = '0;
    upper_sum = '0;
    for (int t = 0; t < HALF; t++) begin
      lower_sum = lower_sum + SB'(signed'(product_q[t]));
    end
    for (int t = HALF; t < TAPS; t++) begin
      upper_sum = upper_sum + SB'(signed'(product_q[t]));
    end
  end

  always_ff @(posedge stage7_clk) begin
    lower_q <= lower_sum;
    upper_q <= upper_sum;
  end

  // -------------------------------------------------------------------------
  // Sum and requantization (E8)
  // -------------------------------------------------------------------------

  logic                 stage8_clk;
  logic signed [SB-1:0] total;
  logic signed [SB-1:0] rounded;
  logic signed [7:0]    clamped;

  dtu_clock_gate u_stage8_gate (
    .clk     (clk),
    .enable  (pipe_valid[7] | pipe_valid[8]),
    .scan_en (scan_en),
    .gclk    (stage8_clk)
  );

  assign total   = lower_q + upper_q + SB'(1);
  assign rounded = total >>> 1;

  always_comb begin
    if (rounded > 127) begin
      clamped = 8'sd127;
    end else if (rounded < -128) begin
      clamped = -8'sd128;
    end else begin
      clamped = rounded[7:0];
    end
  end

  always_ff @(posedge stage8_clk) begin
    y <= clamped;
  end

  // Other stages' valid flags, and the samples of zero taps, are not read
  logic unused_inputs;

  assign unused_inputs = ^{pipe_valid[11:9], pipe_valid[4:3], samples};

endmodule
