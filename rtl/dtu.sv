// ===========================================================================
// dtu.sv: station delay and fringe-rotation unit, top level
// ===========================================================================

module dtu
  import dtu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_epoch,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_invalid,
  output logic        out_epoch,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic rst_clk_n;
  logic srst_hclk_n;

  dtu_reset_sync u_rst_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_clk_n)
  );

  // Sample-domain reset as seen by the AHB side
  dtu_reset_sync u_rst_srst (
    .clk       (hclk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (srst_hclk_n)
  );

  // ------------------------------------------------------------------------
  // Pipeline clock
  // ------------------------------------------------------------------------

  // The pipeline registers after the input stage and the gates of their
  // stages run on a clock that stops while no valid word is in flight. In
  // idle only the model, the time base, the write pointer, the stretch list
  // and the input stage's gate are clocked, so the tree behind this gate
  // stops at the root. Its enable holds registered flags only.
  logic        rd_valid;
  logic        in_valid;
  logic [11:3] pipe_valid;
  logic        pipe_busy;
  logic        pipe_clk;

  assign pipe_busy = in_valid | rd_valid | (|pipe_valid);

  dtu_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_busy),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // ------------------------------------------------------------------------
  // Control: AHB slave, crossings, time base, model, lanes
  // ------------------------------------------------------------------------

  logic [8*TERM_BITS-1:0] stage_set;
  logic [TERM_BITS-1:0]   stage_switch;
  logic [TERM_BITS-1:0]   stage_tload;
  logic                   cmd_start;
  logic [CMD_BITS-1:0]    cmd_bits;
  logic                   cmd_done;
  logic                   cmd_ok;
  logic                   cmd_aborted;
  logic                   hs_busy;
  logic                   st_pending;
  logic                   st_guard;
  logic                   st_late;
  logic                   st_srst;
  logic [TERM_BITS-1:0]   snap_count;
  logic [TERM_BITS-1:0]   snap_epoch;

  dtu_ahb u_ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .scan_en      (scan_en),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hmastlock    (hmastlock),
    .hready       (hready),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .stage_set    (stage_set),
    .stage_switch (stage_switch),
    .stage_tload  (stage_tload),
    .cmd_start    (cmd_start),
    .cmd_bits     (cmd_bits),
    .cmd_done     (cmd_done),
    .cmd_ok       (cmd_ok),
    .cmd_aborted  (cmd_aborted),
    .hs_busy      (hs_busy),
    .st_pending   (st_pending),
    .st_guard     (st_guard),
    .st_late      (st_late),
    .st_srst      (st_srst),
    .snap_count   (snap_count),
    .snap_epoch   (snap_epoch)
  );

  logic                 do_segment;
  logic                 do_cancel;
  logic                 do_tload;
  logic                 do_clear;
  logic                 pending;
  logic                 switch_now;
  logic                 guard_sticky;
  logic                 late_sticky;
  logic [TERM_BITS-1:0] count;
  logic [TERM_BITS-1:0] epoch_count;

  dtu_cdc u_cdc (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .srst_hclk_n  (srst_hclk_n),
    .scan_en      (scan_en),
    .cmd_start    (cmd_start),
    .cmd_bits     (cmd_bits),
    .cmd_done     (cmd_done),
    .cmd_ok       (cmd_ok),
    .cmd_aborted  (cmd_aborted),
    .hs_busy      (hs_busy),
    .st_pending   (st_pending),
    .st_guard     (st_guard),
    .st_late      (st_late),
    .st_srst      (st_srst),
    .snap_count   (snap_count),
    .snap_epoch   (snap_epoch),
    .do_segment   (do_segment),
    .do_cancel    (do_cancel),
    .do_tload     (do_tload),
    .do_clear     (do_clear),
    .pending      (pending),
    .switch_now   (switch_now),
    .guard_sticky (guard_sticky),
    .late_sticky  (late_sticky),
    .count        (count),
    .epoch_count  (epoch_count)
  );

  dtu_timebase u_timebase (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .scan_en     (scan_en),
    .smp_valid   (smp_valid),
    .smp_epoch   (smp_epoch),
    .do_tload    (do_tload),
    .stage_tload (stage_tload),
    .count       (count),
    .epoch_count (epoch_count)
  );

  logic [DW_BITS-1:0]   dw_next;
  logic                 below_next;
  logic                 above_next;
  logic [TERM_BITS-1:0] dly_p;
  logic [TERM_BITS-1:0] dly_d1;
  logic [TERM_BITS-1:0] phs_f;
  logic [TERM_BITS-1:0] phs_g1;

  dtu_model u_model (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .scan_en      (scan_en),
    .count        (count),
    .stage_set    (stage_set),
    .stage_switch (stage_switch),
    .do_segment   (do_segment),
    .do_cancel    (do_cancel),
    .do_clear     (do_clear),
    .pending      (pending),
    .switch_now   (switch_now),
    .late_sticky  (late_sticky),
    .dw_next      (dw_next),
    .below_next   (below_next),
    .above_next   (above_next),
    .dly_p        (dly_p),
    .dly_d1       (dly_d1),
    .phs_f        (phs_f),
    .phs_g1       (phs_g1)
  );

  logic [LANES*OFF_BITS-1:0]  lane_off;
  logic [LANES*FRAC_BITS-1:0] lane_frac;
  logic [LANES*NCO_BITS-1:0]  lane_nco;

  dtu_lanes u_lanes (
    .clk       (pipe_clk),
    .rst_n     (rst_clk_n),
    .scan_en   (scan_en),
    .enable    (rd_valid),
    .in_valid  (in_valid),
    .dly_p     (dly_p),
    .dly_d1    (dly_d1),
    .phs_f     (phs_f),
    .phs_g1    (phs_g1),
    .lane_off  (lane_off),
    .lane_frac (lane_frac),
    .lane_nco  (lane_nco)
  );

  // ------------------------------------------------------------------------
  // Write side and read addressing
  // ------------------------------------------------------------------------

  logic                 in_epoch;
  logic [SLOT_BITS-1:0] wr_ptr;
  logic [BANKS-1:0]     wr_csb;
  logic [ROW_BITS-1:0]  wr_row;
