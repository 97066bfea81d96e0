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
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 cmd_start,
  input  logic [CMD_BITS-1:0]  cmd_bits,
  output logic                 cmd_done,
  output logic                 cmd_ok,
  output logic                 cmd_aborted,
  output logic                 hs_busy,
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

  // Every step that hs_free decides changes one bit of the code. A
  // sample-domain reset clears hs_free out of step with hclk, and a bit
  // that settles late then leaves the sequencer in one of the two states.
  typedef enum logic [1:0] {
    HS_IDLE   = 2'b00,
    HS_QUEUED = 2'b01,
    HS_RAISE  = 2'b11,
    HS_WAIT   = 2'b10
  } hs_state_t;

  hs_state_t           hs_state;
  logic                req;
  logic                req_rst_n;
  logic                hs_free;
  logic [CMD_BITS-1:0] cmd_q;
  logic [CMD_BITS-1:0] cmd_word;
  logic                ack_seen;
  logic                ready;
  logic                ready_seen;
  logic                srst_seen_n;
  logic                srst_seen;
  logic                ack;
  logic                result_q;
  logic                capture;
  logic                raise;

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

  dtu_sync #(.RESET(1'b0)) u_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ready),
    .q     (ready_seen)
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
  // Request
  // --------------------------------------------------------------------------

  // The request belongs to the handshake, not to the bus, so hresetn leaves
  // it alone and a cut handshake still returns to zero. A sample-domain
  // reset clears it at once, as it clears the clk side. Its release comes
  // two hclk edges after SRST's release into the sequencer has begun, so
  // the sequencer has seen SRST before a request can rise again, and never
  // aborts a request that the clk side can still take.
  dtu_reset_sync u_rst_req (
    .clk       (hclk),
    .rst_in_n  (srst_hclk_n),
    .test_mode (test_mode),
    .rst_out_n (req_rst_n)
  );

  assign raise = hs_state == HS_RAISE && !srst_seen;

  always_ff @(posedge hclk or negedge req_rst_n) begin
    if (!req_rst_n) begin
      req     <= 1'b0;
      hs_free <= 1'b0;
    end else begin
      if (ack_seen) begin
        req <= 1'b0;
      end else if (raise) begin
        req <= 1'b1;
      end
      hs_free <= !req && !ack_seen && ready_seen;
    end
  end

  // Staging writes wait while a request that hresetn cut is still high
  always_ff @(posedge hclk) begin
    hs_busy <= req;
  end

  // --------------------------------------------------------------------------
  // Command word
  // --------------------------------------------------------------------------

  // The word is taken one edge before the request rises and has no reset,
  // so the clk side never decodes a word that a reset is clearing. The bus
  // copy holds a command that waits for the previous handshake.
  assign capture = (hs_state == HS_IDLE && cmd_start && hs_free) ||
                   (hs_state == HS_QUEUED && !srst_seen && hs_free);

  always_ff @(posedge hclk) begin
    if (cmd_start) begin
      cmd_word <= cmd_bits;
    end
    if (capture) begin
      cmd_q <= hs_state == HS_IDLE ? cmd_bits : cmd_word;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hs_state <= HS_IDLE;
    end else begin
      case (hs_state)
        HS_IDLE: begin
          if (capture) begin
            hs_state <= HS_RAISE;
          end else if (cmd_start) begin
            hs_state <= HS_QUEUED;
          end
        end
        HS_QUEUED: begin
          if (srst_seen) begin
            hs_state <= HS_IDLE;
          end else if (capture) begin
            hs_state <= HS_RAISE;
          end
        end
        HS_RAISE: begin
          hs_state <= srst_seen ? HS_IDLE : HS_WAIT;
        end
        HS_WAIT: begin
          if (ack_seen || srst_seen) begin
            hs_state <= HS_IDLE;
          end
        end
      endcase
    end
  end

  // Answer to the bus, in the cycle that ends the sequencer's wait. A
  // command refused before its request is raised leaves LOST clear.
  assign cmd_done    = (hs_state == HS_WAIT && (ack_seen || srst_seen)) ||
                       ((hs_state == HS_QUEUED || hs_state == HS_RAISE) && srst_seen);
  assign cmd_ok      = hs_state == HS_WAIT && ack_seen && result_q;
  assign cmd_aborted = hs_state == HS_WAIT && !ack_seen && srst_seen;

  // --------------------------------------------------------------------------
  // Snapshot counts
  // --------------------------------------------------------------------------

  logic snap_load;
  logic snap_clk;
  logic [TERM_BITS-1:0] hold_count;
  logic [TERM_BITS-1:0] hold_epoch;

  assign snap_load = hs_state == HS_WAIT && ack_seen && result_q && cmd_q[CMD_SNAPSHOT];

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
  logic [1:0] settle;
  logic act;
  logic pending_after;
  logic result;
  logic accept;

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

  // The reset that clears this side also clears the request, but the clear
  // reaches the request synchronizer up to one sample period later, through
  // the crossing's wire, and a request that rose just before the reset may
  // arrive there after it. The detector therefore ignores the request for
  // three edges after the reset, then arms once it sees the request low, and
  // reports that it is ready. The hclk side raises no request before it has
  // seen ready, so no request is lost at any ratio of the clocks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle   <= '0;
      req_last <= 1'b1;
      ready    <= 1'b0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      req_last <= settle == 2'd3 ? req_seen : 1'b1;
      ready    <= ready | (settle == 2'd3 && !req_seen);
    end
  end

  // The acknowledge has no reset: it falls only when this side has seen the
  // request low, so the hclk side never meets a pulse cut short by rst_n.
  always_ff @(posedge clk) begin
    ack <= req_seen & (ack | act);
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
