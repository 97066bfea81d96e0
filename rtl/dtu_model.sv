// ===========================================================================
// dtu_model.sv: delay and phase generators, segment switch
// ===========================================================================

module dtu_model
  import dtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [TERM_BITS-1:0]   count,
  input  logic [8*TERM_BITS-1:0] stage_set,
  input  logic [TERM_BITS-1:0]   stage_switch,
  input  logic                   do_segment,
  input  logic                   do_cancel,
  input  logic                   do_clear,
  output logic                   pending,
  output logic                   switch_now,
  output logic                   late_sticky,
  output logic [DW_BITS-1:0]     dw_next,
  output logic                   below_next,
  output logic                   above_next,
  output logic [TERM_BITS-1:0]   dly_p,
  output logic [TERM_BITS-1:0]   dly_d1,
  output logic [TERM_BITS-1:0]   phs_f,
  output logic [TERM_BITS-1:0]   phs_g1
);

  // --------------------------------------------------------------------------
  // Term positions in a set
  // --------------------------------------------------------------------------

  localparam int TERM_P  = 0;
  localparam int TERM_D1 = 1;
  localparam int TERM_D2 = 2;
  localparam int TERM_D3 = 3;
  localparam int TERM_F  = 4;
  localparam int TERM_G1 = 5;
  localparam int TERM_G2 = 6;
  localparam int TERM_G3 = 7;

  // Shifts of the lower term in each update, and of P to 1/16 sample
  localparam int P_SHIFT     = 29;
  localparam int D1_SHIFT    = 28;
  localparam int F_SHIFT     = 24;
  localparam int G1_SHIFT    = 28;
  localparam int DELAY_SHIFT = 28;

  // Residues below the visible LSB
  localparam int P_RES  = P_KEEP - TERM_BITS;
  localparam int D1_RES = D1_KEEP - TERM_BITS;
  localparam int D2_RES = D2_KEEP - TERM_BITS;
  localparam int G1_RES = G1_KEEP - TERM_BITS;
  localparam int G2_RES = G2_KEEP - TERM_BITS;

  // Guard bounds in 1/16 sample
  localparam logic [DELAY_BITS-1:0] BELOW_LIMIT = DELAY_BITS'(16 * D_MIN);
  localparam logic [DELAY_BITS-1:0] ABOVE_LIMIT = DELAY_BITS'(16 * D_MAX);

  // Window delay Dw from d[0]. The roundings (d + 15) >> 4 and (c + 11) >> 3
  // fold into one add of 191 and a shift by 7.
  function automatic logic [DW_BITS-1:0] window_delay(input logic [DELAY_BITS-1:0] delay);
    return DW_BITS'(({1'b0, delay} + (DELAY_BITS + 1)'(191)) >> 7);
  endfunction

  // --------------------------------------------------------------------------
  // Next-segment set
  // --------------------------------------------------------------------------

  logic [8*TERM_BITS-1:0] next_set;
  logic [TERM_BITS-1:0]   next_switch;
  logic [DW_BITS-1:0]     next_dw;
  logic                   next_below;
  logic                   next_above;
  logic [DELAY_BITS-1:0]  stage_delay;
  logic                   set_clk;

  dtu_clock_gate u_set_gate (
    .clk     (clk),
    .enable  (do_segment),
    .scan_en (scan_en),
    .gclk    (set_clk)
  );

  // Dw and the guard flags of the new P are worked out as the set lands, which
  // keeps the adder off the switch path into dw_next.
  assign stage_delay = stage_set[TERM_P*TERM_BITS+DELAY_SHIFT +: DELAY_BITS];

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_set    <= '0;
      next_switch <= '0;
      next_dw     <= '0;
      next_below  <= 1'b0;
      next_above  <= 1'b0;
    end else begin
      next_set    <= stage_set;
      next_switch <= stage_switch;
      next_dw     <= window_delay(stage_delay);
      next_below  <= stage_delay < BELOW_LIMIT;
      next_above  <= stage_delay > ABOVE_LIMIT;
    end
  end

  // --------------------------------------------------------------------------
  // Switch decision
  // --------------------------------------------------------------------------

  logic [TERM_BITS-1:0] switch_diff;
  logic                 late_now;

  assign switch_diff = count - next_switch;
  assign switch_now  = pending & ~switch_diff[TERM_BITS-1];
  assign late_now    = switch_now & (|switch_diff[TERM_BITS-2:3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      late_sticky <= 1'b0;
    end else begin
      pending     <= do_segment | (pending & ~switch_now & ~do_cancel);
      late_sticky <= late_now | (late_sticky & ~do_clear);
    end
  end

  // --------------------------------------------------------------------------
  // Generators
  // --------------------------------------------------------------------------

  logic [P_KEEP-1:0]    p;
  logic [D1_KEEP-1:0]   d1;
  logic [D2_KEEP-1:0]   d2;
  logic [TERM_BITS-1:0] d3;
  logic [TERM_BITS-1:0] f;
  logic [G1_KEEP-1:0]   g1;
  logic [G2_KEEP-1:0]   g2;
  logic [TERM_BITS-1:0] g3;

  logic [P_KEEP-1:0]    p_step;
  logic [D1_KEEP-1:0]   d1_step;
  logic [D2_KEEP-1:0]   d2_step;
  logic [TERM_BITS-1:0] f_step;
  logic [G1_KEEP-1:0]   g1_step;
  logic [G2_KEEP-1:0]   g2_step;

  // Updates, each with the arithmetic shift of the term below
  assign p_step  = p + {{(P_KEEP - D1_KEEP + P_SHIFT){d1[D1_KEEP-1]}}, d1[D1_KEEP-1:P_SHIFT]};
  assign d1_step = d1 + {{(D1_KEEP - D2_KEEP + D1_SHIFT){d2[D2_KEEP-1]}}, d2[D2_KEEP-1:D1_SHIFT]};
  assign d2_step = d2 + {{(D2_KEEP - TERM_BITS){d3[TERM_BITS-1]}}, d3};
  assign f_step  = f + g1[G1_KEEP-1:F_SHIFT];
  assign g1_step = g1 + {{(G1_KEEP - G2_KEEP + G1_SHIFT){g2[G2_KEEP-1]}}, g2[G2_KEEP-1:G1_SHIFT]};
  assign g2_step = g2 + {{(G2_KEEP - TERM_BITS){g3[TERM_BITS-1]}}, g3};

`ifndef DTU_SRAM_2K
  // Running terms, always clocked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p  <= '0;
      d1 <= '0;
      d2 <= '0;
      f  <= '0;
      g1 <= '0;
      g2 <= '0;
    end else if (switch_now) begin
      p  <= {next_set[TERM_P*TERM_BITS +: TERM_BITS], P_RES'(0)};
      d1 <= {next_set[TERM_D1*TERM_BITS +: TERM_BITS], D1_RES'(0)};
      d2 <= {next_set[TERM_D2*TERM_BITS +: TERM_BITS], D2_RES'(0)};
      f  <= next_set[TERM_F*TERM_BITS +: TERM_BITS];
      g1 <= {next_set[TERM_G1*TERM_BITS +: TERM_BITS], G1_RES'(0)};
      g2 <= {next_set[TERM_G2*TERM_BITS +: TERM_BITS], G2_RES'(0)};
    end else begin
      p  <= p_step;
      d1 <= d1_step;
      d2 <= d2_step;
      f  <= f_step;
      g1 <= g1_step;
      g2 <= g2_step;
    end
  end
`else
  // Running terms. The bits of p, d1 and g1 above the width of their step
  // change only by a carry or borrow, which always flips the lowest of
  // them, and d2 and g2 stand still while their third-order term is zero.
  // Those parts are clocked only for a load or such a change.
  localparam int P_LOW  = D1_KEEP - P_SHIFT;
  localparam int D1_LOW = D2_KEEP - D1_SHIFT;
  localparam int G1_LOW = G2_KEEP - G1_SHIFT;

  logic [P_KEEP-1:0]  p_load;
  logic [D1_KEEP-1:0] d1_load;
  logic [D2_KEEP-1:0] d2_load;
  logic [G1_KEEP-1:0] g1_load;
  logic [G2_KEEP-1:0] g2_load;

  logic [P_LOW-1:0]           p_lo;
  logic [P_KEEP-P_LOW-1:0]    p_hi;
  logic [D1_LOW-1:0]          d1_lo;
  logic [D1_KEEP-D1_LOW-1:0]  d1_hi;
  logic [G1_LOW-1:0]          g1_lo;
  logic [G1_KEEP-G1_LOW-1:0]  g1_hi;

  assign p  = {p_hi, p_lo};
  assign d1 = {d1_hi, d1_lo};
  assign g1 = {g1_hi, g1_lo};

  assign p_load  = {next_set[TERM_P*TERM_BITS +: TERM_BITS], P_RES'(0)};
  assign d1_load = {next_set[TERM_D1*TERM_BITS +: TERM_BITS], D1_RES'(0)};
  assign d2_load = {next_set[TERM_D2*TERM_BITS +: TERM_BITS], D2_RES'(0)};
  assign g1_load = {next_set[TERM_G1*TERM_BITS +: TERM_BITS], G1_RES'(0)};
  assign g2_load = {next_set[TERM_G2*TERM_BITS +: TERM_BITS], G2_RES'(0)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_lo <= '0;
      d1_lo <= '0;
      f              <= '0;
      g1_lo <= '0;
    end else if (switch_now) begin
      p_lo <= p_load[P_LOW-1:0];
      d1_lo <= d1_load[D1_LOW-1:0];
      f              <= next_set[TERM_F*TERM_BITS +: TERM_BITS];
      g1_lo <= g1_load[G1_LOW-1:0];
    end else begin
      p_lo <= p_step[P_LOW-1:0];
      d1_lo <= d1_step[D1_LOW-1:0];
      f              <= f_step;
      g1_lo <= g1_step[G1_LOW-1:0];
    end
  end

  // Upper parts
  logic p_high_clk;
  logic d1_high_clk;
  logic d2_clk;
  logic g1_high_clk;
  logic g2_clk;

  dtu_clock_gate u_p_high_gate (
    .clk     (clk),
    .enable  (switch_now | (p_step[P_LOW] ^ p_hi[0])),
    .scan_en (scan_en),
    .gclk    (p_high_clk)
  );

  dtu_clock_gate u_d1_high_gate (
    .clk     (clk),
    .enable  (switch_now | (d1_step[D1_LOW] ^ d1_hi[0])),
    .scan_en (scan_en),
    .gclk    (d1_high_clk)
  );

  dtu_clock_gate u_d2_gate (
    .clk     (clk),
    .enable  (switch_now | (|d3)),
    .scan_en (scan_en),
    .gclk    (d2_clk)
  );

  dtu_clock_gate u_g1_high_gate (
    .clk     (clk),
    .enable  (switch_now | (g1_step[G1_LOW] ^ g1_hi[0])),
    .scan_en (scan_en),
    .gclk    (g1_high_clk)
  );

  dtu_clock_gate u_g2_gate (
    .clk     (clk),
    .enable  (switch_now | (|g3)),
    .scan_en (scan_en),
    .gclk    (g2_clk)
  );

  always_ff @(posedge p_high_clk or negedge rst_n) begin
    if (!rst_n)          p_hi <= '0;
    else if (switch_now) p_hi <= p_load[P_KEEP-1:P_LOW];
    else                 p_hi <= p_step[P_KEEP-1:P_LOW];
  end

  always_ff @(posedge d1_high_clk or negedge rst_n) begin
    if (!rst_n)          d1_hi <= '0;
    else if (switch_now) d1_hi <= d1_load[D1_KEEP-1:D1_LOW];
    else                 d1_hi <= d1_step[D1_KEEP-1:D1_LOW];
  end

  always_ff @(posedge d2_clk or negedge rst_n) begin
    if (!rst_n)          d2 <= '0;
    else if (switch_now) d2 <= d2_load;
    else                 d2 <= d2_step;
  end

  always_ff @(posedge g1_high_clk or negedge rst_n) begin
    if (!rst_n)          g1_hi <= '0;
    else if (switch_now) g1_hi <= g1_load[G1_KEEP-1:G1_LOW];
    else                 g1_hi <= g1_step[G1_KEEP-1:G1_LOW];
  end

  always_ff @(posedge g2_clk or negedge rst_n) begin
    if (!rst_n)          g2 <= '0;
    else if (switch_now) g2 <= g2_load;
    else                 g2 <= g2_step;
  end
`endif

  // Third-order terms change only at a switch
  logic const_clk;

  dtu_clock_gate u_const_gate (
    .clk     (clk),
    .enable  (switch_now),
    .scan_en (scan_en),
    .gclk    (const_clk)
  );

  always_ff @(posedge const_clk or negedge rst_n) begin
    if (!rst_n) begin
      d3 <= '0;
      g3 <= '0;
    end else begin
      d3 <= next_set[TERM_D3*TERM_BITS +: TERM_BITS];
      g3 <= next_set[TERM_G3*TERM_BITS +: TERM_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Window delay and guard of the next slot
  // --------------------------------------------------------------------------

  logic [DELAY_BITS-1:0] step_delay;

  assign step_delay = p_step[P_KEEP-1 -: DELAY_BITS];
  assign dw_next    = switch_now ? next_dw : window_delay(step_delay);
  assign below_next = switch_now ? next_below : (step_delay < BELOW_LIMIT);
  assign above_next = switch_now ? next_above : (step_delay > ABOVE_LIMIT);

  // Visible terms of the current slot
  assign dly_p  = p[P_KEEP-1 -: TERM_BITS];
  assign dly_d1 = d1[D1_KEEP-1 -: TERM_BITS];
  assign phs_f  = f;
  assign phs_g1 = g1[G1_KEEP-1 -: TERM_BITS];

endmodule
