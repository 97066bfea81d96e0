// ===========================================================================
// dtu_cdc.sv: command handshake, status and snapshot crossings
// ===========================================================================

module dtu_cdc
  import dtu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 srst_hclk_n,
  input  logic                 scan_en,
  input  logic                 cmd_start,
  input  logic [CMD_BITS-1:0]  cmd_bits,
  output logic                 cmd_done,
  output logic                 cmd_ok,
  output logic                 cmd_aborted,
  output logic                 st_pending,
  output logic                 st_guard,
  output logic                 st_late,
  output logic                 st_srst,
  output logic [TERM_BITS-1:0] snap_count,
  output logic [TERM_BITS-1:0] snap_epoch,
  output logic                 do_segment,
  output logic                 do_cancel,
  output logic                 do_tload,
  output logic                 do_clear,
  input  logic                 pending,
  input  logic                 switch_now,
  input  logic                 guard_sticky,
  input  logic                 late_sticky,
  input  logic [TERM_BITS-1:0] count,
  input  logic [TERM_BITS-1:0] epoch_count
);

  // ==========================================================================
  // hclk side
  // ==========================================================================

  typedef enum logic [1:0] {
    HS_IDLE,
    HS_REQUEST,
    HS_RETURN,
    HS_QUEUED
  } hs_state_t;

  hs_state_t           hs_state;
  logic                req;
  logic [CMD_BITS-1:0] cmd_q;
  logic                ack_seen;
  logic                srst_seen_n;
  logic                srst_seen;
  logic                ack;
  logic                result_q;

  // --------------------------------------------------------------------------
  // Synchronizers into hclk
  // --------------------------------------------------------------------------

  // These have no reset, so a fabric reset neither shows a false SRST or
  // PENDING nor hides an acknowledge that is still high.
  dtu_sync #(.RESET(1'b0)) u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_seen)
  );

  dtu_sync #(.RESET(1'b0)) u_srst_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (srst_hclk_n),
    .q     (srst_seen_n)
  );

  dtu_sync #(.RESET(1'b0)) u_pending_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (pending),
    .q     (st_pending)
  );

  dtu_sync #(.RESET(1'b0)) u_guard_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (guard_sticky),
    .q     (st_guard)
  );

  dtu_sync #(.RESET(1'b0)) u_late_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (late_sticky),
    .q     (st_late)
  );

  assign srst_seen = ~srst_seen_n;
  assign st_srst   = srst_seen;

  // --------------------------------------------------------------------------
  // Request, acknowledge and abort
  // --------------------------------------------------------------------------

  // Out of reset the acknowledge may still be high from an interrupted
  // command, so the sequencer starts by waiting for it to fall.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hs_state    <= HS_RETURN;
      req         <= 1'b0;
      cmd_q       <= '0;
      cmd_done    <= 1'b0;
      cmd_ok      <= 1'b0;
      cmd_aborted <= 1'b0;
    end else begin
      cmd_done    <= 1'b0;
      cmd_ok      <= 1'b0;
      cmd_aborted <= 1'b0;
      if (cmd_start && hs_state != HS_REQUEST) begin
        cmd_q <= cmd_bits;
      end

      case (hs_state)
        HS_IDLE: begin
          if (cmd_start) begin
            req      <= 1'b1;
            hs_state <= HS_REQUEST;
          end
        end
        HS_REQUEST: begin
          if (ack_seen) begin
            req      <= 1'b0;
            cmd_done <= 1'b1;
            cmd_ok   <= result_q;
            hs_state <= HS_RETURN;
          end else if (srst_seen) begin
            req         <= 1'b0;
            cmd_done    <= 1'b1;
            cmd_aborted <= 1'b1;
            hs_state    <= HS_RETURN;
          end
        end
        HS_RETURN: begin
          if (!ack_seen && cmd_start) begin
            req      <= 1'b1;
            hs_state <= HS_REQUEST;
          end else if (!ack_seen) begin
            hs_state <= HS_IDLE;
          end else if (cmd_start) begin
            hs_state <= HS_QUEUED;
          end
        end
        HS_QUEUED: begin
          // Refused before the request is raised, so LOST stays clear
          if (srst_seen) begin
            cmd_done <= 1'b1;
            hs_state <= HS_RETURN;
          end else if (!ack_seen) begin
            req      <= 1'b1;
            hs_state <= HS_REQUEST;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot counts
  // --------------------------------------------------------------------------

  logic snap_load;
  logic snap_clk;
  logic [TERM_BITS-1:0] hold_count;
  logic [TERM_BITS-1:0] hold_epoch;

  assign snap_load = (hs_state == HS_REQUEST) & ack_seen & result_q & cmd_q[CMD_SNAPSHOT];

  dtu_clock_gate u_snap_gate (
    .clk     (hclk),
    .enable  (snap_load),
    .scan_en (scan_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk or negedge hresetn) begin
    if (!hresetn) begin
      snap_count <= '0;
      snap_epoch <= '0;
    end else begin
      snap_count <= hold_count;
      snap_epoch <= hold_epoch;
    end
  end

  // ==========================================================================
  // clk side
  // ==========================================================================

  logic req_seen;
  logic req_last;
  logic act;
  logic pending_after;
  logic result;
  logic accept;

  // The request synchronizer has no reset, and req_last leaves reset high.
  // The detector therefore arms only once it has seen the request low, and a
  // request held across rst_n never acts.
  dtu_sync #(.RESET(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_seen)
  );

  // Command result at the action slot
  assign act           = req_seen & ~req_last;
  assign pending_after = pending & ~switch_now;
  assign result        = ~(cmd_q[CMD_SEGMENT] & pending_after) & ~(cmd_q[CMD_CANCEL] & ~pending_after);
  assign accept        = act & result;

  assign do_segment  = accept & cmd_q[CMD_SEGMENT];
  assign do_cancel   = accept & cmd_q[CMD_CANCEL];
  assign do_tload    = accept & cmd_q[CMD_TIMELOAD];
  assign do_clear    = accept & cmd_q[CMD_CLEAR];

  // Acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_last <= 1'b1;
      ack      <= 1'b0;
    end else begin
      req_last <= req_seen;
      ack      <= req_seen & (ack | act);
    end
  end

  // The result and the held counts have no reset. An acknowledge that the
  // hclk side has already caught when rst_n falls must still come with the
  // result and counts of the command that acted.
  always_ff @(posedge clk) begin
    if (act) begin
      result_q <= result;
    end
  end

  // Counts held for the hclk side
  logic hold_clk;

  dtu_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (accept & cmd_q[CMD_SNAPSHOT]),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_count <= count;
    hold_epoch <= epoch_count;
  end

endmodule
