// ===========================================================================
// dtu_sram_2k_gating.sv: clock gating check of the 2 KB SRAM ports
// ===========================================================================

`timescale 1ns/1ps

// ===========================================================================
// Edge counts
// ===========================================================================

package dtu_sram_2k_gating_pkg;

  localparam int BANKS = 4;
  localparam int PORTS = 2;
  localparam int SHOWN = 40;

  int      macros = 0;
  int      tops   = 0;
  bit      bank_found [BANKS];

  // Inputs at the ports of dtu
  logic    scan_en    = 1'bx;
  logic    test_mode  = 1'bx;
  bit      reset_seen = 0;

  longint  edges      [BANKS][PORTS];
  longint  idle       [BANKS][PORTS];
  realtime first_idle [BANKS][PORTS];
  longint  early_edges = 0;
  longint  test_edges = 0;
  longint  unknown    = 0;
  longint  errors     = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN) $error("dtu-2k SRAM gating: %s", message);
    if (errors == SHOWN) $display("dtu-2k SRAM gating: further errors are counted only");
  endfunction

  // The bank is the index of the generate block g_bank around the macro
  function automatic int attach(string path);
    int open = -1;
    int bank;
    for (int i = 0; i + 7 <= path.len(); i++)
      if (path.substr(i, i + 6) == "g_bank[") open = i + 7;
    macros++;
    if (open < 0) begin
      fail($sformatf("macro %s is not inside g_bank[b]", path));
      return -1;
    end
    bank = path.substr(open, open).atoi();
    if (bank < 0 || bank >= BANKS || path.substr(open + 1, open + 1) != "]") begin
      fail($sformatf("macro %s has no bank 0 to 3", path));
      return -1;
    end
    if (bank_found[bank]) fail($sformatf("a second macro in bank %0d, %s", bank, path));
    bank_found[bank] = 1;
    return bank;
  endfunction

  // A rising edge at one port, with csb as the macro registers it. Only a
  // move to 1 is an edge: a clock that goes to x is counted as unknown, and
  // its move on to 1 is then judged as the edge. Gates and chip selects
  // start from x, so edges before the first rst_n low are counted alone.
  function automatic void clocked(int bank, int port, logic clock, logic csb);
    if (bank < 0) return;

    if (!reset_seen) begin
      early_edges++;
      return;
    end

    if (scan_en !== 1'b0 || test_mode !== 1'b0) begin
      test_edges++;
      return;
    end

    if (clock !== 1'b1 || $isunknown(csb)) begin
      unknown++;
      fail($sformatf("bank %0d port %0d has clk%0d %b and csb%0d %b at %0.3f ns", bank, port, port, clock,
                     port, csb, $realtime));
      return;
    end

    edges[bank][port]++;
    if (csb === 1'b1) begin
      if (idle[bank][port] == 0) first_idle[bank][port] = $realtime;
      idle[bank][port]++;
      fail($sformatf("bank %0d port %0d clocked with csb%0d high at %0.3f ns", bank, port, port, $realtime));
    end
  endfunction

endpackage

// ===========================================================================
// Probe on each 2 KB macro
// ===========================================================================

module dtu_sram_2k_gating_probe (
  input wire clk0,
  input wire csb0,
  input wire clk1,
  input wire csb1
);

  int bank = -1;

  initial bank = dtu_sram_2k_gating_pkg::attach($sformatf("%m"));

  always @(posedge clk0) dtu_sram_2k_gating_pkg::clocked(bank, 0, clk0, csb0);

  always @(posedge clk1) dtu_sram_2k_gating_pkg::clocked(bank, 1, clk1, csb1);

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 dtu_sram_2k_gating_probe u_gating_2k (
  .clk0 (clk0),
  .csb0 (csb0),
  .clk1 (clk1),
  .csb1 (csb1)
);

// ===========================================================================
// Test inputs and summary on dtu
// ===========================================================================

module dtu_sram_2k_gating_check (
  input wire rst_n,
  input wire scan_en,
  input wire test_mode
);

  import dtu_sram_2k_gating_pkg::*;

  initial tops++;

  always_comb begin
    dtu_sram_2k_gating_pkg::scan_en   = scan_en;
    dtu_sram_2k_gating_pkg::test_mode = test_mode;
    if (rst_n === 1'b0) dtu_sram_2k_gating_pkg::reset_seen = 1;
  end

  // Every run of the set writes and reads more than a thousand slots, and
  // consecutive valid slots step through all four banks for both ports, so
  // a port that never sees an edge has a gate that never opens. A run that
  // writes or reads nothing also fails the organization check.
  final begin
    string  ports;
    longint idle_edges;

    ports      = "";
    idle_edges = 0;

    if (tops != 1) fail($sformatf("bound to %0d instances of dtu, expected 1", tops));
    if (macros != BANKS) fail($sformatf("found %0d 2 KB SRAM macros, expected %0d", macros, BANKS));

    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (edges[b][p] == 0)
          fail($sformatf("bank %0d port %0d saw no edge with scan_en and test_mode low", b, p));
        idle_edges += idle[b][p];
        ports = {ports, $sformatf("bank %0d port %0d %0d edges, %0d idle", b, p, edges[b][p], idle[b][p])};
        if (idle[b][p] != 0) ports = {ports, $sformatf(" from %0.3f ns", first_idle[b][p])};
        ports = {ports, "; "};
      end
    end

    $display("dtu-2k SRAM gating: %s%0d edges before reset, %0d scan or test-mode edges, %0d unknown, %0d idle edges in all, %0d errors",
             ports, early_edges, test_edges, unknown, idle_edges, errors);
  end

endmodule

bind dtu dtu_sram_2k_gating_check u_sram_2k_gating (
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .test_mode (test_mode)
);
