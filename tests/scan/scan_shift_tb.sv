// ===========================================================================
// scan_shift_tb.sv: shift test of the eight scan chains
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam int  MARGIN = 96;
  localparam real PERIOD = 40.0;

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------

  int length   [CHAINS];
  int inverted [CHAINS];
  int cycles;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        inverted[chain] = 0;
      end
      if (length[chain] + MARGIN > cycles) cycles = length[chain] + MARGIN;
    end
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Both tester clocks run at the shift period; hclk trails by a quarter
  // period so that the two domains never share an edge.
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial forever #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PERIOD / 4.0);
    forever #(PERIOD / 2.0) hclk = ~hclk;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [63:0]       out_data;
  logic              out_valid;
  logic              out_invalid;
  logic              out_epoch;
  logic [31:0]       hrdata;
  logic              hreadyout;
  logic              hresp;

  dtu u_dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .smp_data    (16'h0000),
    .smp_valid   (1'b0),
    .smp_epoch   (1'b0),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_invalid (out_invalid),
    .out_epoch   (out_epoch),
    .hclk        (hclk),
    .hresetn     (1'b1),
    .hsel        (1'b0),
    .haddr       (12'h000),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'd2),
    .hburst      (3'd0),
    .hprot       (4'd0),
    .hmastlock   (1'b0),
    .hready      (1'b1),
    .hwdata      (32'h0),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  logic [CHAINS-1:0] chain_clock;
  bit   [CHAINS-1:0] done = '0;
  int                errors  [CHAINS];
  int                checked [CHAINS];

  assign chain_clock = {hclk, {(CHAINS - 1){clk}}};

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    logic [31:0] lfsr = 32'h1 + 32'h9e37_79b9 * (chain + 1);
    logic        sent [$];
    int          cycle = 0;

    // Sample scan_out, then drive the next bit, on the falling edge
    always @(negedge chain_clock[chain]) begin
      if (!done[chain]) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[cycle - length[chain]] ^ inverted[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end

        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
        sent.push_back(lfsr[0]);
        cycle++;
        if (cycle > cycles) done[chain] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  initial begin
    int failed;
    wait (&done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] > 0) begin
        $display("chain %0d  length %4d  PASS  %0d bits compared", chain, length[chain], checked[chain]);
      end else begin
        $display("chain %0d  length %4d  FAIL  %0d of %0d bits wrong", chain, length[chain], errors[chain], checked[chain]);
        failed++;
      end
    end
    if (failed != 0) $error("%0d of %0d scan chains failed", failed, CHAINS);
    $finish;
  end

endmodule
