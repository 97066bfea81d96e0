// ===========================================================================
// dtu_timebase.sv: sample count with epoch load
// ===========================================================================

module dtu_timebase
  import dtu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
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

  // Registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count       <= COUNT_START;
      epoch_count <= '0;
      armed       <= 1'b0;
      armed_value <= '0;
    end else begin
      count <= count_next;
      if (epoch_slot) begin
        epoch_count <= count_next;
      end
      armed <= (armed | do_tload) & ~epoch_slot;
      if (do_tload) begin
        armed_value <= stage_tload;
      end
    end
  end

endmodule
