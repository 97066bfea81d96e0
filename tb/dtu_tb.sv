// ===========================================================================
// dtu_tb.sv: self-checking top-level testbench of dtu
// ===========================================================================

`timescale 1ns/1ps

// ===========================================================================
// SRAM port records
// ===========================================================================

// Filled by the SRAM port probe in builds that bind it to the macros
package dtu_tb_sram_pkg;

  typedef struct {
    int          macro;
    bit          write;
    logic [9:0]  row;
    logic [7:0]  data;
    logic        web;
    logic        wmask;
    realtime     at;
  } access_t;

  int      macros = 0;
  access_t accesses [$];

  function automatic int attach();
    macros++;
    return macros - 1;
  endfunction

  function automatic void seen(int macro, bit write, logic [9:0] row, logic [7:0] data,
                               logic web, logic wmask);
    access_t a;
    a.macro = macro;
    a.write = write;
    a.row   = row;
    a.data  = data;
    a.web   = web;
    a.wmask = wmask;
    a.at    = $realtime;
    accesses.push_back(a);
  endfunction

endpackage

module dtu_tb;

  import dtu_ref_pkg::*;

  localparam real    HCLK_PERIOD  = 20.0;
  localparam longint NONE         = -(64'sd1 <<< 40);
  localparam longint NEVER        = 64'sd1 <<< 60;
  localparam int     LATENCY      = 11;
  localparam real    RESET_SETTLE = 3.0;
  localparam int     SRAM_MACROS  = 8;

  localparam int ST_PENDING = 0;
  localparam int ST_GUARD   = 1;
  localparam int ST_LATE    = 2;
  localparam int ST_LOST    = 3;
  localparam int ST_SRST    = 4;

  localparam logic [31:0] SEGMENT  = 32'd1 << CMD_SEGMENT;
  localparam logic [31:0] CANCEL   = 32'd1 << CMD_CANCEL;
  localparam logic [31:0] TIMELOAD = 32'd1 << CMD_TIMELOAD;
  localparam logic [31:0] SNAPSHOT = 32'd1 << CMD_SNAPSHOT;
  localparam logic [31:0] CLEAR    = 32'd1 << CMD_CLEAR;

  typedef logic [7:0][47:0] set_t;

  typedef struct {
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          other_waits;
    bit          done;
    bit          error;
    logic [31:0] rdata;
    int          waits;
  } xfer_t;

  typedef enum {CMD_NONE, CMD_REJECT, CMD_NOP, CMD_BLOCKED, CMD_MAYBE, CMD_SENT} cmd_kind_t;

  // ========================================================================
  // Pins
  // ========================================================================

  real   clk_period;
  string test;

  logic        clk       = 1'b0;
  logic        hclk      = 1'b0;
  logic        rst_n     = 1'b1;
  logic        hresetn   = 1'b1;
  logic [15:0] smp_data  = '0;
  logic        smp_valid = 1'b0;
  logic        smp_epoch = 1'b0;
  logic [63:0] out_data;
  logic        out_valid;
  logic        out_invalid;
  logic        out_epoch;
  logic        hsel      = 1'b0;
  logic [11:0] haddr     = '0;
  logic [1:0]  htrans    = 2'b00;
  logic        hwrite    = 1'b0;
  logic [2:0]  hsize     = 3'd2;
  logic [2:0]  hburst    = 3'd0;
  logic [3:0]  hprot     = 4'd3;
  logic        hmastlock = 1'b0;
  logic [31:0] hwdata    = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;

  // Another slave owns the data phase while other_phase is set
  logic        other_phase = 1'b0;
  logic        other_ready = 1'b1;
  wire         hready      = other_phase ? other_ready : hreadyout;

  // Values the bench asks for. The simulator does not wake logic on writes
  // made inside class methods, so a module process applies them to the pins.
  // Both resets start high so that power-up gives them a falling edge, which
  // edge-triggered reset models need.
  logic        req_rst_n       = 1'b1;
  logic        req_hresetn     = 1'b1;
  logic        req_hsel        = 1'b0;
  logic [11:0] req_haddr       = '0;
  logic [1:0]  req_htrans      = 2'b00;
  logic        req_hwrite      = 1'b0;
  logic [2:0]  req_hsize       = 3'd2;
  logic [2:0]  req_hburst      = 3'd0;
  logic [3:0]  req_hprot       = 4'd3;
  logic        req_hmastlock   = 1'b0;
  logic [31:0] req_hwdata      = '0;
  logic        req_other_phase = 1'b0;
  logic        req_other_ready = 1'b1;
  logic        req_test_mode   = 1'b0;
  event        apply_pins;

  always @(apply_pins) begin
    rst_n       = req_rst_n;
    hresetn     = req_hresetn;
    hsel        = req_hsel;
    haddr       = req_haddr;
    htrans      = req_htrans;
    hwrite      = req_hwrite;
    hsize       = req_hsize;
    hburst      = req_hburst;
    hprot       = req_hprot;
    hmastlock   = req_hmastlock;
    hwdata      = req_hwdata;
    other_phase = req_other_phase;
    other_ready = req_other_ready;
    test_mode   = req_test_mode;
  end

  // Edge counts
  longint  posedges       = 0;
  realtime last_hclk_rise = 0.0;
  int      hresetn_high   = 0;
  int      hresetn_low    = 0;

  realtime last_clk_rise  = 0.0;

  always @(posedge clk) posedges <= posedges + 1;
  always @(posedge clk) last_clk_rise = $realtime;

  always @(posedge hclk) begin
    last_hclk_rise = $realtime;
    hresetn_high  <= hresetn ? hresetn_high + 1 : 0;
    hresetn_low   <= hresetn ? 0 : hresetn_low + 1;
  end

  // ========================================================================
  // Clocks
  // ========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 12.5;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Asynchronous to clk, with a phase that differs from run to run
  initial begin
    #(3.3 + 1.7 * real'(test.len() % 5));
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ========================================================================
  // Device under test
  // ========================================================================

  dtu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_epoch   (smp_epoch),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_invalid (out_invalid),
    .out_epoch   (out_epoch),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hmastlock   (hmastlock),
    .hready      (hready),
    .hwdata      (hwdata),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ========================================================================
  // Bench
  // ========================================================================

  class dtu_tb_env;

    string        test;
    real          clk_period;
    dtu_ref_model model;
    dtu_ref_regs  regs;
    logic [31:0]  id_value;
    bit           id_known;

    // Results
    int     failures;
    int     word_failures;
    longint cycles;
    longint words_checked;
    longint data_checked;
    longint words_flagged;
    longint reads_checked;
    longint commands_done;
    longint watchdog_clocks;
    bit     finished;

    // Stimulus
    bit     stim_valid;
    longint gap_first [$];
    longint gap_last  [$];
    int     epoch_period;
    longint epoch_offset;
    longint epoch_extra [$];
    int     drop_percent;
    longint drop_first;
    longint drop_last;

    // Slots
    longint  slot0_edge;
    longint  taken_slot;
    bit      reset_pending;
    int      rst_events;
    realtime rst_change;
    realtime rst_fall;
    longint  rst_edge;
    longint  rst_slot0;
    logic [15:0] drive_data;
    bit      drive_valid;
    bit      drive_epoch;

    // Figures
    longint watch_slot;
    bit     watch_checked;
    longint flag_slot;
    longint flag_window;
    bit     window_flag [longint];
    bit     window_seen [longint];
    longint first_valid_edge;
    longint first_output_edge;
    realtime last_output_ns;
    bit     rate_window;
    longint rate_clocks;
    longint rate_words;
    bit     poly_check;
    real    worst_delay;
    real    worst_phase;

    // Bus
    xfer_t       bus_q [$];
    bit          dut_phase;
    bit          bus_release;
    bit          bus_aborted;
    int          cmd_taken;
    cmd_kind_t   cmd_kind;
    logic [31:0] cmd_word;
    int          cmd_rst_events;
    realtime     cmd_time;
    realtime     cmd_done_time;
    realtime     fabric_time;
    bit          cmd_spawned;
    bit          error_seen;
    int          status_span;
    int          cut_okay;
    int          cut_error;

    // SRAM ports, seen where the probe is bound
    bit          sram_required;
    bit          sram_seen;
    bit          sram_mapped;
    int          macro_pair [SRAM_MACROS];
    int          macro_half [SRAM_MACROS];
    longint      sram_writes;
    longint      sram_reads;
    longint      guard_reads [2];
    int          guard_entries [2];
    int          guard_exits [2];
    longint      last_read_slot;
    int          last_side;

    function new(string test, real clk_period);
      this.test       = test;
      this.clk_period = clk_period;
      id_known        = 0;
      failures        = 0;
      word_failures   = 0;
      cycles          = 0;
      words_checked   = 0;
      data_checked    = 0;
      words_flagged   = 0;
      reads_checked   = 0;
      commands_done   = 0;
      watchdog_clocks = 30000;
      finished        = 0;
      stim_valid      = 1;
      epoch_period    = 0;
      epoch_offset    = 0;
      drop_percent    = 0;
      drop_first      = 0;
      drop_last       = -1;
      slot0_edge      = NEVER;
      taken_slot      = NONE;
      reset_pending   = 0;
      rst_events      = 0;
      rst_change      = 0.0;
      rst_fall        = 0.0;
      rst_edge        = NONE;
      rst_slot0       = NEVER;
      drive_data      = '0;
      drive_valid     = 0;
      drive_epoch     = 0;
      first_valid_edge  = NEVER;
      first_output_edge = NEVER;
      last_output_ns    = 0;
      watch_slot      = NONE;
      watch_checked   = 0;
      flag_slot       = NONE;
      flag_window     = NONE;
      rate_window     = 0;
      rate_clocks     = 0;
      rate_words      = 0;
      poly_check      = 0;
      worst_delay     = 0.0;
      worst_phase     = 0.0;
      dut_phase       = 0;
      bus_release     = 0;
      bus_aborted     = 0;
      cmd_taken       = 0;
      cmd_kind        = CMD_NONE;
      cmd_word        = '0;
      cmd_rst_events  = 0;
      cmd_time        = 0.0;
      cmd_done_time   = -1000.0;
      fabric_time     = -1000.0;
      cmd_spawned     = 0;
      error_seen      = 0;
      status_span     = int'($ceil(5.0 * HCLK_PERIOD / clk_period)) + 2;
      cut_okay        = 0;
      cut_error       = 0;
      sram_required   = $test$plusargs("sram_check");
      sram_seen       = 0;
      sram_mapped     = 0;
      foreach (macro_pair[j]) begin
        macro_pair[j] = -1;
        macro_half[j] = -1;
      end
      sram_writes     = 0;
      sram_reads      = 0;
      guard_reads     = '{0, 0};
      guard_entries   = '{0, 0};
      guard_exits     = '{0, 0};
      last_read_slot  = NONE;
      last_side       = 0;
      regs            = new();
      model           = null;
    endfunction

    // Output mismatches tend to come in runs, so fewer of them are printed
    function void fail(string message, bit word = 0);
      failures++;
      if (word) word_failures++;
      if ((word && word_failures <= 20) || (!word && failures - word_failures <= 60))
        $display("BENCH FAIL %s t=%0.1fns: %s", test, $realtime, message);
    endfunction

    // ======================================================================
    // Sample stream
    // ======================================================================

    function void stimulus(longint s, output bit v, output bit e, output logic [15:0] d);
      d = 16'($urandom);
      if (s < 0) begin
        // The two edges after reset ignore smp_*: make them conspicuous
        v = 1;
        e = 1;
        return;
      end
      v = stim_valid;
      foreach (gap_first[i])
        if (s >= gap_first[i] && s <= gap_last[i]) v = 0;
      if (s >= drop_first && s <= drop_last && int'($urandom % 100) < drop_percent) v = 0;
      e = 0;
      if (epoch_period > 0 && s >= epoch_offset && (s - epoch_offset) % epoch_period == 0) e = 1;
      foreach (epoch_extra[i])
        if (epoch_extra[i] == s) e = 1;
      if (!v) e = 1'($urandom);
    endfunction

    function void expect_quiet(string why);
      if (out_valid !== 1'b0 || out_invalid !== 1'b0 || out_epoch !== 1'b0 ||
          out_data !== '0)
        fail($sformatf("%s: out_valid/invalid/epoch %b%b%b data %h, expected all 0", why,
                       out_valid, out_invalid, out_epoch, out_data), 1);
    endfunction

    function void compare_output(longint m);
      string  why;
      bit     was_checked, was_flagged;
      longint window;
      if ($isunknown({out_valid, out_invalid, out_epoch, out_data})) begin
        fail($sformatf("slot %0d: unknown output %b%b%b %h", m, out_valid, out_invalid,
                       out_epoch, out_data));
        return;
      end
      why = model.check(m, out_valid, out_invalid, out_epoch, out_data,
                        was_checked, was_flagged);
      words_checked++;
      if (was_checked) data_checked++;
      if (was_checked && m == watch_slot) watch_checked = 1;
      window = model.branches[0].ring[m % RING].window;
      if (was_flagged && m == flag_slot) flag_window = window;
      if (window_flag.exists(window) && (window_flag[window] ? was_flagged : was_checked))
        window_seen[window] = 1;
      if (was_flagged) words_flagged++;
      if (why != "") fail($sformatf("slot %0d: %s", m, why), 1);
    endfunction

    // Kept terms against the exact cubic of the segment, six times over
    function void check_polynomial(dtu_ref_state b);
      logic signed [255:0] n, exact, held, span, diff;
      logic signed [255:0] p0, d1, d2, d3, f0, g1, g2, g3;
      real error;
      n  = 256'(b.slot - b.segment_slot);
      p0 = 256'(b.segment_set[0]);
      d1 = 256'($signed(b.segment_set[1]));
      d2 = 256'($signed(b.segment_set[2]));
      d3 = 256'($signed(b.segment_set[3]));
      f0 = 256'(b.segment_set[4]);
      g1 = 256'($signed(b.segment_set[5]));
      g2 = 256'($signed(b.segment_set[6]));
      g3 = 256'($signed(b.segment_set[7]));

      // Delay in units of 2^-96 sample
      exact = 6 * (p0 <<< 64) + 6 * n * (d1 <<< 44) + 3 * n * (n - 1) * (d2 <<< 28)
            + n * (n - 1) * (n - 2) * d3;
      held  = 6 * (256'(b.p) <<< 57);
      span  = 256'sd6 <<< 112;
      diff  = (held - exact) % span;
      if (diff < 0) diff += span;
      if (diff > span / 2) diff = span - diff;
      error = real'(diff) / real'(256'sd6 <<< 96);
      if (error > worst_delay) worst_delay = error;
      if (error >= 1.0 / 64.0)
        fail($sformatf("slot %0d: model delay off the polynomial by %g sample", b.slot, error));

      // Phase in units of 2^-100 turn
      exact = 6 * (f0 <<< 52) + 6 * n * (g1 <<< 52) + 3 * n * (n - 1) * (g2 <<< 24)
            + n * (n - 1) * (n - 2) * g3;
      held  = 6 * (256'(b.f) <<< 52);
      span  = 256'sd6 <<< 100;
      diff  = (held - exact) % span;
      if (diff < 0) diff += span;
      if (diff > span / 2) diff = span - diff;
      error = real'(diff) / real'(span);
      if (error > worst_phase) worst_phase = error;
      if (error >= 1.0 / 512.0)
        fail($sformatf("slot %0d: model phase off the polynomial by %g turn", b.slot, error));
    endfunction

    // ======================================================================
    // SRAM ports
    // ======================================================================

    // Guard side of a slot: 0 inside the bounds, 1 below, 2 above
    function int guard_side(result_t r);
      if (!r.guard) return 0;
      return r.delay < 16 * D_MIN ? 1 : 2;
    endfunction

    // Port 0 at E2 of slot w. A macro's bank pair and half are learnt from
    // its first write, and every later write must agree with them.
    function void check_write(dtu_tb_sram_pkg::access_t a, longint w);
      logic [15:0] word;
      int          pair;
      if (w < 0 || !model.history.valid_at(w)) begin
        fail($sformatf("SRAM %0d written at the edge of slot %0d, which carries no valid word (Specification 6.1)",
                       a.macro, w));
        return;
      end
      word = model.history.data_at(w);
      pair = int'(w & 3);
      if (a.web !== 1'b0 || a.wmask !== 1'b1)
        fail($sformatf("SRAM %0d port 0 at slot %0d: web0 %b wmask0 %b, expected a write", a.macro, w,
                       a.web, a.wmask));
      if (a.row !== 10'(w >>> 2))
        fail($sformatf("SRAM %0d: slot %0d written at row %0d, expected %0d (Specification 6.1)", a.macro, w,
                       a.row, 10'(w >>> 2)));
      if (macro_pair[a.macro] < 0) macro_pair[a.macro] = pair;
      if (macro_half[a.macro] < 0 && word[7:0] != word[15:8]) begin
        if (a.data === word[7:0]) macro_half[a.macro] = 0;
        else if (a.data === word[15:8]) macro_half[a.macro] = 1;
        else fail($sformatf("SRAM %0d: slot %0d written with %h, which is neither half of %h", a.macro, w,
                            a.data, word));
      end
      if (macro_pair[a.macro] != pair)
        fail($sformatf("SRAM %0d of bank pair %0d written with slot %0d (Specification 6.1)", a.macro,
                       macro_pair[a.macro], w));
      else if (macro_half[a.macro] >= 0 && a.data !== word[8 * macro_half[a.macro] +: 8])
        fail($sformatf("SRAM %0d: slot %0d written with %h, expected %h", a.macro, w, a.data,
                       word[8 * macro_half[a.macro] +: 8]));
      sram_writes++;
    endfunction

    // Rows of window W: pair b reads row (W >> 2) + (b < W mod 4), and pair
    // (W + 3) mod 4 is not read
    function string read_mismatch(longint window, bit read_seen [SRAM_MACROS],
                                  logic [9:0] read_row [SRAM_MACROS]);
      int o    = int'(window & 3);
      int idle = (o + 3) & 3;
      for (int j = 0; j < SRAM_MACROS; j++) begin
        int         pair = macro_pair[j];
        logic [9:0] row  = 10'((window >>> 2) + (pair < o ? 1 : 0));
        if (pair == idle && read_seen[j])
          return $sformatf("SRAM %0d of idle pair %0d read at row %0d", j, pair, read_row[j]);
        if (pair != idle && !read_seen[j])
          return $sformatf("SRAM %0d of pair %0d not read", j, pair);
        if (pair != idle && read_row[j] !== row)
          return $sformatf("SRAM %0d of pair %0d read row %0d, expected %0d", j, pair, read_row[j], row);
      end
      return "";
    endfunction

    // Port 1 at E3 of slot r, against the window that each branch reads
    function void check_reads(longint r, bit read_seen [SRAM_MACROS], logic [9:0] read_row [SRAM_MACROS]);
      dtu_ref_state keep [$];
      string        why = $sformatf("model holds no result for slot %0d", r);
      int           side;
      foreach (model.branches[i]) begin
        result_t res = model.branches[i].ring[r % RING];
        string   s;
        if (res.slot != r) continue;
        s = read_mismatch(res.window, read_seen, read_row);
        if (s == "") keep.push_back(model.branches[i]);
        else if (keep.size() == 0)
          why = $sformatf("slot %0d: %s for W = %0d (Specification 6.2, Interface 4.3) %s", r, s,
                          res.window, model.describe(res));
      end
      if (keep.size() == 0) begin
        fail(why);
        return;
      end
      model.branches = keep;
      sram_reads++;

      // Entries and exits between consecutive valid slots
      side = guard_side(keep[0].ring[r % RING]);
      if (side != 0) guard_reads[side - 1]++;
      if (r == last_read_slot + 1 && side != last_side) begin
        if (side != 0) guard_entries[side - 1]++;
        if (last_side != 0) guard_exits[last_side - 1]++;
      end
      last_read_slot = r;
      last_side      = side;
    endfunction

    // Accesses made at the last rising edge: writes of the slot taken one
    // edge before it, reads of the slot taken two edges before it
    function void check_sram();
      dtu_tb_sram_pkg::access_t seen [$];
      longint     w, r;
      int         writes;
      bit         read_seen [SRAM_MACROS];
      logic [9:0] read_row [SRAM_MACROS];

      seen = dtu_tb_sram_pkg::accesses;
      dtu_tb_sram_pkg::accesses.delete();
      if (dtu_tb_sram_pkg::macros == 0) return;
      if (!sram_seen) begin
        sram_seen = 1;
        if (dtu_tb_sram_pkg::macros != SRAM_MACROS)
          fail($sformatf("the probe found %0d SRAM macros, expected %0d", dtu_tb_sram_pkg::macros, SRAM_MACROS));
      end
      if (!req_rst_n || reset_pending || taken_slot == NONE) return;

      w      = taken_slot - 1;
      r      = taken_slot - 2;
      writes = 0;
      foreach (read_seen[j]) begin
        read_seen[j] = 0;
        read_row[j]  = '0;
      end
      foreach (seen[i]) begin
        if (seen[i].macro >= SRAM_MACROS) continue;
        if (seen[i].at != last_clk_rise) begin
          fail($sformatf("SRAM %0d accessed at %0.3f ns, off the rising edge of clk", seen[i].macro, seen[i].at));
          continue;
        end
        if (seen[i].write) begin
          check_write(seen[i], w);
          writes++;
        end else begin
          read_seen[seen[i].macro] = 1;
          read_row[seen[i].macro]  = seen[i].row;
        end
      end

      if (!sram_mapped) begin
        bit taken [4][2];
        sram_mapped = 1;
        foreach (macro_pair[j]) if (macro_pair[j] < 0 || macro_half[j] < 0) sram_mapped = 0;
        if (!sram_mapped) return;
        foreach (macro_pair[j]) begin
          if (taken[macro_pair[j]][macro_half[j]])
            fail($sformatf("SRAM %0d holds the same half of bank pair %0d as another", j, macro_pair[j]));
          taken[macro_pair[j]][macro_half[j]] = 1;
        end
      end
      if (w >= 0 && model.history.valid_at(w) && writes != 2)
        fail($sformatf("slot %0d written to %0d SRAMs, expected the 2 of bank pair %0d", w, writes, w & 3));
      if (r >= 0 && model.history.valid_at(r)) check_reads(r, read_seen, read_row);
    endfunction

    function void sram_summary();
      if (dtu_tb_sram_pkg::macros == 0) begin
        $display("dtu_tb: SRAM ports not checked, no probe in this build");
        if (sram_required) fail("+sram_check asks for the SRAM port checks, but no probe is bound");
        return;
      end
      if (!sram_mapped) fail("the bank pair of every SRAM was never learnt, so no read was checked");
      $display("dtu_tb: SRAM ports: %0d writes, %0d slots of reads checked; in guard events %0d below, %0d above; entries %0d/%0d, exits %0d/%0d",
               sram_writes, sram_reads, guard_reads[0], guard_reads[1], guard_entries[0], guard_entries[1],
               guard_exits[0], guard_exits[1]);
    endfunction

    // Runs at every falling edge of clk; the module drives the word it leaves
    function void stream_step();
      longint      k = posedges;
      longint      next;
      bit          v, e;
      logic [15:0] d;

      cycles++;
      if (req_rst_n && k >= slot0_edge - 2) taken_slot = k - slot0_edge;
      else taken_slot = NONE;

      // The output registered at edge k belongs to the slot taken ten edges
      // before. A netlist needs a few ns to clear the outputs once rst_n falls.
      if (!req_rst_n) begin
        if ($realtime - rst_fall >= RESET_SETTLE) expect_quiet("sample reset");
      end
      else if (taken_slot == NONE || taken_slot < LATENCY - 1) expect_quiet("pipeline empty after reset");
      else compare_output(taken_slot - (LATENCY - 1));
      if (req_rst_n && out_valid === 1'b1 && first_output_edge == NEVER) first_output_edge = k;
      if (out_valid === 1'b1) last_output_ns = $realtime;
      if (rate_window) begin
        rate_clocks++;
        if (out_valid === 1'b1) rate_words++;
      end
      check_sram();

      if (reset_pending && !req_rst_n) begin
        // rst_n fell after this clock's rising edge, which still took a slot
        if (rst_edge == k && rst_slot0 != NEVER && k - rst_slot0 == model.slot() + 1)
          model.take(k - rst_slot0, drive_valid, drive_epoch, drive_data);
        model.reset();
        reset_pending = 0;
      end
      if (taken_slot >= 0) begin
        if (drive_valid && first_valid_edge == NEVER) first_valid_edge = k;
        model.take(taken_slot, drive_valid, drive_epoch, drive_data);
        if (poly_check) foreach (model.branches[i]) check_polynomial(model.branches[i]);
      end

      next = (req_rst_n && slot0_edge != NEVER) ? k + 1 - slot0_edge : NONE;
      stimulus(next, v, e, d);
      drive_valid   = v;
      drive_epoch   = e;
      drive_data    = d;

      if (cycles > watchdog_clocks) begin
        fail($sformatf("watchdog: %0d clocks", cycles));
        finish_run();
      end
    endfunction

    // ======================================================================
    // Resets
    // ======================================================================

    function void sample_reset_now();
      req_rst_n         = 1'b0;
      -> apply_pins;
      rst_events++;
      rst_change        = $realtime;
      rst_fall          = $realtime;
      rst_edge          = posedges;
      rst_slot0         = slot0_edge;
      slot0_edge        = NEVER;
      reset_pending     = 1;
      last_read_slot    = NONE;
      first_valid_edge  = NEVER;
      first_output_edge = NEVER;
    endfunction

    // Asserted asynchronously, offset ns after a rising edge of clk
    task sample_reset_assert(real offset);
      @(posedge clk);
      #(offset);
      sample_reset_now();
    endtask

    // Released margin ns before a rising edge; that edge is the first of two ignored ones
    task sample_reset_release(real margin);
      @(posedge clk);
      #(clk_period - margin);
      req_rst_n  = 1'b1;
      -> apply_pins;
      rst_change = $realtime;
      slot0_edge = posedges + 3;
    endtask

    function bit srst_settled(output bit level);
      level = !req_rst_n;
      if (req_rst_n) return $realtime - rst_change > 8.0 * HCLK_PERIOD;
      return $realtime - rst_change > 5.0 * HCLK_PERIOD;
    endfunction

    function void fabric_reset_now();
      req_hresetn     = 1'b0;
      fabric_time     = $realtime;
      -> apply_pins;
      regs.lost       = 0;
      regs.lost_known = 1;
      model.clear_snapshot();
    endfunction

    task fabric_reset_assert();
      @(posedge hclk);
      #1;
      fabric_reset_now();
    endtask

    // ======================================================================
    // AHB-Lite master
    // ======================================================================

    function void push(bit sel, logic [1:0] trans, bit write, logic [11:0] addr,
                       logic [2:0] size, logic [31:0] wdata, int other_waits);
      xfer_t x;
      x.sel         = sel;
      x.trans       = trans;
      x.write       = write;
      x.addr        = addr;
      x.size        = size;
      x.wdata       = wdata;
      x.other_waits = other_waits;
      x.done        = 0;
      x.error       = 0;
      x.rdata       = '0;
      x.waits       = 0;
      bus_q.push_back(x);
    endfunction

    function void push_write(logic [11:0] addr, logic [31:0] data);
      push(1, 2'b10, 1, addr, 3'd2, data, 0);
    endfunction

    function void push_read(logic [11:0] addr);
      push(1, 2'b10, 0, addr, 3'd2, '0, 0);
    endfunction

    function void drive_address(int i);
      if (i < bus_q.size()) begin
        req_hsel      = bus_q[i].sel;
        req_htrans    = bus_q[i].trans;
        req_hwrite    = bus_q[i].write;
        req_haddr     = bus_q[i].addr;
        req_hsize     = bus_q[i].size;
        req_hburst    = 3'($urandom);
        req_hprot     = 4'($urandom);
        req_hmastlock = 1'($urandom);
      end else begin
        req_hsel   = 1'b0;
        req_htrans = 2'b00;
        req_hwrite = 1'b0;
        req_haddr  = 12'($urandom);
      end
      -> apply_pins;
    endfunction

    // Address phase of a COMMAND write taken: decide what the sample domain may do
    function void command_taken(int i);
      bit level;
      if (!(bus_q[i].write && bus_q[i].addr == ADDR_COMMAND && bus_q[i].size == 3'd2)) return;
      cmd_taken++;
      cmd_word       = bus_q[i].wdata;
      cmd_rst_events = rst_events;
      cmd_time       = $realtime;
      if (cmd_word[31:5] != '0 || (cmd_word[CMD_SEGMENT] && cmd_word[CMD_CANCEL])) cmd_kind = CMD_REJECT;
      else if (cmd_word[4:0] == '0) cmd_kind = CMD_NOP;
      else if (srst_settled(level)) cmd_kind = level ? CMD_BLOCKED : CMD_SENT;
      else cmd_kind = CMD_MAYBE;
      cmd_spawned = (cmd_kind == CMD_SENT || cmd_kind == CMD_MAYBE) && req_rst_n;
      if (cmd_spawned) model.command_begin(regs.command(cmd_word[4:0]));
    endfunction

    function void command_response(xfer_t x);
      commands_done++;
      case (cmd_kind)
        CMD_REJECT:
          if (!x.error) fail($sformatf("COMMAND %h: OKAY, expected ERROR (Interface 6.3, first row)", cmd_word));
        CMD_NOP:
          if (x.error) fail("COMMAND 0: ERROR, expected OKAY (Interface 6.3, second row)");
        CMD_BLOCKED:
          if (!x.error) fail($sformatf("COMMAND %h with SRST set: OKAY, expected ERROR", cmd_word));
        default: begin
          if (rst_events != cmd_rst_events) begin
            // A sample reset met the handshake and the model was reset with it.
            // OKAY: the acknowledge won, so the command acted before the reset.
            // ERROR: SRST won, and LOST sets once the request was raised. A
            // command queued behind the previous handshake raises its request
            // only once that one has returned to zero.
            bit own_error = 0;
            bit raised    = rst_fall - cmd_time > 2.0 * HCLK_PERIOD &&
                            rst_fall - cmd_done_time > 6.0 * HCLK_PERIOD;
            if (x.error) cut_error++;
            else cut_okay++;
            if (!cmd_spawned) begin
              if (!x.error)
                fail($sformatf("COMMAND %h: OKAY while the sample domain was in reset", cmd_word));
              raised = 0;
            end else if (model.command_end_cut(!x.error, own_error) == 0) begin
              fail($sformatf("COMMAND %h: OKAY across the sample reset, but no slot before it fits (Interface 6.3)",
                             cmd_word));
            end
            if (x.error) begin
              regs.lost       = 1;
              regs.lost_known = raised && !own_error;
            end else if (x.waits < 2) begin
              fail($sformatf("COMMAND %h: OKAY after %0d wait states, before an acknowledge could return",
                             cmd_word, x.waits));
            end
          end else if (!cmd_spawned || cmd_kind == CMD_MAYBE) begin
            // Written while SRST was changing: an ERROR means that it never acted
            if (x.error) regs.lost_known = 0;
            if (cmd_spawned && model.command_end(!x.error, 1) == 0)
              fail($sformatf("COMMAND %h: %s fits no landing slot", cmd_word, x.error ? "ERROR" : "OKAY"));
            if (!cmd_spawned && !x.error)
              fail($sformatf("COMMAND %h: OKAY while the sample domain was in reset", cmd_word));
          end else begin
            if (model.command_end(!x.error, 0) == 0)
              fail($sformatf("COMMAND %h: %s fits no landing slot (Interface 6.3)", cmd_word,
                             x.error ? "ERROR" : "OKAY"));
            if (!x.error && x.waits < 2)
              fail($sformatf("COMMAND %h: OKAY after %0d wait states, before an acknowledge could return",
                             cmd_word, x.waits));
            // Rated clocks, no crossing delay, handshake free at the write
            if (clk_period == 12.5 && cmd_time - cmd_done_time > 8.0 * HCLK_PERIOD &&
                cmd_time - fabric_time > 20.0 * HCLK_PERIOD && cmd_time - rst_change > 20.0 * HCLK_PERIOD &&
                x.waits != 6)
              fail($sformatf("COMMAND %h: %0d wait states, expected 6 (Interface 6.3)", cmd_word, x.waits));
          end
          if (!x.error && cmd_word[CMD_CLEAR]) begin
            regs.lost       = 0;
            regs.lost_known = 1;
          end
        end
      endcase
      cmd_kind      = CMD_NONE;
      cmd_done_time = $realtime;
    endfunction

    function void check_status(logic [31:0] value);
      bit     level;
      longint last  = model.slot();
      longint first = last - status_span;
      if (value[31:5] != '0) fail($sformatf("STATUS %h: reserved bits set", value));
      if ($realtime - rst_change > 8.0 * HCLK_PERIOD &&
          !model.check_status(first, last, value[ST_PENDING], value[ST_GUARD], value[ST_LATE]))
        fail($sformatf("STATUS %h: PENDING/GUARD/LATE %b%b%b fit no state of slots %0d to %0d",
                       value, value[ST_PENDING], value[ST_GUARD], value[ST_LATE], first, last));
      if (regs.lost_known && value[ST_LOST] != regs.lost)
        fail($sformatf("STATUS %h: LOST %0b, expected %0b", value, value[ST_LOST], regs.lost));
      if (srst_settled(level) && value[ST_SRST] != level)
        fail($sformatf("STATUS %h: SRST %0b, expected %0b", value, value[ST_SRST], level));
    endfunction

    // Data phase of a transfer to the device ended
    function void transfer_done(int i);
      xfer_t       x = bus_q[i];
      bit          error;
      logic [31:0] expected;
      if (x.addr == ADDR_COMMAND && x.write && x.size == 3'd2) begin
        command_response(x);
        return;
      end
      error = regs.access_error(x.write, x.addr, x.size);
      if (x.error != error) begin
        fail($sformatf("%s %h size %0d: %s, expected %s (Interface 6.1)", x.write ? "write" : "read",
                       x.addr, x.size, x.error ? "ERROR" : "OKAY", error ? "ERROR" : "OKAY"));
        return;
      end
      if (x.waits != 0) fail($sformatf("access %h: %0d wait states", x.addr, x.waits));
      if (error) return;
      if (x.write) begin
        regs.write(x.addr, x.wdata);
        return;
      end
      // Staging registers have no reset value, so one never written may read X
      if (regs.is_stage(x.addr) && !regs.read_stage(x.addr, expected)) return;
      reads_checked++;
      if ($isunknown(x.rdata)) begin
        fail($sformatf("read %h: unknown data %h", x.addr, x.rdata));
        return;
      end
      if (x.addr == ADDR_ID) begin
        if (id_known && x.rdata != id_value) fail($sformatf("ID %h, expected %h", x.rdata, id_value));
      end else if (x.addr == ADDR_STATUS) begin
        check_status(x.rdata);
      end else if (x.addr == ADDR_COMMAND) begin
        if (x.rdata != '0) fail($sformatf("COMMAND reads %h, expected 0", x.rdata));
      end else if (x.addr >= ADDR_COUNT) begin
        if (!model.check_snapshot(x.addr >= ADDR_EPOCH, x.addr[2], x.rdata))
          fail($sformatf("%s_%s reads %h, which no SNAPSHOT landing gives",
                         x.addr >= ADDR_EPOCH ? "EPOCH" : "COUNT", x.addr[2] ? "HI" : "LO", x.rdata));
      end else if (regs.read_stage(x.addr, expected)) begin
        if (x.rdata != expected) fail($sformatf("read %h: %h, expected %h", x.addr, x.rdata, expected));
      end
    endfunction

    // Response of the transfer in its data phase, sampled 1 ns before an edge
    function void sample_response(int dp, bit ready);
      if (hreadyout !== 1'b1 && hresp !== 1'b1) begin
        bus_q[dp].waits++;
        if (error_seen) fail($sformatf("access %h: wait state after the first ERROR cycle", bus_q[dp].addr));
      end else if (hreadyout !== 1'b1) begin
        if (error_seen) fail($sformatf("access %h: ERROR first cycle twice", bus_q[dp].addr));
        error_seen = 1;
      end else if (hresp === 1'b1) begin
        if (!error_seen) fail($sformatf("access %h: one-cycle ERROR (hreadyout high at once)", bus_q[dp].addr));
        bus_q[dp].error = 1;
      end else if (error_seen) begin
        fail($sformatf("access %h: OKAY after an ERROR first cycle", bus_q[dp].addr));
      end
      if (ready) begin
        bus_q[dp].rdata = hrdata;
        bus_q[dp].done  = 1;
        transfer_done(dp);
      end
    endfunction

    // Address and write data hold a wrong value until after the falling edge
    // of hclk, so that a slave that takes them on that edge fails.
    task settle();
      logic [11:0] addr = req_haddr;
      logic [31:0] data = req_hwdata;
      req_haddr  = ~addr;
      req_hwdata = ~data;
      -> apply_pins;
      #12;
      req_haddr  = addr;
      req_hwdata = data;
      -> apply_pins;
    endtask

    // Runs bus_q as one pipelined sequence. Signals change 1 ns after an edge of
    // hclk and responses are sampled 1 ns before the next one. With immediate
    // set, the first address phase is driven at once, so the next edge takes it.
    task bus_run(bit immediate = 0);
      int ap = 0;
      int dp = -1;
      int n  = bus_q.size();
      int other_left = 0;
      bit ready;

      error_seen  = 0;
      bus_aborted = 0;
      if (!immediate || $realtime + 2.0 > last_hclk_rise + HCLK_PERIOD) begin
        @(posedge hclk);
        #1;
      end
      if (bus_release) begin
        req_hresetn = 1'b1;
        bus_release = 0;
      end
      drive_address(ap);
      dut_phase = 0;
      if (!immediate) settle();

      forever begin
        #(last_hclk_rise + HCLK_PERIOD - 1.0 - $realtime);
        ready = req_other_phase ? req_other_ready : hreadyout;
        if (!req_hresetn) begin
          bus_aborted = 1;
          if (dp >= 0 && bus_q[dp].sel && bus_q[dp].addr == ADDR_COMMAND && bus_q[dp].write)
            cmd_kind = CMD_NONE;
          break;
        end
        if (dp >= 0 && bus_q[dp].sel) begin
          if (bus_q[dp].waits > 400) begin
            fail($sformatf("access %h: no response after 400 cycles", bus_q[dp].addr));
            ready = 1;
          end
          sample_response(dp, ready);
        end else if (dp >= 0 && ready) begin
          bus_q[dp].done = 1;
        end

        @(posedge hclk);
        if (ready) begin
          int taken = (ap < n && bus_q[ap].trans[1]) ? ap : -1;
          if (ap < n) ap++;
          dp = taken;
          error_seen = 0;
          if (dp >= 0 && bus_q[dp].sel) command_taken(dp);
        end

        #1;
        if (ready) begin
          drive_address(ap);
          req_hwdata      = dp >= 0 ? bus_q[dp].wdata : 32'($urandom);
          dut_phase       = dp >= 0 && bus_q[dp].sel;
          req_other_phase = dp >= 0 && !bus_q[dp].sel;
          other_left      = req_other_phase ? bus_q[dp].other_waits : 0;
          req_other_ready = other_left == 0;
        end else if (req_other_phase) begin
          other_left--;
          req_other_ready = other_left <= 0;
        end
        -> apply_pins;
        if (ready) settle();
        if (dp < 0 && ap >= n) break;
      end

      req_hsel        = 1'b0;
      req_htrans      = 2'b00;
      req_other_phase = 1'b0;
      req_other_ready = 1'b1;
      dut_phase       = 0;
      -> apply_pins;
    endtask

    // Idle bus: the slave shows OKAY and ready, also during hresetn
    task bus_monitor();
      forever begin
        @(posedge hclk);
        #(HCLK_PERIOD - 1.0);
        if ((!dut_phase && hresetn_high > 1) || (!req_hresetn && hresetn_low > 1))
          if (hreadyout !== 1'b1 || hresp !== 1'b0)
            fail($sformatf("no transfer in data phase: hreadyout %b hresp %b, expected 1 0",
                           hreadyout, hresp));
      end
    endtask

    // Single accesses
    task write(logic [11:0] addr, logic [31:0] data);
      bus_q.delete();
      push_write(addr, data);
      bus_run();
    endtask

    task read(logic [11:0] addr, output logic [31:0] data);
      bus_q.delete();
      push_read(addr);
      bus_run();
      data = bus_q[0].rdata;
    endtask

    task command(logic [31:0] bits, output bit error);
      write(ADDR_COMMAND, bits);
      error = bus_q.size() > 0 && bus_q[0].error;
    endtask

    // Command whose outcome the test intends
    task command_expect(logic [31:0] bits, bit error_expected, string what);
      bit error;
      command(bits, error);
      if (!bus_aborted && error != error_expected)
        fail($sformatf("%s: COMMAND %h gave %s, the test intended %s", what, bits,
                       error ? "ERROR" : "OKAY", error_expected ? "ERROR" : "OKAY"));
    endtask

    task read_status(output logic [31:0] value);
      read(ADDR_STATUS, value);
    endtask

    // STATUS bit the test intends, read once a change has had time to show
    task status_expect(int index, bit level, string what);
      logic [31:0] value;
      repeat (5) @(posedge hclk);
      read_status(value);
      if (value[index] != level)
        fail($sformatf("%s: STATUS %h, bit %0d should be %0b", what, value, index, level));
    endtask

    task clear_flags();
      command_expect(CLEAR, 0, "CLEAR");
    endtask

    task read_snapshot();
      bus_q.delete();
      push_read(ADDR_COUNT);
      push_read(ADDR_COUNT + 4);
      push_read(ADDR_EPOCH);
      push_read(ADDR_EPOCH + 4);
      bus_run();
    endtask

    task snapshot();
      command_expect(SNAPSHOT, 0, "SNAPSHOT");
      read_snapshot();
    endtask

    task write_load_value(term_t value);
      bus_q.delete();
      push_write(ADDR_TLOAD, value[31:0]);
      push_write(ADDR_TLOAD + 4, {16'd0, value[47:32]});
      bus_run();
    endtask

    task wait_srst_clear();
      logic [31:0] value;
      for (int i = 0; i < 40; i++) begin
        read_status(value);
        if (!value[ST_SRST]) return;
      end
      fail("SRST still set 40 reads after the sample reset ended");
    endtask

    // Waits until that many COMMAND address phases have been taken
    task wait_command_taken(int count);
      while (cmd_taken < count) begin
        @(posedge hclk);
        #0.5;
      end
    endtask

    // ======================================================================
    // Segments
    // ======================================================================

    // A signed term must fit 48 bits: +2^-5 sample per clock is one LSB too many
    function term_t fixed(real value, real scale, bit is_signed = 1);
      longint raw = longint'(value * scale);
      if (is_signed && (raw >= 64'sd1 <<< 47 || raw < -(64'sd1 <<< 47)))
        fail($sformatf("test term %g does not fit 48 signed bits", value));
      return term_t'(raw);
    endfunction

    function set_t make_set(real delay, real rate, real accel, real jerk,
                            real phase, real frate, real faccel, real fjerk);
      set_t s;
      s[0] = fixed(delay, 2.0 ** 32, 0);
      s[1] = fixed(rate, 2.0 ** 52);
      s[2] = fixed(accel, 2.0 ** 68);
      s[3] = fixed(jerk, 2.0 ** 96);
      s[4] = fixed(phase - $floor(phase), 2.0 ** 48, 0);
      s[5] = fixed(frate, 2.0 ** 48);
      s[6] = fixed(faccel, 2.0 ** 76);
      s[7] = fixed(fjerk, 2.0 ** 100);
      return s;
    endfunction

    function set_t linear(real delay, real rate, real phase, real frate);
      return make_set(delay, rate, 0.0, 0.0, phase, frate, 0.0, 0.0);
    endfunction

    task stage(set_t s, term_t switch_count);
      bus_q.delete();
      for (int i = 0; i < 8; i++) begin
        push_write(ADDR_STAGE + 12'(8 * i), s[i][31:0]);
        push_write(ADDR_STAGE + 12'(8 * i + 4), {16'($urandom), s[i][47:32]});
      end
      push_write(ADDR_SWITCH, switch_count[31:0]);
      push_write(ADDR_SWITCH + 4, {16'd0, switch_count[47:32]});
      bus_run();
    endtask

    task segment_count(set_t s, term_t switch_count, bit error_expected, string what);
      stage(s, switch_count);
      command_expect(SEGMENT, error_expected, what);
    endtask

    // Switch at slot m; offset moves the switch count back within that word
    task segment_at(set_t s, longint m, int offset = 0);
      if (m < model.slot() + 48)
        fail($sformatf("test plans a switch at slot %0d, too close to slot %0d", m, model.slot()));
      segment_count(s, model.count_at(m) - term_t'(offset), 0, "SEGMENT");
    endtask

    task wait_slot(longint m);
      while (model.slot() < m) @(negedge clk);
    endtask

    task wait_clocks(int n);
      repeat (n) @(negedge clk);
    endtask

    // First segment after reset, then GUARD, LATE and LOST cleared
    task start_tracking(set_t s, bit clear = 1);
      longint at;
      wait_slot(4);
      at = model.slot() + 64;
      segment_at(s, at);
      wait_slot(at + 2);
      if (clear) clear_flags();
    endtask

    function void add_gap(longint first, longint last);
      gap_first.push_back(first);
      gap_last.push_back(last);
    endfunction

    // A gap whose windows must be flagged, with the unflagged window on
    // either side of them compared with data
    function void watch_gap(longint first, longint last);
      add_gap(first, last);
      window_flag[first - 3] = 0;
      for (longint w = first - 2; w <= last; w++) window_flag[w] = 1;
      window_flag[last + 1] = 0;
    endfunction

    function void check_watched(string run);
      foreach (window_flag[w]) begin
        if (window_seen.exists(w)) continue;
        if (window_flag[w]) fail($sformatf("%s: window %0d (index %0d) was not flagged", run, w, w % 65536));
        else fail($sformatf("%s: window %0d (index %0d) was not compared with data", run, w, w % 65536));
      end
    endfunction

    // ======================================================================
    // Power-up, run and finish
    // ======================================================================

    // rst_n is pulsed once before the real reset. From a random start the
    // reset synchronizer may already hold 0, and then its first assertion
    // gives the registers behind it no edge to reset on.
    task power_up();
      logic [31:0] value;
      req_rst_n   = 1'b0;
      req_hresetn = 1'b0;
      -> apply_pins;
      repeat (2) @(posedge clk);
      #1;
      req_rst_n = 1'b1;
      -> apply_pins;
      repeat (3) @(posedge clk);
      #1;
      req_rst_n = 1'b0;
      -> apply_pins;
      @(posedge hclk);
      #1;
      req_hresetn = 1'b1;
      -> apply_pins;

      // TAPS comes from ID, the revision from the reference package
      model         = new(REVISION, dtu_pkg::TAPS);
      reset_pending = 1;
      read(ADDR_ID, value);
      id_value = value;
      id_known = 1;
      if (value[31:16] != 16'h4454 || value[15:12] != 4'd0 || value[11:8] > 4'd1 ||
          value[7:0] < 8'd6 || value[7:0] > 8'd8)
        fail($sformatf("ID %h is not 0x4454_0000 + 256 x revision + TAPS", value));
      if (value[11:8] != 4'(REVISION))
        fail($sformatf("ID %h gives revision %0d, the bench expects %0d (Interface, table 5)", value,
                       value[11:8], REVISION));
      if (value[7:0] != 8'(dtu_pkg::TAPS))
        fail($sformatf("ID %h gives TAPS %0d, the package %0d", value, value[7:0], dtu_pkg::TAPS));
      model = new(REVISION, int'(value[7:0]));
      $display("dtu_tb: test %s, revision %s, TAPS %0d, clk %0.3f ns", test,
               REVISION == 0 ? "A" : "B", value[7:0], clk_period);
      sample_reset_release(clk_period / 2.0);
    endtask

    function void finish_run();
      if (finished) return;
      finished = 1;
      $display("dtu_tb: %0d clocks, %0d words compared, %0d with data, %0d flagged invalid, %0d reads, %0d commands, %0d branches at most",
               cycles, words_checked, data_checked, words_flagged, reads_checked, commands_done,
               model == null ? 0 : model.widest);
      if (model != null) $display("dtu_tb: %s", model.branches[0].summary());
      sram_summary();
      if (cut_okay + cut_error > 0)
        $display("dtu_tb: commands cut by a sample reset: %0d OKAY, %0d ERROR", cut_okay, cut_error);
      $display("FIGURE cycles %0d", cycles);
      if (model != null && model.history.misses != 0)
        fail($sformatf("model read %0d samples it does not hold", model.history.misses));
      if (failures == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %s: %0d failures", test, failures);
      $finish(0);
    endfunction

    task run();
      fork
        bus_monitor();
      join_none
      power_up();
      case (test)
        "workload":     test_workload();
        "idle":         test_idle();
        "guard":        test_guard();
        "dropouts":     test_dropouts();
        "wrap":         test_wrap();
        "model":        test_model();
        "reset_sample": test_reset_sample();
        "reset_fabric": test_reset_fabric();
        "delay_steps":  test_delay_steps();
        "segment":      test_segment();
        "ahb":          test_ahb();
        "epoch":        test_epoch();
        "mixed":        test_mixed();
        default:        fail($sformatf("unknown test %s", test));
      endcase
      wait_clocks(LATENCY + 4);
      finish_run();
    endtask

    // ======================================================================
    // Tests
    // ======================================================================

    // Steady valid traffic with a moving delay and rotating phase. The steady
    // window is printed for the power measurement.
    task test_workload();
      realtime from_ns;
      watchdog_clocks = 2500;
      add_gap(0, 19);
      epoch_period = 400;
      epoch_offset = 37;
      start_tracking(make_set(400.3, 0.0021, 3.0e-9, 0.0, 0.13, 0.0173, 1.0e-9, 0.0));
      wait_slot(300);
      rate_window = 1;
      from_ns     = $realtime;
      snapshot();
      wait_slot(1400);
      rate_window = 0;
      $display("FIGURE steady_from_ns %0.1f", from_ns);
      $display("FIGURE steady_to_ns %0.1f", $realtime);
      status_expect(ST_GUARD, 0, "workload");
      $display("FIGURE samples_per_clock %0.3f", 8.0 * real'(rate_words) / real'(rate_clocks));
      $display("FIGURE latency_clocks %0d", first_output_edge + 1 - first_valid_edge);
      wait_slot(1500);
    endtask

    // Long invalid stretches with the model running, then valid again. Each
    // outlasts 16,384 slots, so its start must be held at that age, the
    // second only after the slot index has wrapped. The window printed for
    // the power measurement lies well after the last output word and the
    // last bus access, and well before the input returns.
    task test_idle();
      realtime from_ns;
      watchdog_clocks = 84000;
      epoch_period = 256;
      epoch_offset = 5;

      // Slot 901 is the only valid slot between two gaps, long after the
      // pipeline has drained. With no word ahead of it, each term of
      // pipe_busy alone keeps pipe_clk running for the stage that it covers.
      add_gap(703, 900);
      add_gap(902, 34901);
      watch_slot = 901;

      // The stretch from slot 902 lasts 34,000 slots. A start that kept aging
      // past 32,768 slots would wrap the 16-bit window compare and clear the
      // flag of the first words after the input returns.
      flag_slot = 34902;

      // Short gaps after the input returns
      add_gap(35197, 35197);
      add_gap(35303, 35307);
      add_gap(35529, 35534);

      start_tracking(linear(2000.7, -0.0013, 0.4, 0.0071));
      wait_slot(600);
      status_expect(ST_GUARD, 0, "before idle");
      segment_at(linear(1990.25, 0.0041, 0.9, -0.013), 1500);
      wait_slot(2000);
      snapshot();
      status_expect(ST_PENDING, 0, "switch during idle");
      if (!watch_checked) fail("idle: the lone word of slot 901 was not compared with data");

      // Quiet window
      wait_slot(2400);
      from_ns = $realtime;
      wait_slot(4400);
      $display("FIGURE idle_from_ns %0.1f", from_ns);
      $display("FIGURE idle_to_ns %0.1f", $realtime);

      // The window must start once the read side has drained
      if (last_output_ns >= from_ns) fail("idle: a valid word left the output inside the power window");
      $display("idle: delay 1,990.25 samples from slot 1,500; last valid word out at %0.1f ns, power window %0.1f to %0.1f ns",
               last_output_ns, from_ns, $realtime);

      wait_slot(36100);
      status_expect(ST_GUARD, 0, "after idle");
      if (flag_window == NONE || flag_window < 902 + 32768)
        fail("idle: slot 34,902 was not flagged from a window 32,768 slots past the stretch start");
      else
        $display("idle: slot 34,902 flagged, window at word %0d, %0d slots after the stretch start",
                 flag_window, flag_window - 902);

      // Hold across the wrap. The stretch from slot 49,152 is 16,384 slots
      // old only after the 16-bit slot index has wrapped, and it lasts long
      // enough for the windows after it to lie 32,768 slots past its start.
      add_gap(49152, 82299);
      flag_slot   = 82300;
      flag_window = NONE;
      wait_slot(82600);
      status_expect(ST_GUARD, 0, "after the stretch across the wrap");
      if (flag_window == NONE || flag_window < 49152 + 32768)
        fail("idle: slot 82,300 was not flagged from a window 32,768 slots past the start at slot 49,152");
      else
        $display("idle: slot 82,300 flagged, window at word %0d, %0d slots after the start at slot 49,152",
                 flag_window, flag_window - 49152);
    endtask

    // Switch about 100 slots ahead and stay hold slots past the switch
    task switch_soon(set_t s, int hold);
      longint at = model.slot() + 100;
      segment_at(s, at);
      wait_slot(at + hold);
    endtask

    // GUARD after CLEAR is set again while a guard event lasts
    task guard_after_clear(bit level, string what);
      clear_flags();
      status_expect(ST_GUARD, level, what);
    endtask

    // Delay steps near one bound, each with the GUARD level that it gives
    task guard_steps(real delays [], bit levels [], string bound);
      foreach (delays[i]) begin
        switch_soon(linear(delays[i], 0.0, 0.1 + 0.07 * real'(i), 0.013), 30);
        guard_after_clear(levels[i], $sformatf("step to %0.4f samples near %s", delays[i], bound));
      end
    endtask

    // Both guard bounds: slow crossings, switches that enter, stay and leave,
    // sixteenth and one-sample steps, single guard slots, gaps, both resets
    task test_guard();
      longint at;
      watchdog_clocks = 12000;
      epoch_period = 500;
      epoch_offset = 3;

      // Slowly out of the lower guard, from P = 0 after reset
      start_tracking(linear(80.0, 0.031, 0.2, 0.011));
      wait_slot(600);
      status_expect(ST_GUARD, 1, "rising through D_min");
      guard_after_clear(0, "above D_min");

      // Into the lower guard, within it and out again. The gap touches the
      // computed windows before the exit, the held ones and the exit's own.
      switch_soon(linear(60.0, 0.0, 0.3, -0.02), 40);
      guard_after_clear(1, "held below D_min");
      switch_soon(linear(40.0, 0.0, 0.35, 0.02), 20);
      at = model.slot() + 100;
      add_gap(at - 10, at - 7);
      segment_at(linear(120.0, 0.0, 0.3, 0.02), at);
      wait_slot(at + 40);
      guard_after_clear(0, "back above D_min");

      // A single guard slot at the switch slot, first without a valid word
      at = model.slot() + 100;
      add_gap(at, at);
      segment_at(linear(88.0 - 1.0 / 64.0, 1.0 / 64.0, 0.4, 0.01), at);
      wait_slot(at + 20);
      status_expect(ST_GUARD, 0, "guard slot without a valid word");
      switch_soon(linear(88.0 - 1.0 / 64.0, 1.0 / 64.0, 0.45, 0.01), 20);
      status_expect(ST_GUARD, 1, "one guard slot below D_min");
      guard_after_clear(0, "after one guard slot");

      // Around D_min, where the held and the computed window differ only from 84 samples down
      guard_steps('{89.0, 88.0, 87.9375, 88.0, 87.0, 86.0, 84.0}, '{0, 0, 1, 0, 1, 1, 1}, "D_min");

      // hresetn alone, during a guard event and after one
      fabric_reset_assert();
      repeat (3) @(posedge hclk);
      bus_release = 1;
      status_expect(ST_GUARD, 1, "hresetn during a guard event");
      switch_soon(linear(89.0, 0.0, 0.2, 0.01), 30);
      status_expect(ST_GUARD, 1, "sticky after the guard event");
      fabric_reset_assert();
      repeat (3) @(posedge hclk);
      bus_release = 1;
      status_expect(ST_GUARD, 1, "hresetn after the guard event");
      guard_after_clear(0, "CLEAR after hresetn");

      // Upper bound once the buffer holds 4,096 words
      if (model.slot() > 4200) fail($sformatf("slot %0d: the lower bound part ran too long", model.slot()));
      segment_at(linear(32670.0, 0.031, 0.1, 0.005), 4300);
      wait_slot(4310);
      segment_at(linear(33000.0, 0.0, 0.1, 0.005), 4800);
      wait_slot(4560);
      status_expect(ST_GUARD, 0, "just below D_max");
      wait_slot(4810);
      status_expect(ST_GUARD, 1, "through D_max");
      clear_flags();
      status_expect(ST_GUARD, 1, "at 33,000 samples");
      segment_at(linear(32690.0, -1.0 / 32.0, 0.7, 0.003), 4950);
      wait_slot(4960);
      segment_at(linear(95.0, -1.0 / 32.0, 0.7, 0.003), 5400);
      wait_slot(5300);
      clear_flags();
      status_expect(ST_GUARD, 0, "falling below D_max");
      wait_slot(5410);
      segment_at(make_set(65535.9, 0.0, 0.0, 0.0, 0.5, 0.1, 0.0, 0.0), 5800);
      wait_slot(5650);
      status_expect(ST_GUARD, 1, "falling through D_min");
      wait_slot(5810);
      segment_at(linear(500.0, 0.0003, 0.5, 0.1), 5900);
      wait_slot(5950);
      clear_flags();
      status_expect(ST_GUARD, 0, "inside the bounds again");

      // Around D_max, where the held and the computed window differ from 32,685 samples up
      guard_steps('{32679.0, 32680.0, 32680.0625, 32680.0, 32681.0, 32690.0, 32679.0},
                  '{0, 0, 1, 0, 1, 1, 0}, "D_max");
      switch_soon(linear(32680.0625, -1.0 / 32.0, 0.6, 0.01), 20);
      status_expect(ST_GUARD, 1, "one guard slot above D_max");
      guard_after_clear(0, "after one guard slot above D_max");

      // From above straight to below, and back inside
      switch_soon(linear(33000.0, 0.0, 0.2, 0.02), 30);
      guard_after_clear(1, "above D_max again");
      switch_soon(linear(60.0, 0.0, 0.25, 0.02), 30);
      guard_after_clear(1, "from above to below");
      switch_soon(linear(500.0, 0.0, 0.3, 0.02), 30);
      guard_after_clear(0, "inside after both bounds");

      // A sample reset leaves P = 0, below D_min, until a segment in range lands
      gap_first.delete();
      gap_last.delete();
      sample_reset_assert(3.1);
      repeat (8) @(posedge hclk);
      sample_reset_release(clk_period / 2.0);
      wait_srst_clear();
      wait_slot(200);
      status_expect(ST_GUARD, 1, "P = 0 after a sample reset");
      start_tracking(linear(300.0, 0.0005, 0.2, 0.01));
      status_expect(ST_GUARD, 0, "first segment after the sample reset");
      wait_slot(model.slot() + 100);

      if (dtu_tb_sram_pkg::macros > 0 && (guard_entries[0] == 0 || guard_entries[1] == 0 ||
                                          guard_exits[0] == 0 || guard_exits[1] == 0))
        fail("the SRAM reads took in no entry or no exit at one of the bounds");
    endtask

    // Gaps at a large delay, merges, and stretches that age out
    task test_dropouts();
      watchdog_clocks = 37500;
      add_gap(300, 300);
      add_gap(320, 322);
      add_gap(600, 639);
      add_gap(900, 1099);
      add_gap(1300, 1301);
      add_gap(2000, 2000);
      add_gap(2100, 2106);
      add_gap(2600, 2899);
      add_gap(3100, 3100);
      add_gap(3150, 3151);
      drop_percent = 4;
      drop_first   = 1400;
      drop_last    = 1700;
      start_tracking(linear(20000.0, 0.0007, 0.6, 0.002));
      wait_slot(5900);
      status_expect(ST_GUARD, 0, "large delay");

      // Short delay, new gaps while the oldest stretches reach 16,384 slots
      segment_at(linear(300.0, -0.0005, 0.1, 0.004), 19300);
      add_gap(19470, 19471);
      add_gap(19480, 19480);
      add_gap(19490, 19492);
      add_gap(19500, 19500);
      add_gap(19515, 19516);
      add_gap(19530, 19530);
      add_gap(19537, 19537);
      add_gap(19600, 19604);
      wait_slot(19750);

      // Burst once the list is empty
      // The last stretch closes at 19,605 and is dropped at 35,989. A list
      // that kept it would merge it with the first gap of the burst at the
      // fourth one and flag the valid words just before the burst, which the
      // window of about 37 slots still reads. The fourth gap comes less than
      // 32 slots after the drop, so a drop that runs that much late shows too.
      add_gap(35992, 35992);
      add_gap(35998, 35998);
      add_gap(36004, 36004);
      add_gap(36010, 36010);
      wait_slot(36100);
    endtask

    // The dropouts run, then on past slot 65,536, where the 16-bit slot
    // indices of the stretch list wrap, and past three more wraps
    task test_wrap();
      test_dropouts();
      watchdog_clocks = 263000;

      // Windows 4,000 words back from slot 36,400 on
      segment_at(linear(31990.3, 0.0001, 0.35, -0.0027), 36400);
      wait_slot(36500);
      status_expect(ST_GUARD, 0, "large delay before the wrap");

      // Ends before the wrap, dropped after it at slot 68,992
      add_gap(52600, 52607);

      // Closed 36 slots before the wrap, across it, and after it
      add_gap(65440, 65499);
      add_gap(65530, 65541);
      add_gap(65560, 65569);

      // The list is full again one slot after the drop. A list that still
      // held the stretch from slot 52,600 would merge it with the one from
      // slot 65,440 here, and flag the valid words between them that the
      // windows up to slot 69,437 read.
      add_gap(68993, 68993);
      watch_slot = 69000;
      flag_slot  = 69538;

      wait_slot(69700);
      status_expect(ST_GUARD, 0, "after the wrap");
      if (!watch_checked) fail("wrap: slot 69,000, read after the drop, was not compared with data");
      if (flag_window != 65538)
        fail("wrap: slot 69,538 was not flagged from window 65,538, past the wrap inside the stretch across it");
      else
        $display("wrap: slot 69,000 compared with data, slot 69,538 flagged from window %0d", flag_window);

      // Short delay for the later wraps
      segment_at(linear(150.3, 0.00002, 0.6, 0.0019), 69800);

      // Start index 0, start index 1 and end index 0, each at a wrap of
      // its own. Starts at index 0 and 1 would join into one gap, and an
      // end at index 0 before a start at index 1 leaves no window between
      // them that touches neither.
      watch_gap(131072, 131075);
      watch_gap(196609, 196612);
      watch_gap(262140, 262143);

      wait_slot(262200);
      status_expect(ST_GUARD, 0, "after the later wraps");
      check_watched("wrap");
      if (window_seen.num() == window_flag.num())
        $display("wrap: the %0d windows around slots 131,072, 196,608 and 262,144 flagged or compared as planned",
                 window_flag.num());
    endtask

    // A cubic with large higher terms, checked against the exact polynomial
    task test_model();
      watchdog_clocks = 5000;
      poly_check = 1;
      start_tracking(make_set(1000.25, -0.0123, 0.9 * 2.0 ** -21, -0.9 * 2.0 ** -49,
                              0.77, 0.31, -0.9 * 2.0 ** -29, 0.9 * 2.0 ** -53));
      wait_slot(2000);
      segment_at(make_set(1500.0, 0.031, -0.95 * 2.0 ** -21, 0.95 * 2.0 ** -49,
                          0.05, -0.45, 0.95 * 2.0 ** -29, -0.95 * 2.0 ** -53), 2100);
      wait_slot(4200);
      $display("dtu_tb: model against the polynomial: worst delay %g sample, worst phase %g turn",
               worst_delay, worst_phase);
    endtask

    // Pulls rst_n low delay ns after the edge that takes the COMMAND address
    // phase, or before that edge when delay is negative
    task command_with_sample_reset(logic [31:0] bits, real delay, output bit error);
      realtime planned;
      fork
        command(bits, error);
        begin
          @(posedge hclk);
          planned = $realtime + HCLK_PERIOD;
          #(HCLK_PERIOD + delay);
          sample_reset_now();
        end
      join
      if (cmd_time < planned - 0.01 || cmd_time > planned + 0.01)
        fail($sformatf("COMMAND address phase taken at %0.1f ns, planned for %0.1f ns", cmd_time, planned));
    endtask

    // Sample reset alone, during each phase of a command, and the first slots after it
    task test_reset_sample();
      logic [31:0] value;
      longint      at;
      watchdog_clocks = 9000;
      epoch_period = 64;
      epoch_offset = 9;
      start_tracking(linear(500.0, 0.001, 0.1, 0.01));
      wait_slot(400);

      // Alone, in mid-traffic
      sample_reset_assert(3.1);
      repeat (8) @(posedge hclk);
      status_expect(ST_SRST, 1, "during sample reset");
      command_expect(CLEAR, 1, "COMMAND during sample reset");
      status_expect(ST_LOST, 0, "COMMAND refused at the write");

      // test_mode takes rst_n past both reset synchronizers
      req_test_mode = 1'b1;
      -> apply_pins;
      wait_clocks(LATENCY + 4);
      status_expect(ST_SRST, 1, "sample reset in test mode");
      req_test_mode = 1'b0;
      -> apply_pins;

      // Distinct flags on the first slots, and an access in the first hclk cycle
      gap_first.delete();
      gap_last.delete();
      add_gap(3, 3);
      epoch_extra.push_back(0);
      epoch_extra.push_back(2);
      sample_reset_release(clk_period / 2.0);
      bus_q.delete();
      push_read(ADDR_STATUS);
      bus_run(1);
      wait_srst_clear();

      // Switch so that the window of slot 'at' holds words 0 to 2
      at = model.slot() + 56;
      segment_at(linear(real'(8 * at - 4), -1.0 / 32.0, 0.25, 0.017), at);
      watch_slot = at;
      wait_slot(at + 20);
      if (!watch_checked) fail($sformatf("slot %0d, which reads words 0 to 2, was not compared", at));
      clear_flags();

      // Command handshake cut by the sample reset. Either side of the race may
      // win, and the response tells which (Interface, section 6.3).
      snapshot();
      for (int step = 0; step < 44; step++) begin
        bit  error;
        real delay = -19.0 + 2.9 * real'(step);
        wait_clocks(30 + 7 * (step % 5));
        command_with_sample_reset(step % 2 == 0 ? CLEAR : SNAPSHOT, delay, error);
        repeat (7) @(posedge hclk);
        read_status(value);
        if (!value[ST_SRST]) fail($sformatf("rst_n %0.1f ns after COMMAND: SRST not set", delay));
        if (delay > 2.0 * HCLK_PERIOD && value[ST_LOST] != error)
          fail($sformatf("rst_n %0.1f ns after COMMAND: %s, and STATUS %h has LOST %0b (Interface 6.3)",
                         delay, error ? "ERROR" : "OKAY", value, value[ST_LOST]));
        read_snapshot();
        sample_reset_release(clk_period / 2.0 - 0.3 * real'(step % 4));
        wait_srst_clear();
        clear_flags();
      end
      if (cut_okay == 0 || cut_error == 0)
        fail($sformatf("cut commands ended %0d times OKAY and %0d times ERROR, so one side of the race went untested",
                       cut_okay, cut_error));

      // An empty COMMAND ends at once and starts no handshake for rst_n to cut
      begin
        bit error;
        wait_clocks(30);
        command_with_sample_reset(32'h0, 27.0, error);
        repeat (7) @(posedge hclk);
        status_expect(ST_LOST, 0, "empty COMMAND before a sample reset");
        sample_reset_release(clk_period / 2.0);
        wait_srst_clear();
      end

      // Second of two commands queued when rst_n falls
      for (int delay = 3; delay < 9; delay++) begin
        int seen;
        wait_clocks(40);
        seen = cmd_taken;
        fork
          begin
            bus_q.delete();
            push_write(ADDR_COMMAND, CLEAR);
            push_write(ADDR_COMMAND, SNAPSHOT);
            bus_run();
          end
          begin
            wait_command_taken(seen + 1);
            repeat (delay) @(posedge hclk);
            #3;
            sample_reset_now();
          end
        join
        read_snapshot();
        repeat (4) @(posedge clk);
        sample_reset_release(clk_period / 2.0);
        wait_srst_clear();
        clear_flags();
      end

      // COMMAND just as rst_n falls
      wait_clocks(40);
      fork
        begin
          bit error;
          command(CLEAR, error);
        end
        sample_reset_assert(1.3);
      join
      repeat (4) @(posedge clk);
      sample_reset_release(1.2);
      wait_srst_clear();
      clear_flags();

      // Traffic again
      gap_first.delete();
      gap_last.delete();
      epoch_extra.delete();
      start_tracking(linear(700.0, 0.002, 0.3, 0.02));
      wait_slot(model.slot() + 500);
      status_expect(ST_LOST, 0, "end");
    endtask

    // Fabric reset alone, during a command, and the first access after it
    task test_reset_fabric();
      logic [31:0] value;
      longint      at;
      real         delays [3] = '{67.0, 57.0, 47.0};
      watchdog_clocks = 7000;
      epoch_period = 128;
      epoch_offset = 11;

      // LOST from a CLEAR cut by a sample reset. Near 67 ns the acknowledge and
      // SRST race, and an acknowledge that wins gives OKAY and clears LOST.
      // Earlier cuts end with ERROR, which must leave LOST set for hresetn.
      foreach (delays[i]) begin
        bit error;
        wait_clocks(30);
        command_with_sample_reset(CLEAR, delays[i], error);
        repeat (4) @(posedge clk);
        sample_reset_release(clk_period / 2.0);
        wait_srst_clear();
        status_expect(ST_LOST, error, $sformatf("CLEAR cut %0.1f ns after its address phase", delays[i]));
        if (error) break;
      end
      if (!regs.lost) fail("no cut command left LOST set, so its clear by hresetn goes unchecked");

      start_tracking(linear(900.0, -0.0021, 0.6, 0.0123), 0);
      wait_slot(300);
      at = 1500;
      segment_at(linear(905.0, 0.001, 0.1, -0.02), at);
      snapshot();
      status_expect(ST_PENDING, 1, "before hresetn");
      status_expect(ST_LOST, 1, "before hresetn");

      // Alone, in mid-traffic, with a write in the first cycle after it
      fabric_reset_assert();
      repeat (3) @(posedge hclk);
      bus_release = 1;
      write(ADDR_STAGE + 12'h008, 32'h5a5a_1234);
      bus_q.delete();
      for (int i = 0; i < 20; i++) push_read(ADDR_STAGE + 12'(4 * i));
      push_read(ADDR_COUNT);
      push_read(ADDR_COUNT + 4);
      push_read(ADDR_EPOCH);
      push_read(ADDR_EPOCH + 4);
      push_read(ADDR_STATUS);
      bus_run();
      status_expect(ST_PENDING, 1, "after hresetn");
      status_expect(ST_LOST, 0, "after hresetn");
      wait_slot(at + 10);
      status_expect(ST_PENDING, 0, "switch after hresetn");
      snapshot();

      // Cut each phase of a SEGMENT handshake
      for (int phase = 1; phase <= 8; phase++) begin
        int seen;
        wait_clocks(20);
        stage(linear(900.0 + phase, 0.0001 * phase, 0.1, 0.01), model.count_at(model.slot() + 3000));
        seen = cmd_taken;
        fork
          begin
            bit error;
            command(SEGMENT, error);
          end
          begin
            wait_command_taken(seen + 1);
            repeat (phase) @(posedge hclk);
            #1;
            fabric_reset_now();
          end
        join
        wait_clocks(10);
        model.command_stop();
        repeat (2) @(posedge hclk);
        bus_release = 1;
        write(ADDR_STAGE, 32'(phase));
        repeat (8) @(posedge hclk);
        read_status(value);
        if (model.branches.size() != 1)
          fail($sformatf("phase %0d: STATUS %h leaves %0d outcomes open", phase, value,
                         model.branches.size()));
        if (value[ST_PENDING]) command_expect(CANCEL, 0, "CANCEL after a cut SEGMENT");
      end

      // A SNAPSHOT cut by hresetn is never copied to COUNT and EPOCH, because
      // the fabric side no longer waits for its acknowledge
      for (int phase = 1; phase <= 4; phase++) begin
        int seen;
        wait_clocks(20);
        seen = cmd_taken;
        fork
          begin
            bit error;
            command(SNAPSHOT, error);
          end
          begin
            wait_command_taken(seen + 1);
            repeat (phase) @(posedge hclk);
            #1;
            fabric_reset_now();
          end
        join
        wait_clocks(10);
        model.command_stop();
        model.clear_snapshot();
        repeat (2) @(posedge hclk);
        bus_release = 1;
        bus_q.delete();
        push_read(ADDR_COUNT);
        push_read(ADDR_COUNT + 4);
        push_read(ADDR_EPOCH);
        push_read(ADDR_EPOCH + 4);
        bus_run();
        snapshot();
      end
      wait_clocks(200);
    endtask

    // Whole-sample and sixteenth steps, and the fastest rates both ways
    task test_delay_steps();
      set_t   steps [$];
      longint at;
      watchdog_clocks = 3500;
      steps.push_back(linear(501.0, 0.0, 0.11, 0.01));
      steps.push_back(linear(500.0, 0.0, 0.12, -0.01));
      steps.push_back(linear(499.0625, 0.0, 0.13, 0.02));
      steps.push_back(linear(500.5, (2.0 ** 47 - 1.0) / 2.0 ** 52, 0.14, 0.03));
      steps.push_back(linear(510.0, -(2.0 ** -5), 0.15, -0.03));
      steps.push_back(linear(505.0, -0.0113, 0.16, 0.25));
      steps.push_back(linear(505.0, 2.0 ** -8, 0.17, -0.5));
      steps.push_back(linear(505.9375, 0.0001, 0.18, 0.4999));
      start_tracking(linear(500.0, 0.0, 0.1, 0.01));
      foreach (steps[i]) begin
        at = model.slot() + 60;
        segment_at(steps[i], at);
        wait_slot(at + (steps[i][1] == '0 ? 100 : 260));
      end
      wait_slot(model.slot() + 200);
    endtask

    // Future, refused, cancelled, late and wrapped switches
    task test_segment();
      longint at;
      longint epoch_slot;
      watchdog_clocks = 4000;
      start_tracking(linear(700.0, 0.001, 0.2, 0.03));

      // Future switch on a count inside a word
      at = model.slot() + 150;
      segment_count(linear(705.5, -0.002, 0.7, -0.01), model.count_at(at) - 5, 0, "future SEGMENT");
      status_expect(ST_PENDING, 1, "future SEGMENT");
      segment_count(linear(690.0, 0.0, 0.1, 0.1), model.count_at(at + 100), 1, "SEGMENT while PENDING");
      wait_slot(at + 10);
      status_expect(ST_PENDING, 0, "after the switch");
      status_expect(ST_LATE, 0, "switch on time");

      // CANCEL before and after a switch
      at = model.slot() + 300;
      segment_count(linear(690.0, 0.0, 0.1, 0.1), model.count_at(at), 0, "SEGMENT to cancel");
      command_expect(CANCEL, 0, "CANCEL before the switch");
      status_expect(ST_PENDING, 0, "cancelled");
      wait_slot(at + 20);
      command_expect(CANCEL, 1, "CANCEL without PENDING");

      // Late switch
      segment_count(linear(702.0, 0.0005, 0.3, -0.07), model.count_at(model.slot()) - 48'd800, 0,
                    "late SEGMENT");
      wait_slot(model.slot() + 20);
      status_expect(ST_LATE, 1, "late switch");
      status_expect(ST_PENDING, 0, "late switch");
      clear_flags();
      status_expect(ST_LATE, 0, "CLEAR");

      // Switch count close to the landing slot
      segment_count(linear(701.0, -0.0004, 0.6, 0.07), model.count_at(model.slot() + 38), 0,
                    "SEGMENT just in time");
      wait_slot(model.slot() + 30);
      status_expect(ST_PENDING, 0, "just in time");
      clear_flags();

      // COMMAND written while the previous handshake returns to zero
      at = model.slot() + 150;
      stage(linear(698.0, 0.0003, 0.5, 0.04), model.count_at(at));
      bus_q.delete();
      push_write(ADDR_COMMAND, CLEAR);
      push_write(ADDR_COMMAND, SEGMENT);
      bus_run();
      status_expect(ST_PENDING, 1, "SEGMENT queued behind CLEAR");
      wait_slot(at + 20);
      status_expect(ST_PENDING, 0, "switch of the queued SEGMENT");
      status_expect(ST_LATE, 0, "switch of the queued SEGMENT");

      // Count wrap after a time-base load
      epoch_slot = model.slot() + 80;
      epoch_extra.push_back(epoch_slot);
      write_load_value(48'hFFFF_FFFF_FFFF - 48'd8 * 120 + 48'd4);
      command_expect(TIMELOAD, 0, "TIMELOAD before the wrap");
      wait_slot(epoch_slot + 2);
      segment_count(linear(710.0, 0.0015, 0.9, 0.2), 48'd21, 0, "SEGMENT after the wrap");
      status_expect(ST_PENDING, 1, "waiting for the wrap");
      wait_slot(epoch_slot + 130);
      status_expect(ST_PENDING, 0, "switch after the wrap");
      status_expect(ST_LATE, 0, "switch after the wrap");
      snapshot();
      wait_slot(model.slot() + 200);
    endtask

    // Map, sizes, alignment, read-only registers, pipelining and command words
    task test_ahb();
      logic [31:0] value;
      logic [11:0] misaligned [6] = '{12'h021, 12'h022, 12'h023, 12'h026, 12'h00d, 12'h069};
      logic [11:0] holes [9]      = '{12'h00c, 12'h070, 12'h074, 12'h0fc, 12'h100, 12'h400,
                                      12'h800, 12'hffc, 12'hff0};
      watchdog_clocks = 3000;
      epoch_period = 100;
      epoch_offset = 50;
      start_tracking(linear(600.0, 0.0011, 0.5, 0.021));

      // Every read-write register, back to back
      bus_q.delete();
      for (int a = 'h010; a < 'h060; a += 4) push_write(12'(a), $urandom);
      for (int a = 'h010; a < 'h060; a += 4) push_read(12'(a));
      bus_run();

      // Write then read of one address, pipelined
      bus_q.delete();
      push_write(12'h018, $urandom);
      push_read(12'h018);
      push_write(12'h018, $urandom);
      push_read(12'h018);
      push_read(12'h01c);
      push_write(12'h01c, 32'hffff_ffff);
      push_read(12'h01c);
      bus_run();

      // Read-only registers and COMMAND
      bus_q.delete();
      push_read(ADDR_ID);
      push_read(ADDR_STATUS);
      push_read(ADDR_COMMAND);
      push_write(ADDR_ID, 32'h0);
      push_read(ADDR_ID);
      push_write(ADDR_STATUS, 32'h1f);
      for (int a = 'h060; a < 'h070; a += 4) push_write(12'(a), $urandom);
      for (int a = 'h060; a < 'h070; a += 4) push_read(12'(a));
      push_read(ADDR_STATUS);
      bus_run();

      // Sizes, alignment and unmapped addresses
      bus_q.delete();
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        push(1, 2'b10, 1, 12'h020, 3'(size), $urandom, 0);
        push(1, 2'b10, 0, 12'h020, 3'(size), '0, 0);
      end
      push_read(12'h020);
      foreach (misaligned[i]) begin
        push_write(misaligned[i], $urandom);
        push_read(misaligned[i]);
      end
      push_read(12'h020);
      push_read(12'h024);
      foreach (holes[i]) begin
        push_write(holes[i], $urandom);
        push_read(holes[i]);
      end
      push_read(12'h010);
      bus_run();

      // Every address one bit away from a register, so that no decoder bit is spare
      bus_q.delete();
      begin
        bit seen [logic [11:0]];
        for (int a = 0; a < 'h070; a += 4) begin
          if (regs.access_error(0, 12'(a), 3'd2)) continue;
          for (int b = 2; b < 12; b++) begin
            logic [11:0] near = 12'(a) ^ (12'd1 << b);
            if (seen.exists(near) || !regs.access_error(0, near, 3'd2)) continue;
            seen[near] = 1;
            push_write(near, CLEAR);
            push_read(near);
          end
        end
      end
      push_read(ADDR_STATUS);
      bus_run();

      // Another slave with wait states, idle and busy cycles, sequential transfers
      bus_q.delete();
      push(0, 2'b10, 1, 12'h030, 3'd2, $urandom, 3);
      push_write(12'h030, $urandom);
      push(0, 2'b10, 0, 12'h034, 3'd2, '0, 1);
      push_read(12'h030);
      push(1, 2'b00, 1, 12'h038, 3'd2, 32'h1111_1111, 0);
      push(1, 2'b01, 1, 12'h038, 3'd2, 32'h2222_2222, 0);
      push(0, 2'b10, 1, 12'h038, 3'd2, 32'h3333_3333, 0);
      push_read(12'h038);
      push(1, 2'b11, 1, 12'h03c, 3'd2, $urandom, 0);
      push(1, 2'b11, 0, 12'h03c, 3'd2, '0, 0);
      push(0, 2'b10, 0, 12'h000, 3'd2, '0, 5);
      push(1, 2'b10, 1, 12'h00c, 3'd2, '0, 0);
      push(0, 2'b10, 0, 12'h000, 3'd2, '0, 2);
      push_read(12'h03c);
      bus_run();

      // Command words; the staged set is made harmless first
      stage(linear(600.0, 0.0011, 0.5, 0.021), model.count_at(model.slot() + 5000));
      command_expect(32'h0000_0020, 1, "reserved bit 5");
      command_expect(32'h8000_0000, 1, "reserved bit 31");
      command_expect(32'h0000_0108, 1, "reserved bit 8 with SNAPSHOT");
      command_expect(SEGMENT | CANCEL, 1, "SEGMENT with CANCEL");
      command_expect(32'h0, 0, "empty COMMAND");
      status_expect(ST_PENDING, 0, "refused commands");
      snapshot();
      write_load_value(48'h1234_5678_9abc);
      command_expect(TIMELOAD | SNAPSHOT | CLEAR, 0, "TIMELOAD with SNAPSHOT and CLEAR");

      // Commands back to back, with reads behind them
      bus_q.delete();
      push_write(ADDR_COMMAND, CLEAR);
      push_write(ADDR_COMMAND, SNAPSHOT | CLEAR);
      push_write(ADDR_COMMAND, CLEAR);
      push_write(ADDR_COMMAND, SNAPSHOT);
      push_read(ADDR_COUNT);
      push_write(ADDR_COMMAND, CLEAR);
      push_write(ADDR_COMMAND, SNAPSHOT | CLEAR);
      push_read(ADDR_COUNT + 4);
      push_read(ADDR_EPOCH);
      push_read(ADDR_EPOCH + 4);
      push_read(ADDR_STATUS);
      bus_run();
      wait_slot(model.slot() + 200);
      snapshot();
      read(ADDR_COMMAND, value);
    endtask

    // TIMELOAD armed inside a gap. The first valid slot after the gap is an
    // epoch slot, placed so that the count's bits 6 to 3 carry into its upper
    // part there or not.
    task load_after_idle(term_t value, bit carry, set_t s);
      longint first, load_slot, at;
      term_t  prior;

      first     = model.slot() + 20;
      load_slot = first + 40;
      prior     = model.count_at(load_slot - 1);
      while ((&prior[6:3]) != carry) begin
        load_slot++;
        prior = model.count_at(load_slot - 1);
      end
      add_gap(first, load_slot - 1);
      epoch_extra.push_back(load_slot);

      write_load_value(value);
      wait_slot(first + 1);
      command_expect(TIMELOAD, 0, carry ? "TIMELOAD in idle, carry slot" : "TIMELOAD in idle, no carry");
      if (model.slot() >= load_slot - 1)
        fail($sformatf("TIMELOAD in idle ended at slot %0d, too close to the load at %0d",
                       model.slot(), load_slot));

      // Count, epoch and a switch on the loaded count
      wait_slot(load_slot + 20);
      snapshot();
      at = load_slot + 150;
      segment_count(s, value + term_t'(8 * (at - load_slot)), 0, "SEGMENT on a count loaded in idle");
      wait_slot(at + 10);
      status_expect(ST_PENDING, 0, "switch on a count loaded in idle");
      status_expect(ST_LATE, 0, "switch on a count loaded in idle");
      snapshot();
    endtask

    // Time-base loads while data flows
    task test_epoch();
      term_t  value;
      longint at;
      watchdog_clocks = 4000;
      epoch_period = 100;
      epoch_offset = 7;
      add_gap(1205, 1208);
      start_tracking(linear(800.0, 0.0017, 0.25, 0.0093));
      wait_slot(300);
      snapshot();

      // A jump that is neither a multiple of 4,096 words nor of a word
      value = model.count_at(model.slot()) + 48'd8 * (4096 * 3 + 1234) + 48'd5;
      write_load_value(value);
      command_expect(TIMELOAD, 0, "TIMELOAD");
      wait_slot(420);
      snapshot();
      at = model.slot() + 150;
      segment_at(linear(803.0, -0.0013, 0.8, -0.0211), at);
      wait_slot(at + 10);

      // Armed across an epoch slot that is not valid
      wait_slot(1120);
      write_load_value(48'h8000_0000_0003);
      command_expect(TIMELOAD, 0, "TIMELOAD over an invalid epoch");
      wait_slot(1250);
      snapshot();
      wait_slot(1320);
      snapshot();

      // Load and switch on one slot
      wait_slot(1410);
      value = model.count_at(1507) + 48'd8 * 50000 + 48'd4;
      write_load_value(value);
      command_expect(TIMELOAD, 0, "TIMELOAD for the switch");
      segment_count(linear(795.0, 0.0021, 0.05, 0.031), value, 0, "SEGMENT on the loaded count");
      status_expect(ST_PENDING, 1, "before the load");
      wait_slot(1520);
      status_expect(ST_PENDING, 0, "switch on the loaded count");
      status_expect(ST_LATE, 0, "switch on the loaded count");
      snapshot();
      wait_slot(1800);

      // Loads armed in idle, on and off a carry slot
      load_after_idle(48'h0123_4567_89F8, 1, linear(801.5, -0.0009, 0.6, 0.017));
      load_after_idle(48'h0000_8765_4325, 0, linear(798.0, 0.0012, 0.35, -0.024));
      wait_slot(model.slot() + 100);
    endtask

    // Random segments, dropouts and commands
    task test_mixed();
      logic [31:0] value;
      longint      at;
      watchdog_clocks = 6000;
      epoch_period = 200;
      epoch_offset = 17;
      drop_percent = 2;
      drop_first   = 0;
      drop_last    = 64'sd1 <<< 40;
      start_tracking(linear(1200.0, 0.0, 0.3, 0.05));
      for (int i = 0; i < 12; i++) begin
        real delay = 200.0 + real'($urandom % 3000000) / 1000.0;
        real rate  = (real'($urandom % 2000) - 1000.0) * 2.0 ** -15;
        at = model.slot() + 60 + $urandom % 100;
        segment_at(make_set(delay, rate, (real'($urandom % 200) - 100.0) * 2.0 ** -30, 0.0,
                            real'($urandom % 1000) / 1000.0,
                            (real'($urandom % 2000) - 1000.0) / 2001.0,
                            (real'($urandom % 200) - 100.0) * 2.0 ** -36, 0.0), at);
        case ($urandom % 4)
          0:       snapshot();
          1:       clear_flags();
          2:       read_status(value);
          default: wait_clocks(20);
        endcase
        wait_slot(at + 150 + $urandom % 200);
      end
    endtask

  endclass

  dtu_tb_env env;

  // Sample stream: compare, take into the model, drive the next word
  always @(negedge clk) begin
    if (env != null && env.model != null) begin
      env.stream_step();
      smp_valid = env.drive_valid;
      smp_epoch = env.drive_epoch;
      smp_data  = env.drive_data;
    end
  end

  initial begin
    #0.1;
    env = new(test, clk_period);
    env.run();
  end

endmodule
