// ===========================================================================
// dtu_out.sv: flag pipeline and output register
// ===========================================================================

module dtu_out
  import dtu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                a3_valid,
  input  logic                a3_epoch,
  input  logic                a3_invalid,
  input  logic [LANES*8-1:0]  lane_iq,
  output logic [11:3]         pipe_valid,
  output logic [OUT_BITS-1:0] out_data,
  output logic                out_valid,
  output logic                out_invalid,
  output logic                out_epoch
);

  // -------------------------------------------------------------------------
  // Flags of stages 4 to 11
  // -------------------------------------------------------------------------

  // Invalid and epoch enter already qualified by valid
  logic [11:4] valid_q;
  logic [11:4] invalid_q;
  logic [11:4] epoch_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q   <= '0;
      invalid_q <= '0;
      epoch_q   <= '0;
    end else begin
      valid_q   <= {valid_q[10:4], a3_valid};
      invalid_q <= {invalid_q[10:4], a3_invalid};
      epoch_q   <= {epoch_q[10:4], a3_epoch};
    end
  end

  assign pipe_valid  = {valid_q, a3_valid};
  assign out_valid   = valid_q[11];
  assign out_invalid = invalid_q[11];
  assign out_epoch   = epoch_q[11];

  // -------------------------------------------------------------------------
  // Output register (E11)
  // -------------------------------------------------------------------------

  // The edge after the last valid word loads zero, and the gate then stops
  // the register, so out_data is zero whenever out_valid is low.
  logic out_clk;

  dtu_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (valid_q[10] | valid_q[11]),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= valid_q[10] ? lane_iq : '0;
    end
  end

endmodule
