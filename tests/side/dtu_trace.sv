// ===========================================================================
// dtu_trace.sv: trace of every port of dtu at each clock edge
// ===========================================================================

`timescale 1ns/1ps

module dtu_trace (
  input wire        clk,
  input wire        rst_n,
  input wire [15:0] smp_data,
  input wire        smp_valid,
  input wire        smp_epoch,
  input wire [63:0] out_data,
  input wire        out_valid,
  input wire        out_invalid,
  input wire        out_epoch,
  input wire        hclk,
  input wire        hresetn,
  input wire        hsel,
  input wire [11:0] haddr,
  input wire [1:0]  htrans,
  input wire        hwrite,
  input wire [2:0]  hsize,
  input wire [2:0]  hburst,
  input wire [3:0]  hprot,
  input wire        hmastlock,
  input wire        hready,
  input wire [31:0] hwdata,
  input wire [31:0] hrdata,
  input wire        hreadyout,
  input wire        hresp,
  input wire        scan_en,
  input wire        test_mode,
  input wire [7:0]  scan_in,
  input wire [7:0]  scan_out
);

  integer fd;
  string  path;
  longint lines = 0;

  // Selftest of the compare: the sample outputs one clk late
`ifdef DTU_TRACE_LATE
  logic [66:0] out_late;

  always @(posedge clk) out_late <= {out_valid, out_invalid, out_epoch, out_data};

  wire  [66:0] out_traced = out_late;
`else
  wire  [66:0] out_traced = {out_valid, out_invalid, out_epoch, out_data};
`endif

  initial begin
    if (!$value$plusargs("trace=%s", path)) $fatal(1, "dtu_trace: no +trace=FILE");
    fd = $fopen(path, "w");
    if (fd == 0) $fatal(1, "dtu_trace: cannot write %s", path);
    $fdisplay(fd, "# ns clock rst_n smp_valid smp_epoch smp_data hresetn hsel haddr htrans hwrite hsize hburst hprot hmastlock hready hwdata scan_en test_mode scan_in out_valid out_invalid out_epoch out_data hrdata hreadyout hresp scan_out");
  end

  // Values at the end of the edge's time step, so that the order of
  // processes within the step cannot change a line
`define DTU_TRACE_LINE(CLOCK) \
    $fstrobe(fd, "%0.3f %s %b %b %b %h %b %b %h %h %b %h %h %h %b %b %h %b %b %h %b %b %b %h %h %b %b %h", \
             $realtime, CLOCK, rst_n, smp_valid, smp_epoch, smp_data, hresetn, hsel, haddr, htrans, hwrite, \
             hsize, hburst, hprot, hmastlock, hready, hwdata, scan_en, test_mode, scan_in, out_traced[66], \
             out_traced[65], out_traced[64], out_traced[63:0], hrdata, hreadyout, hresp, scan_out)

  always @(posedge clk) begin
    lines++;
    `DTU_TRACE_LINE("clk");
  end

  always @(posedge hclk) begin
    lines++;
    `DTU_TRACE_LINE("hclk");
  end

`undef DTU_TRACE_LINE

  final begin
    $fdisplay(fd, "# end %0d", lines);
    $fclose(fd);
  end

endmodule

bind dtu dtu_trace u_trace (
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
