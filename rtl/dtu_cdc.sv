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
  logic                go;
  logic                hs_free;
  logic [CMD_BITS-1:0] cmd_q;
  logic                ack_seen;
  logic                ready;
  logic                ready_seen;
  logic                srst_seen_n;
  logic                srst_seen;
  logic                ack;
  logic                result_q;
  logic                lost_q;
  logic                want;
  logic                capture;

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
  // Request and command word
  // --------------------------------------------------------------------------

  // The handshake registers have no asynchronous reset, so neither reset
  // can change them between two edges. SRST clears them at an hclk edge.
  // The bus side's decision to raise a request reaches them only through
  // go, which hresetn may catch in its setup window. go then has a whole
  // hclk cycle to settle before the request and the word follow it.
  assign want    = (hs_state == HS_IDLE && cmd_start) ||
                   (hs_state == HS_QUEUED && !srst_seen);
  assign capture = want && hs_free;

  always_ff @(posedge hclk) begin
    go <= capture;
    if (srst_seen || ack_seen) begin
      req <= 1'b0;
    end else if (go) begin
      req <= 1'b1;
    end
    hs_free <= !req && !go && !ack_seen && ready_seen && !srst_seen;
  end

  // Staging writes wait while a request that hresetn cut is still high
  always_ff @(posedge hclk) begin
    hs_busy <= req;
  end

  // The word follows the write data while the handshake is free, so it is
  // whole at the edge where go is set. A waiting COMMAND still drives its
  // word, because the bus holds the data phase.
  always_ff @(posedge hclk) begin
    if (hs_free && !go && !req) begin
      cmd_q <= cmd_bits;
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
  assign cmd_aborted = hs_state == HS_WAIT && (ack_seen ? lost_q : srst_seen);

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
  logic rst_look;
  logic rst_held;
  logic act_1;
  logic act_2;
  logic srst_back_n;
  logic srst_noted;

  dtu_sync #(.RESET(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_seen)
  );

  // SRST as the hclk side has seen it
  dtu_sync #(.RESET(1'b0)) u_srst_back (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (srst_seen_n),
    .q     (srst_back_n)
  );

  // Command result at the action slot. No command acts at an edge after
  // one where rst_look or rst_held shows the reset, so every action from the
  // fall of rst_n on falls at an edge where the sample domain is in reset
  // and is withdrawn.
  assign act           = req_seen & ~req_last & rst_look & rst_held;
  assign pending_after = pending & ~switch_now;
  assign result        = ~(cmd_q[CMD_SEGMENT] & pending_after) & ~(cmd_q[CMD_CANCEL] & ~pending_after);
  assign accept        = act & result;

  assign do_segment  = accept & cmd_q[CMD_SEGMENT];
  assign do_cancel   = accept & cmd_q[CMD_CANCEL];
  assign do_tload    = accept & cmd_q[CMD_TIMELOAD];
  assign do_clear    = accept & cmd_q[CMD_CLEAR];

  // Reset seen at clk edges. A reset that has cleared any register of the
  // sample domain by an edge has left its synchronizer before that edge, so
  // rst_look, timed from that synchronizer within one period, shows it at
  // the next edge. rst_held is its second stage.
  always_ff @(posedge clk) begin
    rst_look <= rst_n;
    rst_held <= rst_look;
  end

  // srst_noted: the hclk side has seen SRST since rst_look last showed the
  // reset. u_srst_back samples SRST one clk edge before req_seen samples the
  // request, and the hclk side raises no request while it sees SRST and
  // clears a raised one one edge after SRST appears, so once srst_noted is
  // set the detector never reads the rise of a request decided before the
  // hclk side saw the reset.
  always_ff @(posedge clk) begin
    if (!rst_look) begin
      srst_noted <= 1'b0;
    end else if (!srst_back_n) begin
      srst_noted <= 1'b1;
    end
  end

  // The detector is reset synchronously from rst_held, so the acknowledge
  // never takes a value from a register that the reset is clearing. It
  // ignores the request for three edges after the reset and until
  // srst_noted is set, then arms once it sees the request low, and reports
  // that it is ready. The hclk side raises no request before it has seen
  // ready, so no request is lost at any ratio of the clocks.
  always_ff @(posedge clk) begin
    if (!rst_held) begin
      settle   <= '0;
      req_last <= 1'b1;
      ready    <= 1'b0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      req_last <= settle == 2'd3 && srst_noted ? req_seen : 1'b1;
      ready    <= ready | (settle == 2'd3 && srst_noted && !req_seen);
    end
  end

  // The acknowledge has no reset: it falls only when this side has seen the
  // request low, so the hclk side never meets a pulse cut short by rst_n.
  always_ff @(posedge clk) begin
    ack <= req_seen & (ack | act);
  end

  // The result, the held counts and their validity have no reset. The
  // result and the counts taken at the action edge may come from registers
  // that a reset is clearing. Two edges later, if rst_held or rst_look
  // shows the reset at the action edge or the one after it, the result is
  // withdrawn and LOST reported instead, long before the hclk side reads
  // them on its synchronized acknowledge.
  always_ff @(posedge clk) begin
    act_1 <= act;
    act_2 <= act_1;
    if (act) begin
      result_q <= result;
      lost_q   <= 1'b0;
    end else if (act_2 && !(rst_held && rst_look)) begin
      result_q <= 1'b0;
      lost_q   <= 1'b1;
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