`ifdef DTU_SRAM_2K
  logic [3:0]           wr_mask;
`endif
`ifdef DTU_SRAM_2K
  logic [BANKS*WORD_BITS-1:0] wr_data;
`else
  logic [WORD_BITS-1:0] wr_data;
`endif
  logic [SLOT_BITS-1:0] win_base;
  logic                 win_invalid;

  dtu_write u_write (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_epoch   (smp_epoch),
    .in_valid    (in_valid),
    .in_epoch    (in_epoch),
    .wr_ptr      (wr_ptr),
    .wr_csb      (wr_csb),
    .wr_row      (wr_row),
`ifdef DTU_SRAM_2K
    .wr_mask     (wr_mask),
`endif
    .wr_data     (wr_data),
    .win_base    (win_base),
    .win_invalid (win_invalid)
  );

  logic [BANKS-1:0]          rd_csb;
  logic [BANKS*ROW_BITS-1:0] rd_row;
  logic                      a3_valid;
  logic                      a3_epoch;
  logic                      a3_invalid;
  logic [ROT_BITS-1:0]       a3_rot;

  dtu_addr u_addr (
    .clk          (clk),
    .pipe_clk     (pipe_clk),
    .rst_n        (rst_clk_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .dw_next      (dw_next),
    .below_next   (below_next),
    .above_next   (above_next),
    .in_valid     (in_valid),
    .in_epoch     (in_epoch),
    .wr_ptr       (wr_ptr),
    .win_base     (win_base),
    .win_invalid  (win_invalid),
    .do_clear     (do_clear),
    .guard_sticky (guard_sticky),
    .rd_csb       (rd_csb),
    .rd_row       (rd_row),
    .rd_valid     (rd_valid),
    .a3_valid     (a3_valid),
    .a3_epoch     (a3_epoch),
    .a3_invalid   (a3_invalid),
    .a3_rot       (a3_rot)
  );

  // ------------------------------------------------------------------------
  // Delay buffer
  // ------------------------------------------------------------------------

`ifndef DTU_SRAM_2K
  // SRAM clocks run while a word is written (E2) or read (E3)
  logic sram_clk;

  dtu_clock_gate u_sram_gate (
    .clk     (pipe_clk),
    .enable  (in_valid | rd_valid),
    .scan_en (scan_en),
    .gclk    (sram_clk)
  );
