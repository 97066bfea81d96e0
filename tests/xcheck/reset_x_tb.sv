// ===========================================================================
// reset_x_tb.sv: unknown values at the outputs after reset
// ===========================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD   = 12.5;
  localparam real HCLK_PERIOD  = 20.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  RUN_CYCLES   = 480;
  localparam int  REPORTS      = 5;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        rst_n   = 1'b1;
  logic        hresetn = 1'b1;
  logic        hsel    = 1'b0;
  logic [11:0] haddr   = '0;
  logic [1:0]  htrans  = 2'b00;
  logic        hwrite  = 1'b0;
  logic [2:0]  hsize   = 3'd0;
  logic [63:0] out_data;
  logic        out_valid;
  logic        out_invalid;
  logic        out_epoch;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [7:0]  scan_out;

  dtu u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_data    (16'h0000),
    .smp_valid   (1'b0),
    .smp_epoch   (1'b0),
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
    .hburst      (3'd0),
    .hprot       (4'd0),
    .hmastlock   (1'b0),
    .hready      (hreadyout),
    .hwdata      (32'h0),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  bit checking     = 1'b0;
  bit staging_read = 1'b0;
  int errors       = 0;
  int clk_checks   = 0;
  int hclk_checks  = 0;

  function automatic void fail(string message);
    if (errors < REPORTS) $display("%t  %s", $realtime, message);
    errors++;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      clk_checks++;
      if ($isunknown({out_valid, out_invalid, out_epoch})) begin
        fail($sformatf("out_valid %b out_invalid %b out_epoch %b", out_valid, out_invalid, out_epoch));
      end
      if ($isunknown(out_data)) begin
        fail($sformatf("out_data %h", out_data));
      end else if (out_valid === 1'b0 && out_data !== '0) begin
        fail($sformatf("out_data %h while out_valid is low", out_data));
      end
    end
  end

  // Staging registers have no reset, so their read data may be unknown
  always @(negedge hclk) begin
    if (checking) begin
      hclk_checks++;
      if ($isunknown({hreadyout, hresp})) begin
        fail($sformatf("hreadyout %b hresp %b", hreadyout, hresp));
      end
      if (!staging_read && $isunknown(hrdata)) begin
        fail($sformatf("hrdata %h", hrdata));
      end
    end
  end

  // --------------------------------------------------------------------------
  // AHB reads
  // --------------------------------------------------------------------------

  // Address phase from one falling edge, data phase sampled at the next.
  // The staging flag spans both phases and the edge after them, so that the
  // checker sees it whichever runs first on a shared edge.
  task automatic ahb_read(input logic [11:0] address, input string name, input bit staging = 1'b0);
    logic [31:0] data;
    @(negedge hclk);
    hsel         = 1'b1;
    haddr        = address;
    htrans       = 2'b10;
    hwrite       = 1'b0;
    hsize        = 3'd2;
    staging_read = staging;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    data   = hrdata;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("%s read: hreadyout %b hresp %b", name, hreadyout, hresp));
    end
    $display("%t  %s reads %h", $realtime, name, data);
    if (!staging && $isunknown(data)) fail($sformatf("%s reads %h", name, data));
    if (name == "ID" && data[31:16] !== 16'h4454) fail($sformatf("ID reads %h", data));
    @(negedge hclk);
    staging_read = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // Both resets with both clocks running. They fall after time zero,
    // because a register that is reset but not clocked would miss a reset
    // that is low from the start.
    #1;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge hclk);

    // hresetn leaves on an hclk edge, rst_n between clk edges
    @(posedge hclk);
    #1 hresetn = 1'b1;
    @(posedge clk);
    #4.1 rst_n = 1'b1;

    repeat (40) @(posedge clk);
    ahb_read(12'h000, "ID");
    ahb_read(12'h004, "STATUS");
    ahb_read(12'h060, "COUNT_LO");
    ahb_read(12'h06c, "EPOCH_HI");
    ahb_read(12'h010, "P_LO", 1'b1);
    repeat (20) @(posedge hclk);
    ahb_read(12'h004, "STATUS");
    ahb_read(12'h000, "ID");

    repeat (RUN_CYCLES) @(posedge clk);
    checking = 1'b0;

    $display("%0d clk and %0d hclk cycles checked, %0d unknown values", clk_checks, hclk_checks, errors);
    if (errors != 0) begin
      $error("reset X check FAIL");
    end else begin
      $display("reset X check PASS");
    end
    $finish;
  end

endmodule
