// ===========================================================================
// dtu_lanes.sv: lane offsets, FIR phases and NCO phases
// ===========================================================================

module dtu_lanes
  import dtu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       enable,
  input  logic                       in_valid,
  input  logic [TERM_BITS-1:0]       dly_p,
  input  logic [TERM_BITS-1:0]       dly_d1,
  input  logic [TERM_BITS-1:0]       phs_f,
  input  logic [TERM_BITS-1:0]       phs_g1,
  output logic [LANES*OFF_BITS-1:0]  lane_off,
  output logic [LANES*FRAC_BITS-1:0] lane_frac,
  output logic [LANES*NCO_BITS-1:0]  lane_nco
);

  // Product of a lane index and a rate
  localparam int PRODUCT_BITS = TERM_BITS + 3;

  // Lane rate shifts and P to 1/16 sample
  localparam int DELAY_LANE_SHIFT = 23;
  localparam int PHASE_LANE_SHIFT = 3;
  localparam int DELAY_SHIFT      = 28;

  // Only the low bits of each lane delay reach an output: off[l] is taken
  // modulo 32, which needs c[l] and Dw to 5 and 2 bits.
  localparam int LOW_BITS = 9;

  logic [LANES*OFF_BITS-1:0]  off_next;
  logic [LANES*FRAC_BITS-1:0] frac_next;
  logic [LANES*NCO_BITS-1:0]  nco_next;
  logic [LOW_BITS-1:0]        delay_low [LANES];

  // Model terms into the lane arithmetic. Between valid slots they are held
  // at zero, so the arithmetic stops switching while the model runs on. The
  // enable is a local copy of the E2 valid flag, registered here beside the
  // lanes.
  logic                 active_q;
  logic [TERM_BITS-1:0] delay_p;
  logic [TERM_BITS-1:0] delay_rate;
  logic [TERM_BITS-1:0] phase_f;
  logic [TERM_BITS-1:0] phase_rate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= in_valid;
    end
  end

  assign delay_p    = dly_p & {TERM_BITS{active_q}};
  assign delay_rate = dly_d1 & {TERM_BITS{active_q}};
  assign phase_f    = phs_f & {TERM_BITS{active_q}};
  assign phase_rate = phs_g1 & {TERM_BITS{active_q}};

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [PRODUCT_BITS-1:0] delay_product;
    logic [PRODUCT_BITS-1:0] phase_product;
    logic [TERM_BITS-1:0]    delay_step;
    logic [TERM_BITS-1:0]    phase_step;
    logic [OFF_BITS-1:0]     lane_sample;
    logic [1:0]              window_word;

    // Lane offsets of delay and phase
    assign delay_product = {{3{delay_rate[TERM_BITS-1]}}, delay_rate} * PRODUCT_BITS'(l);
    assign phase_product = {{3{phase_rate[TERM_BITS-1]}}, phase_rate} * PRODUCT_BITS'(l);
    assign delay_step    = TERM_BITS'($signed(delay_product) >>> DELAY_LANE_SHIFT);
    assign phase_step    = TERM_BITS'(phase_product >> PHASE_LANE_SHIFT);

    // d[l] and phi[l]
    assign delay_low[l] = LOW_BITS'((delay_p + delay_step) >> DELAY_SHIFT);
    assign nco_next[l*NCO_BITS +: NCO_BITS] = NCO_BITS'((phase_f + phase_step) >> (TERM_BITS - NCO_BITS));

    // c[l] = (d[l] + 15) >> 4 and Dw = (d[0] + 191) >> 7, low bits only
    assign lane_sample = OFF_BITS'((delay_low[l] + LOW_BITS'(15)) >> 4);
    assign window_word = 2'((delay_low[0] + LOW_BITS'(191)) >> 7);

    // off[l] = 8 * Dw - c[l] + l - 3 and q[l] = -d[l] mod 16
    assign off_next[l*OFF_BITS +: OFF_BITS] = {window_word, 3'b000} - lane_sample + OFF_BITS'(l) - OFF_BITS'(3);
    assign frac_next[l*FRAC_BITS +: FRAC_BITS] = -delay_low[l][FRAC_BITS-1:0];
  end

  // E3 registers
  logic lane_clk;

  dtu_clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_off  <= '0;
      lane_frac <= '0;
      lane_nco  <= '0;
    end else begin
      lane_off  <= off_next;
      lane_frac <= frac_next;
      lane_nco  <= nco_next;
    end
  end

endmodule
