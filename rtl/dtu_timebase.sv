// ===========================================================================
// dtu_timebase.sv: sample count with epoch load
// ===========================================================================

module dtu_timebase
  import dtu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 smp_valid,
  input  logic                 smp_epoch,
  input  logic                 do_tload,
  input  logic [TERM_BITS-1:0] stage_tload,
  output logic [TERM_BITS-1:0] count,
  output logic [TERM_BITS-1:0] epoch_count
);

  // Count step and the value before slot 0
  localparam logic [TERM_BITS-1:0] WORD_STEP   = TERM_BITS'(LANES);
  localparam logic [TERM_BITS-1:0] COUNT_START = -WORD_STEP;

  logic                 armed;
  logic [TERM_BITS-1:0] armed_value;
  logic                 epoch_slot;
  logic                 load;
  logic [TERM_BITS-1:0] load_value;
  logic [TERM_BITS-1:0] count_next;

  // A TIMELOAD that acts in this cycle is forwarded, so the slot sampled at
  // the coming edge already counts as the next epoch slot after it.
  assign epoch_slot = smp_valid & smp_epoch;
  assign load       = epoch_slot & (armed | do_tload);
  assign load_value = do_tload ? stage_tload : armed_value;
  assign count_next = load ? load_value : count + WORD_STEP;

  // The count steps by 8, so bits 3 to 6 carry into the upper part once
  // every 16 slots. The upper part and the event registers take the clock
  // only when they change, which keeps them quiet through idle.
  localparam int LOW_BITS = 7;

  logic carry;
  logic upper_clk;
  logic epoch_clk;
  logic armed_clk;

  assign carry = &count[LOW_BITS-1:3];

  dtu_clock_gate u_upper_gate (
    .clk     (clk),
    .enable  (carry | load),
    .scan_en (scan_en),
    .gclk    (upper_clk)
  );

  dtu_clock_gate u_epoch_gate (
    .clk     (clk),
    .enable  (epoch_slot),
    .scan_en (scan_en),
    .gclk    (epoch_clk)
  );

  dtu_clock_gate u_armed_gate (
    .clk     (clk),
    .enable  (do_tload),
    .scan_en (scan_en),
    .gclk    (armed_clk)
  );

  // Count
  logic [LOW_BITS-1:0]           count_low;
  logic [TERM_BITS-1:LOW_BITS]   count_high;

  assign count = {count_high, count_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_low <= COUNT_START[LOW_BITS-1:0];
      armed     <= 1'b0;
    end else begin
      count_low <= count_next[LOW_BITS-1:0];
      armed     <= (armed | do_tload) & ~epoch_slot;
    end
  end

  always_ff @(posedge upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_high <= COUNT_START[TERM_BITS-1:LOW_BITS];
    end else begin
      count_high <= count_next[TERM_BITS-1:LOW_BITS];
    end
  end

  // Epoch count and armed load value
  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_count <= '0;
    end else begin
      epoch_count <= count_next;
    end
  end

  always_ff @(posedge armed_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_value <= '0;
    end else begin
      armed_value <= stage_tload;
    end
  end

endmodule