`endif

  logic [BANKS*BANK_BITS-1:0] cap_data;

`ifdef DTU_SRAM_2K
  // Only the two banks that were read capture their data
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic cap_en;

    assign cap_en = a3_valid & ((a3_rot[2:1] == 2'(b)) | (a3_rot[2:1] + 2'd1 == 2'(b)));

    dtu_bank_2k u_bank (
      .clk      (pipe_clk),
      .scan_en  (scan_en),
      .wr_csb   (wr_csb[b]),
      .wr_mask  (wr_mask),
      .wr_row   (wr_row),
      .wr_data  (wr_data[b*WORD_BITS +: WORD_BITS]),
      .rd_csb   (rd_csb[b]),
      .rd_row   (rd_row[b*ROW_BITS +: ROW_BITS]),
      .cap_en   (cap_en),
      .cap_data (cap_data[b*BANK_BITS +: BANK_BITS])
    );
  end
`else
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    dtu_bank u_bank (
      .clk      (pipe_clk),
      .sram_clk (sram_clk),
      .scan_en  (scan_en),
      .wr_csb   (wr_csb[b]),
      .wr_row   (wr_row),
      .wr_data  (wr_data),
      .rd_csb   (rd_csb[b]),
      .rd_row   (rd_row[b*ROW_BITS +: ROW_BITS]),
      .cap_en   (a3_valid),
      .cap_data (cap_data[b*WORD_BITS +: WORD_BITS])
    );
  end
`endif

  // ------------------------------------------------------------------------
  // Align, interpolate, rotate, output
  // ------------------------------------------------------------------------

  logic [LANES*WORD_BITS-1:0] lane_win;
  logic [LANES*FRAC_BITS-1:0] lane_frac5;

  dtu_align u_align (
    .clk        (pipe_clk),
    .rst_n      (rst_clk_n),
    .scan_en    (scan_en),
    .pipe_valid (pipe_valid),
    .cap_data   (cap_data),
    .rot        (a3_rot),
    .lane_off   (lane_off),
    .lane_frac  (lane_frac),
    .lane_win   (lane_win),
    .lane_frac5 (lane_frac5)
  );

  logic [LANES*8-1:0] fir_y;
  logic [LANES*8-1:0] rot_sin;
  logic [LANES*8-1:0] rot_cos;
  logic [LANES*8-1:0] lane_iq;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dtu_fir_lane u_fir (
      .clk        (pipe_clk),
      .scan_en    (scan_en),
      .pipe_valid (pipe_valid),
      .samples    (lane_win[l*WORD_BITS +: WORD_BITS]),
      .frac       (lane_frac5[l*FRAC_BITS +: FRAC_BITS]),
      .y          (fir_y[l*8 +: 8])
    );

    dtu_sincos u_sincos (
      .clk        (pipe_clk),
      .scan_en    (scan_en),
      .pipe_valid (pipe_valid),
      .nco        (lane_nco[l*NCO_BITS +: NCO_BITS]),
      .sin_out    (rot_sin[l*8 +: 8]),
      .cos_out    (rot_cos[l*8 +: 8])
    );

    dtu_rot_lane u_rot (
      .clk        (pipe_clk),
      .scan_en    (scan_en),
      .pipe_valid (pipe_valid),
      .y          (fir_y[l*8 +: 8]),
      .sin_in     (rot_sin[l*8 +: 8]),
      .cos_in     (rot_cos[l*8 +: 8]),
      .iq         (lane_iq[l*8 +: 8])
    );
  end

  dtu_out u_out (
    .clk         (pipe_clk),
    .rst_n       (rst_clk_n),
    .scan_en     (scan_en),
    .a3_valid    (a3_valid),
    .a3_epoch    (a3_epoch),
    .a3_invalid  (a3_invalid),
    .lane_iq     (lane_iq),
    .pipe_valid  (pipe_valid),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_invalid (out_invalid),
    .out_epoch   (out_epoch)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
