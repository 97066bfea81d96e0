// ===========================================================================
// dtu_side_tb.sv: random stimulus for the side-by-side trace compare
// ===========================================================================

`timescale 1ns/1ps

module dtu_side_tb;

  localparam real CLK_PERIOD  = 12.5;
  localparam real HCLK_PERIOD = 20.0;
  // No hclk edge comes closer than 0.45 ns to a clk edge
  localparam real HCLK_PHASE  = 3.3;
  // Asynchronous pin changes keep this far from every clock edge
  localparam real QUIET       = 1.0;

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_STAGE   = 12'h010;
  localparam logic [11:0] ADDR_SWITCH  = 12'h050;
  localparam logic [11:0] ADDR_TLOAD   = 12'h058;
  localparam logic [11:0] ADDR_COUNT   = 12'h060;
  localparam logic [11:0] ADDR_EPOCH   = 12'h068;

  localparam logic [31:0] SEGMENT  = 32'h01;
  localparam logic [31:0] CANCEL   = 32'h02;
  localparam logic [31:0] TIMELOAD = 32'h04;
  localparam logic [31:0] SNAPSHOT = 32'h08;
  localparam logic [31:0] CLEAR    = 32'h10;

  // ========================================================================
  // Pins
  // ========================================================================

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

  wire         hready = hreadyout;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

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
  // Run length and seeds
  // ========================================================================

  longint clocks = 0;
  longint length;

  function automatic void seed_process(int offset);
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    process::self().srandom(seed * 7919 + offset);
  endfunction

  always @(posedge clk) clocks <= clocks + 1;

  // Distance of time t from the nearest edge of either clock
  function automatic real edge_distance(real t);
    real clk_off  = t - CLK_PERIOD / 2.0 * $floor(t / (CLK_PERIOD / 2.0));
    real hclk_rel = t - HCLK_PHASE;
    real hclk_off = hclk_rel - HCLK_PERIOD / 2.0 * $floor(hclk_rel / (HCLK_PERIOD / 2.0));
    real d        = clk_off;
    if (CLK_PERIOD / 2.0 - clk_off < d) d = CLK_PERIOD / 2.0 - clk_off;
    if (hclk_rel >= 0.0) begin
      if (hclk_off < d) d = hclk_off;
      if (HCLK_PERIOD / 2.0 - hclk_off < d) d = HCLK_PERIOD / 2.0 - hclk_off;
    end
    return d;
  endfunction

  // Waits a random 0.5 to 12 ns, then on to a moment clear of every edge
  task automatic wait_quiet();
    #(0.5 + 0.25 * real'($urandom_range(46)));
    while (edge_distance($realtime) < QUIET) #0.25;
  endtask

  // ========================================================================
  // Sample stream
  // ========================================================================

  // Bursts of valid slots between gaps, driven at the falling edge
  initial begin
    int run;
    bit valid;
    seed_process(1);
    run   = 0;
    valid = 1'b1;
    forever begin
      @(negedge clk);
      if (run == 0) begin
        valid = !valid;
        case ($urandom_range(9))
          0:       run = $urandom_range(600, 200);
          1, 2:    run = $urandom_range(40, 1);
          default: run = valid ? $urandom_range(3000, 100) : $urandom_range(8, 1);
        endcase
      end
      run--;
      smp_valid = valid;
      smp_data  = 16'($urandom);
      smp_epoch = valid ? ($urandom_range(63) == 0) : 1'($urandom);
    end
  end

  // ========================================================================
  // AHB-Lite master
  // ========================================================================

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
  } xfer_t;

  xfer_t  bus_queue [$];
  xfer_t  address_phase;
  xfer_t  data_phase;
  bit     address_busy = 0;
  bit     data_busy    = 0;
  longint bus_sent     = 0;
  longint bus_done     = 0;
  xfer_t  last_done;

  bit bus_seeded = 0;

  // Transfers advance at each hclk edge with hready high, and a reset drops
  // them
  always @(posedge hclk) begin
    if (!bus_seeded) begin
      seed_process(4);
      bus_seeded = 1;
    end
    if (hresetn !== 1'b1) begin
      bus_done     = bus_done + address_busy + data_busy + bus_queue.size();
      address_busy = 0;
      data_busy    = 0;
      bus_queue.delete();
    end else if (hready === 1'b1) begin
      if (data_busy) begin
        data_phase.rdata = hrdata;
        last_done        = data_phase;
        bus_done++;
      end
      data_busy  = address_busy;
      data_phase = address_phase;
      address_busy = 0;
      if (bus_queue.size() > 0 && $urandom_range(4) != 0) begin
        address_phase = bus_queue.pop_front();
        address_busy  = 1;
      end
    end
    hsel      <= #1 address_busy ? 1'b1 : 1'($urandom_range(3) == 0);
    htrans    <= #1 address_busy ? 2'b10 : 2'b00;
    haddr     <= #1 address_busy ? address_phase.addr : 12'($urandom);
    hwrite    <= #1 address_busy ? address_phase.write : 1'($urandom);
    hsize     <= #1 address_busy ? address_phase.size : 3'd2;
    hburst    <= #1 3'($urandom);
    hprot     <= #1 4'($urandom);
    hmastlock <= #1 1'($urandom_range(7) == 0);
    if (hready === 1'b1) hwdata <= #1 data_busy && data_phase.write ? data_phase.wdata : 32'($urandom);
  end

  task automatic transfer(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2);
    xfer_t x;
    x.write = write;
    x.addr  = addr;
    x.size  = size;
    x.wdata = wdata;
    x.rdata = '0;
    bus_queue.push_back(x);
    bus_sent++;
  endtask

  task automatic bus_wait();
    while (bus_done < bus_sent) @(posedge hclk);
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data);
    transfer(1, addr, data);
    bus_wait();
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data);
    transfer(0, addr, '0);
    bus_wait();
    data = last_done.rdata;
  endtask

  // ========================================================================
  // Register traffic
  // ========================================================================

  logic [47:0] count_seen = '0;

  function automatic logic [47:0] signed_term(int bits);
    logic [47:0] value = {$urandom, $urandom};
    value = value & ((48'd1 << bits) - 1);
    return $urandom_range(1) ? value : -value;
  endfunction

  // Delays from below the lower guard bound to above the upper one, most
  // of them inside
  task automatic stage_segment();
    logic [47:0] set [8];
    logic [47:0] delay;
    logic [47:0] switch_count;
    case ($urandom_range(9))
      0:       delay = 48'($urandom_range(120)) << 32;
      1:       delay = 48'($urandom_range(33000, 32600)) << 32;
      default: delay = 48'($urandom_range(32700, 60)) << 32;
    endcase
    set[0] = delay | 48'($urandom);
    set[1] = signed_term($urandom_range(46, 30));
    set[2] = $urandom_range(3) == 0 ? signed_term($urandom_range(40, 20)) : '0;
    set[3] = $urandom_range(7) == 0 ? signed_term($urandom_range(40, 10)) : '0;
    set[4] = {$urandom, $urandom};
    set[5] = signed_term($urandom_range(47, 30));
    set[6] = $urandom_range(3) == 0 ? signed_term($urandom_range(40, 20)) : '0;
    set[7] = $urandom_range(7) == 0 ? signed_term($urandom_range(40, 10)) : '0;
    switch_count = count_seen + 48'(8 * $urandom_range(600, 40));
    if ($urandom_range(7) == 0) switch_count = {$urandom, $urandom};
    for (int i = 0; i < 8; i++) begin
      transfer(1, ADDR_STAGE + 12'(8 * i), set[i][31:0]);
      transfer(1, ADDR_STAGE + 12'(8 * i + 4), {16'($urandom), set[i][47:32]});
    end
    transfer(1, ADDR_SWITCH, switch_count[31:0]);
    transfer(1, ADDR_SWITCH + 4, {16'($urandom), switch_count[47:32]});
    bus_wait();
  endtask

  task automatic snapshot();
    logic [31:0] low, high;
    write(ADDR_COMMAND, SNAPSHOT);
    read(ADDR_COUNT, low);
    read(ADDR_COUNT + 4, high);
    count_seen = {high[15:0], low};
  endtask

  // Any address, size and alignment, including those that get ERROR
  task automatic random_access();
    logic [11:0] addr = 12'($urandom_range(27) * 4);
    logic [2:0]  size = 3'd2;
    logic [31:0] data;
    if ($urandom_range(15) == 0) addr = addr + 12'($urandom_range(3));
    if ($urandom_range(15) == 0) size = 3'($urandom_range(2));
    if ($urandom_range(31) == 0) addr = 12'($urandom);
    if (addr == ADDR_COMMAND && $urandom_range(1)) data = 32'(1 << $urandom_range(4));
    else data = $urandom;
    transfer($urandom_range(1), addr, data, size);
  endtask

  initial begin
    logic [31:0] value;
    seed_process(2);
    @(posedge hresetn);
    forever begin
      case ($urandom_range(15))
        0, 1, 2: begin
          snapshot();
          stage_segment();
          write(ADDR_COMMAND, $urandom_range(5) == 0 ? (SEGMENT | CLEAR) : SEGMENT);
        end
        3:       write(ADDR_COMMAND, CANCEL);
        4:       write(ADDR_COMMAND, CLEAR);
        5:       snapshot();
        6: begin
          write(ADDR_TLOAD, $urandom);
          write(ADDR_TLOAD + 4, $urandom);
          write(ADDR_COMMAND, TIMELOAD);
        end
        7:       write(ADDR_COMMAND, $urandom_range(3) == 0 ? $urandom : 32'($urandom_range(31)));
        8, 9, 10: begin
          repeat ($urandom_range(6, 1)) random_access();
          bus_wait();
        end
        default: read(ADDR_STATUS, value);
      endcase
      repeat ($urandom_range(3) == 0 ? $urandom_range(400) : $urandom_range(8)) @(posedge hclk);
    end
  end

  // ========================================================================
  // Resets, test mode and scan enable
  // ========================================================================

  task automatic sample_reset(int held);
    wait_quiet();
    rst_n = 1'b0;
    repeat (held) @(posedge clk);
    wait_quiet();
    rst_n = 1'b1;
  endtask

  // The master releases hresetn just after an hclk edge
  task automatic fabric_reset(int held);
    wait_quiet();
    hresetn = 1'b0;
    repeat (held) @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  bit scan_used = 0;

  task automatic mode_stretch(bit test, bit scan, int held);
    scan_used = scan_used | scan;
    wait_quiet();
    test_mode = test;
    scan_en   = scan;
    repeat (held) begin
      @(negedge clk);
      if (scan) scan_in = 8'($urandom);
    end
    wait_quiet();
    scan_en   = 1'b0;
    wait_quiet();
    test_mode = 1'b0;
    scan_in   = '0;
  endtask

  initial begin
    seed_process(3);
    if (!$value$plusargs("clocks=%d", length)) length = 40000;

    // Power-up: both resets fall, then rise
    #(CLK_PERIOD * 1.3);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    wait_quiet();
    rst_n = 1'b1;

    while (clocks < length) begin
      repeat ($urandom_range(3000, 200)) @(posedge clk);
      case ($urandom_range(13))
        0, 1:  sample_reset($urandom_range(30, 1));
        2:     fabric_reset($urandom_range(6, 1));
        3: fork
             sample_reset($urandom_range(30, 1));
             fabric_reset($urandom_range(6, 1));
           join
        4, 5:  mode_stretch(1, 1, $urandom_range(200, 10));
        6:     mode_stretch(1, 0, $urandom_range(100, 2));
        7:     mode_stretch(0, 1, $urandom_range(100, 1));
        8: begin
             // Shift mode across a sample reset, as a scan test starts
             fork
               mode_stretch(1, 1, $urandom_range(120, 40));
               begin
                 repeat ($urandom_range(20, 5)) @(posedge clk);
                 sample_reset($urandom_range(20, 1));
               end
             join
           end
        default: ;
      endcase
      // Most scan stretches end in a sample reset, which numbers the slots
      // anew for the organization check
      if (scan_used && $urandom_range(3) != 0) sample_reset($urandom_range(10, 1));
      scan_used = 0;
    end
    $display("dtu_side_tb: %0d clocks, %0d bus transfers", clocks, bus_done);
    $finish;
  end

endmodule
