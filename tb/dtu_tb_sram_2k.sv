// ===========================================================================
// dtu_tb_sram_2k.sv: delay buffer organization check of dtu-2k
// ===========================================================================

`timescale 1ns/1ps

// ===========================================================================
// Port records
// ===========================================================================

package dtu_tb_sram_2k_pkg;

  localparam int     BANKS = 4;
  localparam longint NONE  = -(64'sd1 <<< 40);

  typedef struct {
    int          bank;
    bit          read;
    logic        csb;
    logic        web;
    logic [3:0]  wmask;
    logic [8:0]  row;
    logic [31:0] data;
    realtime     at;
  } access_t;

  int      macros = 0;
  bit      bank_found [BANKS];
  access_t accesses [$];

  // Windows of the reference model for the slot read at the next edge, where
  // a bench with the model fills them
  bit      model_attached = 0;
  longint  model_next     = NONE;
  longint  model_slot     = NONE;
  longint  model_windows [$];

  // The bank is the index of the generate block g_bank around the macro
  function automatic int attach(string path);
    int open = -1;
    int bank;
    for (int i = 0; i + 7 <= path.len(); i++)
      if (path.substr(i, i + 6) == "g_bank[") open = i + 7;
    macros++;
    if (open < 0) begin
      $error("dtu-2k SRAM: macro %s is not inside g_bank[b]", path);
      return -1;
    end
    bank = path.substr(open, open).atoi();
    if (bank < 0 || bank >= BANKS || path.substr(open + 1, open + 1) != "]") begin
      $error("dtu-2k SRAM: macro %s has no bank 0 to 3", path);
      return -1;
    end
    if (bank_found[bank]) $error("dtu-2k SRAM: a second macro in bank %0d, %s", bank, path);
    bank_found[bank] = 1;
    return bank;
  endfunction

  function automatic void seen(int bank, bit read, logic csb, logic web, logic [3:0] wmask,
                               logic [8:0] row, logic [31:0] data);
    access_t a;
    a.bank  = bank;
    a.read  = read;
    a.csb   = csb;
    a.web   = web;
    a.wmask = wmask;
    a.row   = row;
    a.data  = data;
    a.at    = $realtime;
    accesses.push_back(a);
  endfunction

endpackage

// ===========================================================================
// Probe on each 2 KB macro
// ===========================================================================

module dtu_tb_sram_2k_probe (
  input wire        clk0,
  input wire        csb0,
  input wire        web0,
  input wire [3:0]  wmask0,
  input wire [8:0]  addr0,
  input wire [31:0] din0,
  input wire        clk1,
  input wire        csb1,
  input wire [8:0]  addr1
);

  int bank;

  initial bank = dtu_tb_sram_2k_pkg::attach($sformatf("%m"));

  // Inputs as the macro registers them on its own rising edges
  always @(posedge clk0)
    if (csb0 !== 1'b1) dtu_tb_sram_2k_pkg::seen(bank, 0, csb0, web0, wmask0, addr0, din0);

  always @(posedge clk1)
    if (csb1 !== 1'b1) dtu_tb_sram_2k_pkg::seen(bank, 1, csb1, 1'b1, 4'b0000, addr1, 32'h0);

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 dtu_tb_sram_2k_probe u_probe_2k (
  .clk0   (clk0),
  .csb0   (csb0),
  .web0   (web0),
  .wmask0 (wmask0),
  .addr0  (addr0),
  .din0   (din0),
  .clk1   (clk1),
  .csb1   (csb1),
  .addr1  (addr1)
);

// ===========================================================================
// Check on the ports of dtu
// ===========================================================================

module dtu_tb_sram_2k_check (
  input wire        clk,
  input wire        rst_n,
  input wire        test_mode,
  input wire        scan_en,
  input wire        smp_valid,
  input wire [15:0] smp_data
);

  import dtu_tb_sram_2k_pkg::*;

  localparam int ROWS      = 512;
  localparam int WORDS     = 2048;
  localparam int SPAN      = 4096;
  localparam int HISTORY   = 8192;
  localparam int DW_MIN    = 12;
  localparam int DW_MAX    = 4086;
  localparam int SHOWN     = 40;
  localparam longint EMPTY   = -1;
  localparam longint SPOILED = -2;

  // -------------------------------------------------------------------------
  // Slots as the design numbers them
  // -------------------------------------------------------------------------

  // Two-stage reset synchronizer with the test-mode bypass, as at rst_n
  logic sync1;
  logic sync2;
  wire  srst_n = test_mode ? rst_n : sync2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync1 <= 1'b0;
      sync2 <= 1'b0;
    end else begin
      sync1 <= 1'b1;
      sync2 <= sync1;
    end
  end

  longint      slot       = NONE;
  longint      edge_slot  = NONE;
  bit          edge_test  = 0;
  bit          edge_scan  = 0;
  realtime     rise_at    = -1.0;
  bit          reset_seen = 0;
  bit          numbered   = 0;
  bit          edge_numbered = 0;
  longint      history_slot  [HISTORY];
  bit          history_valid [HISTORY];
  logic [15:0] history_data  [HISTORY];
  bit          history_due   [HISTORY];

  // Slot held in each half of each row, since the last reset
  longint      shadow [BANKS][ROWS][2];

  always @(negedge srst_n) begin
    slot       = NONE;
    reset_seen = 1;
    numbered   = 1;
  end

  // The pointer counts every edge out of reset. The edge takes slot m (E1),
  // writes slot m - 1 (E2) and reads for slot m - 2 (E3). scan_en opens
  // every clock gate, after which the pointer no longer follows the count
  // of edges, so slots are numbered again only from the next reset.
  always @(posedge clk) begin
    int h;
    rise_at       = $realtime;
    edge_test     = test_mode === 1'b1;
    edge_scan     = scan_en === 1'b1;
    edge_numbered = numbered;
    if (edge_scan && srst_n !== 1'b0) numbered = 0;
    if (reset_seen && srst_n === 1'b1) begin
      // The edge before a reset still has its accesses checked, so the
      // shadow is cleared only when slot 0 is taken
      if (slot == NONE) foreach (shadow[b, r, half]) shadow[b][r][half] = EMPTY;
      slot               = slot == NONE ? 0 : slot + 1;
      h                  = int'(slot % HISTORY);
      history_slot[h]    = slot;
      history_valid[h]   = smp_valid === 1'b1;
      history_data[h]    = smp_data;
      history_due[h]     = 0;
      edge_slot          = slot;
    end else begin
      edge_slot = NONE;
    end
  end

  function automatic bit valid_at(longint m);
    int h = int'(m % HISTORY);
    return m >= 0 && history_slot[h] == m && history_valid[h];
  endfunction

  // A valid slot is not written while test_mode is high
  function automatic bit written_at(longint m);
    int h = int'(m % HISTORY);
    return valid_at(m) && history_due[h];
  endfunction

  function automatic logic [15:0] data_at(longint m);
    return history_data[int'(m % HISTORY)];
  endfunction

  // -------------------------------------------------------------------------
  // Results
  // -------------------------------------------------------------------------

  longint errors        = 0;
  longint writes        = 0;
  longint reads         = 0;
  longint model_matched = 0;
  longint test_edges    = 0;
  longint scan_edges    = 0;
  longint lost_edges    = 0;
  longint nearest       = SPAN;
  longint farthest      = 0;
  longint off_edge      = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN) $error("dtu-2k SRAM: %s", message);
    if (errors == SHOWN) $display("dtu-2k SRAM: further errors are counted only");
  endfunction

  function automatic string half_name(longint m);
    return m[0] ? "odd" : "even";
  endfunction

  function automatic string edge_name(string stage, longint m);
    if (m < 0) return "an edge before slot 0";
    return $sformatf("%s of slot %0d", stage, m);
  endfunction

  // -------------------------------------------------------------------------
  // Port 0 at E2
  // -------------------------------------------------------------------------

  function automatic void check_writes(longint w, bit due, access_t seen [$]);
    logic [1:0]  bank;
    logic [8:0]  row;
    logic [3:0]  mask;
    logic [15:0] word;

    if (!due) begin
      foreach (seen[i])
        fail($sformatf("bank %0d row %0d written at %s, which carries no valid word", seen[i].bank,
                       seen[i].row, edge_name("E2", w)));
    end else if (seen.size() != 1) begin
      fail($sformatf("slot %0d written %0d times, expected once in bank %0d", w, seen.size(), w[2:1]));
    end

    if (due) history_due[int'(w % HISTORY)] = 1;
    bank = w[2:1];
    row  = w[11:3];
    mask = w[0] ? 4'b1100 : 4'b0011;
    word = due ? data_at(w) : 'x;
    foreach (seen[i]) begin
      access_t a = seen[i];
      if (due) begin
        if (a.web !== 1'b0)
          fail($sformatf("slot %0d: port 0 of bank %0d has web0 %b, expected a write", w, a.bank, a.web));
        if (a.bank != bank)
          fail($sformatf("slot %0d written to bank %0d, expected bank %0d", w, a.bank, bank));
        if (a.row !== row)
          fail($sformatf("slot %0d written at row %0d, expected row %0d", w, a.row, row));
        if (a.wmask !== mask)
          fail($sformatf("slot %0d written with wmask0 %b, expected %b for an %s slot", w, a.wmask, mask,
                         half_name(w)));
        if (a.data !== {word, word})
          fail($sformatf("slot %0d written with din0 %h, expected %h", w, a.data, {word, word}));
        writes++;
      end
      if (!$isunknown({a.web, a.row, a.wmask}) && a.web == 1'b0 && a.bank >= 0) begin
        for (int h = 0; h < 2; h++) begin
          if (a.wmask[2*h +: 2] == 2'b11) shadow[a.bank][a.row][h] = w;
          else if (a.wmask[2*h +: 2] != 2'b00) shadow[a.bank][a.row][h] = SPOILED;
        end
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Port 1 at E3
  // -------------------------------------------------------------------------

  function automatic string slot_name(longint s);
    if (s == EMPTY) return "nothing";
    if (s == SPOILED) return "a partial write";
    return $sformatf("slot %0d", s);
  endfunction

  // Words q0 and q0 + 1 must hold the window of slot r, which is the model's
  // where a bench provides it
  function automatic void check_reads(longint r, bit due, access_t seen [$], access_t written [$]);
    bit         read_bank [BANKS];
    logic [8:0] read_row  [BANKS];
    int         banks = 0;
    int         first = -1;
    longint     q0, distance, oldest;
    string      windows;
    bit         matched;

    if (!due) begin
      foreach (seen[i])
        fail($sformatf("bank %0d row %0d read at %s, which carries no valid word", seen[i].bank,
                       seen[i].row, edge_name("E3", r)));
      return;
    end

    foreach (read_bank[b]) read_bank[b] = 0;
    foreach (seen[i]) begin
      if (seen[i].bank < 0) continue;
      read_bank[seen[i].bank] = 1;
      read_row[seen[i].bank]  = seen[i].row;
      banks++;
    end
    reads++;
    if (banks != 2) begin
      fail($sformatf("slot %0d read from %0d banks, expected 2", r, banks));
      return;
    end
    for (int b = 0; b < BANKS; b++)
      if (read_bank[b] && read_bank[(b + 1) % BANKS]) first = b;
    if (first < 0) begin
      fail($sformatf("slot %0d read banks %b, which are not consecutive", r,
                     {read_bank[3], read_bank[2], read_bank[1], read_bank[0]}));
      return;
    end
    if ($isunknown({read_row[first], read_row[(first + 1) % BANKS]})) begin
      fail($sformatf("slot %0d read at an unknown row", r));
      return;
    end

    // Row in its write
    foreach (written[i])
      if (written[i].bank >= 0 && read_bank[written[i].bank] && read_row[written[i].bank] === written[i].row)
        fail($sformatf("slot %0d: bank %0d row %0d read while it is written", r, written[i].bank,
                       written[i].row));

    // Consecutive words, within the buffer span
    q0 = 4 * longint'(read_row[first]) + first;
    if (read_row[(first + 1) % BANKS] != 9'(((q0 + 1) % WORDS) >> 2)) begin
      fail($sformatf("slot %0d: bank %0d reads row %0d and bank %0d row %0d, not words %0d and %0d", r, first,
                     read_row[first], (first + 1) % BANKS, read_row[(first + 1) % BANKS], q0, (q0 + 1) % WORDS));
      return;
    end
    distance = ((r - 2 * q0) % SPAN + SPAN) % SPAN;
    if (distance < DW_MIN || distance > DW_MAX + 1) begin
      fail($sformatf("slot %0d read words %0d and %0d (slots %0d to %0d), outside the windows of Dw = %0d to %0d",
                     r, q0, (q0 + 1) % WORDS, r - distance, r - distance + 3, DW_MIN, DW_MAX));
      return;
    end

    if (distance < nearest) nearest = distance;
    if (distance > farthest) farthest = distance;

    // Each slot of the two words that was due to be written must be there
    oldest = r - distance;
    for (longint a = oldest; a < oldest + 4; a++) begin
      longint q      = (a >>> 1) % WORDS;
      longint holder;
      if (!written_at(a)) continue;
      holder = shadow[q % BANKS][q >> 2][a & 1];
      if (holder != a)
        fail($sformatf("slot %0d read word %0d (bank %0d row %0d), whose %s half holds %s, expected slot %0d",
                       r, q, q % BANKS, q >> 2, half_name(a), slot_name(holder), a));
    end

    // Window of the reference model, to the word
    if (!model_attached) return;
    if (model_slot != r) begin
      fail($sformatf("slot %0d read, but the model window was fetched for slot %0d", r, model_slot));
      return;
    end
    if (model_windows.size() == 0) begin
      fail($sformatf("slot %0d read, but the model holds no result for it", r));
      return;
    end
    matched = 0;
    windows = "";
    foreach (model_windows[i]) begin
      if (((model_windows[i] >>> 1) & (WORDS - 1)) == q0) matched = 1;
      windows = {windows, $sformatf(" %0d", model_windows[i])};
    end
    if (matched) model_matched++;
    else fail($sformatf("slot %0d read words %0d and %0d, the model's window W =%s lies in words %0d and %0d",
                        r, q0, (q0 + 1) % WORDS, windows, (model_windows[0] >>> 1) & (WORDS - 1),
                        ((model_windows[0] >>> 1) + 1) & (WORDS - 1)));
  endfunction

  // -------------------------------------------------------------------------
  // Accesses of the last rising edge, sorted at the falling edge
  // -------------------------------------------------------------------------

  always @(negedge clk) begin
    access_t seen [$];
    access_t written [$];
    access_t taken [$];
    longint  w, r;

    seen = accesses;
    accesses.delete();
    written.delete();
    taken.delete();
    if (reset_seen) begin
      if (edge_test) test_edges++;
      if (edge_scan) scan_edges++;
      if (!edge_numbered && edge_slot != NONE) lost_edges++;
      foreach (seen[i]) begin
        if (seen[i].at != rise_at) begin
          off_edge++;
          fail($sformatf("bank %0d port %0d accessed at %0.3f ns, off the rising edge of clk at %0.3f ns",
                         seen[i].bank, seen[i].read, seen[i].at, rise_at));
        end else if (seen[i].csb !== 1'b0) begin
          fail($sformatf("bank %0d port %0d has csb %b at a rising edge", seen[i].bank, seen[i].read,
                         seen[i].csb));
        end else if (edge_test) begin
          fail($sformatf("bank %0d port %0d accessed while test_mode is high", seen[i].bank, seen[i].read));
        end else if (seen[i].read) begin
          taken.push_back(seen[i]);
        end else begin
          written.push_back(seen[i]);
        end
      end

      if (edge_numbered) begin
        w = edge_slot == NONE ? NONE : edge_slot - 1;
        r = edge_slot == NONE ? NONE : edge_slot - 2;
        check_writes(w, valid_at(w) && !edge_test, written);
        check_reads(r, valid_at(r) && !edge_test, taken, written);
      end
    end
    model_next = edge_slot == NONE || !numbered ? NONE : edge_slot - 1;
  end

  // -------------------------------------------------------------------------
  // Summary
  // -------------------------------------------------------------------------

  final begin
    if (macros != BANKS)
      fail($sformatf("the probe found %0d 2 KB SRAM macros, expected %0d", macros, BANKS));
    if (writes == 0 || reads == 0)
      fail("no write or no read was checked");
    $display("dtu-2k SRAM organization: %0d macros, %0d writes, %0d slots of reads (%0d to %0d slots back), %0d windows against the model%s, %0d test-mode edges, %0d scan edges, %0d edges unnumbered after scan_en, %0d off the edge, %0d errors",
             macros, writes, reads, nearest, farthest, model_matched, model_attached ? "" : " (no model)", test_edges,
             scan_edges, lost_edges, off_edge, errors);
  end

endmodule

bind dtu dtu_tb_sram_2k_check u_sram_2k_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .smp_valid (smp_valid),
  .smp_data  (smp_data)
);
