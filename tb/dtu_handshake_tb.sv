// ===========================================================================
// dtu_handshake_tb.sv: COMMAND handshake, its wait states and resets
// ===========================================================================

`timescale 1ns/1ps

module dtu_handshake_tb;

  // ========================================================================
  // Constants
  // ========================================================================

  localparam real CLK_PERIOD  = 12.5;
  // A run may slow hclk with +hclk_period=NS, 20 ns or longer
  localparam real HCLK_RATED  = 20.0;
  // First hclk edge at 13.3 ns, so that no hclk edge meets a clk edge
  localparam real HCLK_START  = 3.3;
  // Five hclk edges take every place against clk, which repeats each 100 ns
  localparam int  PHASES      = 5;
  localparam int  WAIT_LIMIT  = 200;
  localparam real RUN_LIMIT   = 1.0e7;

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

  localparam int ST_PENDING = 0;
  localparam int ST_GUARD   = 1;
  localparam int ST_LATE    = 2;
  localparam int ST_LOST    = 3;
  localparam int ST_SRST    = 4;

  // COMMAND wait states in simulation without crossing delays: alone,
  // behind a returning handshake, and with the address phase in the last
  // cycle of the COMMAND before
  localparam int ALONE_WAITS   = 6;
  localparam int WAITING_WAITS = 8;
  localparam int BEHIND_WAITS  = 9;
  // 0 to 8 idle cycles ahead of the second COMMAND of a pair
  localparam int GAPS          = 9;

  localparam logic [47:0] LOAD_VALUE   = 48'habc0_0190_0000;
  // 2^28 samples, about 0.4 s beyond any count that a run reaches
  localparam logic [47:0] SWITCH_COUNT = 48'h0000_1000_0000;

  // rst_n pulses start on half-ns points and last whole ns or a quarter
  // more, so that no edge of rst_n meets an edge of either clock. The
  // shortest is just above the 1.12 ns that the reset pin of the
  // synchronizer flops needs.
  localparam int  STARTS      = 40;
  localparam real FIRST_START = -19.5;
  localparam real WIDTHS [10] = '{1.25, 2.0, 3.0, 5.0, 8.0, 12.0, 17.0, 23.0, 30.0, 37.25};
  // hresetn falls on odd quarter-ns points across three hclk cycles
  localparam real OFFSET_STEP = 0.5;
  // In the layout rst_clk_n reaches u_cdc up to about 1.3 ns after
  // u_timebase and u_model at the slow corner. The reset_skew run lets rst_n
  // fall from 15 ns before to 15 ns after the action edge, on points 25 ps
  // off the 50 ps grid that holds every clock edge, and rise 2.5 ns after
  // the second clk edge after the action edge.
  localparam real RESET_SKEW  = 1.25;
  localparam real SKEW_FIRST  = -14.975;
  localparam real SKEW_STEP   = 0.1;
  localparam int  SKEW_STEPS  = 300;
  localparam real SKEW_RISE   = 27.5;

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
  logic [31:0] hwdata    = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [7:0]  scan_out;

  // ========================================================================
  // Clocks
  // ========================================================================

  // The edge counts change just before the edge, so that a process that
  // the edge wakes reads the new values
  longint  clk_edges  = 0;
  realtime clk_last   = 0.0;
  longint  hclk_edges = 0;
  realtime hclk_last  = 0.0;
  real     hclk_period = HCLK_RATED;
  // Added once to the next low phase of hclk, to move hclk against clk
  real     hclk_stretch = 0.0;

  initial forever begin
    #(CLK_PERIOD / 2.0);
    if (!clk) begin
      clk_edges++;
      clk_last = $realtime;
    end
    clk = ~clk;
  end

  initial begin
    void'($value$plusargs("hclk_period=%f", hclk_period));
    #(HCLK_START);
    forever begin
      #(hclk_period / 2.0);
      hclk_edges++;
      hclk_last = $realtime;
      hclk      = 1'b1;
      #(hclk_period / 2.0);
      hclk = 1'b0;
      if (hclk_stretch > 0.0) begin
        #(hclk_stretch);
        hclk_stretch = 0.0;
      end
    end
  end

  // The first clk edge after time t
  function automatic realtime clk_after(realtime t);
    return clk_last + CLK_PERIOD * $ceil((t - clk_last) / CLK_PERIOD);
  endfunction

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
    .hburst      (3'd0),
    .hprot       (4'd3),
    .hmastlock   (1'b0),
    .hready      (hreadyout),
    .hwdata      (hwdata),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // ========================================================================
  // Results
  // ========================================================================

  string test;
  int    failures       = 0;
  int    first_checked  = 0;
  int    first_taken    = 0;

  function automatic void violation(string text);
    failures++;
    $display("FAIL %s: %s", test, text);
  endfunction

  function automatic string hex48(logic [47:0] value);
    return $sformatf("0x%04h_%08h", value[47:32], value[31:0]);
  endfunction

  // ========================================================================
  // Sample domain
  // ========================================================================

  // Slot 0 is taken by the third clk edge after rst_n rises. A rise less
  // than 1 ns before an edge may move it one edge later, so the slots of
  // that reset are then known to one slot only (slot_fuzzy).
  localparam longint NO_SLOT0 = 64'sd1 <<< 40;

  longint  slot0_edge  = NO_SLOT0;
  bit      slot_fuzzy  = 0;
  realtime rst_fall_at = 0.0;

  // Set by a reset, so that the next access is checked as its first
  bit    first_after_reset = 0;
  string first_reset_name  = "";

  function automatic longint slot_now();
    return clk_edges - slot0_edge;
  endfunction

  task automatic sample_reset_fall();
    rst_n       = 1'b0;
    rst_fall_at = $realtime;
    slot0_edge  = NO_SLOT0;
  endtask

  task automatic sample_reset_rise();
    rst_n             = 1'b1;
    slot0_edge        = clk_edges + 3;
    slot_fuzzy        = clk_last + CLK_PERIOD - $realtime < 1.0;
    first_after_reset = 1;
    first_reset_name  = "rst_n";
  endtask

  // Valid words on every clock, an epoch only in slot epoch_slot
  longint epoch_slot = -1;

  always @(posedge clk) begin
    #1;
    smp_valid = 1'b1;
    smp_data  = 16'($urandom);
    smp_epoch = clk_edges + 1 - slot0_edge == epoch_slot;
  end

  // ========================================================================
  // AHB-Lite master
  // ========================================================================

  typedef struct {
    bit          done;
    bit          error;
    bit          cut;
    int          waits;
    realtime     addr_at;
    longint      addr_slot;
    longint      done_slot;
    logic [31:0] rdata;
  } access_t;

  // Responses are sampled 1 ns before each hclk edge
  task automatic to_sample_point();
    realtime wait_ns = hclk_last + hclk_period - 1.0 - $realtime;
    if (wait_ns < 0.0) $fatal(1, "bench: the sample point of this hclk cycle has passed");
    #(wait_ns);
  endtask

  task automatic next_cycle();
    @(posedge hclk);
    #1;
  endtask

  // Set for a transfer whose address phase overlaps the data phase of the
  // one before, which may hold it
  bit   overlapped = 0;
  event addr_taken;

  // One transfer, started 1 ns after an hclk edge so that the next edge
  // takes its address phase. Unless overlapped, a transfer starts with no
  // other in its data phase, so hreadyout must be high there. It returns
  // 1 ns after the edge that ends it, or at the first edge with hresetn low.
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output access_t a);
    string name = $sformatf("%s %h", write ? "write" : "read", addr);
    bit    first = first_after_reset;
    bit    behind = overlapped;
    bit    ready;
    int    stalls = 0;
    a = '{default: 0};
    first_after_reset = 0;
    overlapped        = 0;
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = addr;
    hsize  = 3'd2;

    // Address phase
    forever begin
      to_sample_point();
      ready = hreadyout === 1'b1;
      @(posedge hclk);
      if (!hresetn) begin
        a.cut  = 1;
        hsel   = 1'b0;
        htrans = 2'b00;
        return;
      end
      if (ready) break;
      if (stalls == 0 && !behind)
        violation($sformatf("%s not taken in its first cycle (hreadyout low with no transfer in its data phase)%s",
                            name, first ? {", the first access after ", first_reset_name} : ""));
      if (++stalls > WAIT_LIMIT) begin
        violation($sformatf("%s: address phase held for %0d cycles", name, stalls));
        #1;
        hsel   = 1'b0;
        htrans = 2'b00;
        return;
      end
    end
    if (first) begin
      first_checked++;
      if (stalls == 0) first_taken++;
    end
    -> addr_taken;
    a.addr_at   = $realtime;
    a.addr_slot = slot_now();
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'($urandom);

    // Data phase
    forever begin
      bit          done;
      bit          resp;
      logic [31:0] rdata;
      to_sample_point();
      done  = hreadyout === 1'b1;
      resp  = hresp === 1'b1;
      rdata = hrdata;
      @(posedge hclk);
      if (!hresetn) begin
        a.cut = 1;
        return;
      end
      if (done) begin
        a.done      = 1;
        a.error     = resp;
        a.rdata     = rdata;
        a.done_slot = slot_now();
        #1;
        return;
      end
      if (++a.waits > WAIT_LIMIT) begin
        violation($sformatf("%s data %h: no response after %0d wait states", name, data, WAIT_LIMIT));
        #1;
        return;
      end
    end
  endtask

  function automatic string response(access_t a);
    if (a.cut) return "cut";
    if (!a.done) return "no response";
    return a.error ? "ERROR" : "OKAY";
  endfunction

  task automatic write(logic [11:0] addr, logic [31:0] data);
    access_t a;
    next_cycle();
    access(1, addr, data, a);
    if (a.done && a.error) violation($sformatf("write %h data %h: ERROR", addr, data));
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] value);
    access_t a;
    next_cycle();
    access(0, addr, '0, a);
    if (a.done && a.error) violation($sformatf("read %h: ERROR", addr));
    value = a.rdata;
  endtask

  task automatic read_48(logic [11:0] addr, output logic [47:0] value);
    logic [31:0] low, high;
    read(addr, low);
    read(addr + 12'd4, high);
    value = {high[15:0], low};
  endtask

  task automatic command(logic [31:0] bits, output access_t a);
    next_cycle();
    access(1, ADDR_COMMAND, bits, a);
  endtask

  // SRST is asserted within 4 hclk cycles of rst_n falling, so it is read
  // only 6 edges after the fall, which is now unless edges says otherwise
  task automatic wait_srst_clear(output logic [31:0] status, input int edges = 6);
    repeat (edges) @(posedge hclk);
    for (int i = 0; i < 40; i++) begin
      read(ADDR_STATUS, status);
      if (!status[ST_SRST]) return;
    end
    violation("SRST still set after 40 reads of STATUS");
  endtask

  // 1 ns after the hclk edge that lies ahead edges before an edge of the
  // given phase
  task automatic align(int phase, int ahead);
    do @(posedge hclk); while ((hclk_edges + ahead) % PHASES != phase);
    #1;
  endtask

  // Set with every term in range and a switch far ahead
  task automatic stage_far_segment();
    for (int i = 0; i < 8; i++) begin
      write(ADDR_STAGE + 12'(8 * i), 32'h0040_0000 * (i + 1));
      write(ADDR_STAGE + 12'(8 * i + 4), i == 0 ? 32'h0000_0200 : 32'h0);
    end
    write(ADDR_SWITCH, SWITCH_COUNT[31:0]);
    write(ADDR_SWITCH + 12'd4, {16'd0, SWITCH_COUNT[47:32]});
  endtask

  // ========================================================================
  // Power-up
  // ========================================================================

  // rst_n is pulsed once first, so that the reset synchronizer gives the
  // registers behind it a falling edge whatever it starts from
  task automatic power_up();
    access_t     a;
    logic [31:0] status;
    #1;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    sample_reset_fall();
    @(posedge hclk);
    #1;
    hresetn           = 1'b1;
    first_after_reset = 1;
    first_reset_name  = "hresetn";
    access(0, ADDR_STATUS, '0, a);
    repeat (2) @(posedge clk);
    #(CLK_PERIOD / 2.0);
    sample_reset_rise();
    wait_srst_clear(status);
  endtask

  // ========================================================================
  // COMMAND wait states
  // ========================================================================

  // At the rated clocks a COMMAND that waits for the returning handshake
  // has at most 5 wait states more than one alone, so the handshake is
  // free 10 cycles after a COMMAND ends
  task automatic settle();
    repeat (10) @(posedge hclk);
  endtask

  function automatic string command_name(logic [31:0] bits);
    case (bits)
      SEGMENT:  return "SEGMENT";
      CANCEL:   return "CANCEL";
      TIMELOAD: return "TIMELOAD";
      SNAPSHOT: return "SNAPSHOT";
      CLEAR:    return "CLEAR";
      default:  return $sformatf("COMMAND %h", bits);
    endcase
  endfunction

  // OKAY with waits from low to high
  function automatic bit answered(access_t a, int low, int high, string where);
    if (!a.done || a.error) begin
      violation($sformatf("%s: %s after %0d wait states, expected OKAY", where, response(a), a.waits));
      return 0;
    end
    if (a.waits < low || a.waits > high) begin
      if (low == high)
        violation($sformatf("%s: OKAY after %0d wait states, expected %0d", where, a.waits, low));
      else
        violation($sformatf("%s: OKAY after %0d wait states, expected %0d to %0d", where, a.waits, low, high));
    end
    return 1;
  endfunction

  // Effect of an OKAY command, read once STATUS has caught up. A SEGMENT
  // has its switch far ahead, and no slot since power-up is an epoch slot.
  task automatic check_effect(logic [31:0] bits, access_t a, string where);
    logic [31:0] status;
    logic [47:0] count, epoch;
    settle();
    case (bits)
      SEGMENT: begin
        read(ADDR_STATUS, status);
        if (!status[ST_PENDING])
          violation($sformatf("%s: STATUS %h, PENDING clear after SEGMENT OKAY", where, status));
      end
      CANCEL: begin
        read(ADDR_STATUS, status);
        if (status[ST_PENDING])
          violation($sformatf("%s: STATUS %h, PENDING set after CANCEL OKAY", where, status));
      end
      CLEAR: begin
        read(ADDR_STATUS, status);
        if (status[ST_GUARD] || status[ST_LATE] || status[ST_LOST])
          violation($sformatf("%s: STATUS %h, GUARD, LATE or LOST set after CLEAR OKAY", where, status));
      end
      SNAPSHOT: begin
        read_48(ADDR_COUNT, count);
        read_48(ADDR_EPOCH, epoch);
        if (count < 48'(8 * a.addr_slot) || count > 48'(8 * a.done_slot))
          violation($sformatf("%s: COUNT %s (slot %0d) after SNAPSHOT OKAY with %0d wait states, expected slot %0d to %0d",
                              where, hex48(count), count / 8, a.waits, a.addr_slot, a.done_slot));
        if (epoch != '0)
          violation($sformatf("%s: EPOCH %s after SNAPSHOT OKAY with no epoch slot", where, hex48(epoch)));
      end
      default: ;
    endcase
  endtask

  task automatic write_switch(logic [47:0] value);
    write(ADDR_SWITCH, value[31:0]);
    write(ADDR_SWITCH + 12'd4, {16'd0, value[47:32]});
  endtask

  // A COMMAND alone, its address phase taken at an edge of the phase
  task automatic command_alone(input logic [31:0] bits, input int phase, output access_t a);
    settle();
    align(phase, 1);
    access(1, ADDR_COMMAND, bits, a);
  endtask

  // PENDING set ahead of a CANCEL and clear ahead of a SEGMENT, whatever
  // the pair before has left
  task automatic pending_for(logic [31:0] bits, string where);
    access_t     a;
    logic [31:0] status;
    logic [31:0] fix = bits == SEGMENT ? CANCEL : SEGMENT;
    if (bits != SEGMENT && bits != CANCEL) return;
    read(ADDR_STATUS, status);
    if (status[ST_PENDING] == (bits == CANCEL)) return;
    command(fix, a);
    if (!a.done || a.error)
      violation($sformatf("%s: %s ahead of the pair, STATUS %h: %s", where, command_name(fix), status, response(a)));
  endtask

  function automatic string gap_name(int gap);
    if (gap < 0) return "overlapping";
    return $sformatf("%0d idle cycles after", gap);
  endfunction

  // A pair of COMMANDs, with a staging write of all ones between them or
  // not, so that a word taken from the bus a cycle early is the first
  // COMMAND's or all ones. At gap -1 each transfer overlaps the data phase
  // of the one before. Otherwise the transfers follow each other, and gap
  // idle cycles precede the second COMMAND.
  task automatic command_pair(input logic [31:0] first_bits, input bit staged, input logic [31:0] second_bits,
                              input int gap, input int phase, output int waits);
    access_t first, stage, second;
    bit      right_behind = gap < 0 && !staged;
    string   where = $sformatf("%s %s %s", command_name(second_bits), gap_name(gap), command_name(first_bits));
    if (staged) where = {where, " and a staging write"};
    where = $sformatf("%s, phase %0d", where, phase);
    waits = -1;
    pending_for(second_bits, where);
    settle();
    align(phase, 1);
    if (gap < 0) begin
      // The later transfers start 1.5 ns after an edge, so that the
      // transfer ahead has already driven its data phase at 1 ns
      fork
        access(1, ADDR_COMMAND, first_bits, first);
        begin
          next_cycle();
          next_cycle();
          #0.5;
          overlapped = 1;
          if (staged) access(1, ADDR_TLOAD, '1, stage);
          else        access(1, ADDR_COMMAND, second_bits, second);
        end
        if (staged) begin
          next_cycle();
          next_cycle();
          @(addr_taken);
          #1.5;
          overlapped = 1;
          access(1, ADDR_COMMAND, second_bits, second);
        end
      join
    end else begin
      access(1, ADDR_COMMAND, first_bits, first);
      if (staged) access(1, ADDR_TLOAD, '1, stage);
      repeat (gap) next_cycle();
      access(1, ADDR_COMMAND, second_bits, second);
    end

    void'(answered(first, ALONE_WAITS, ALONE_WAITS, {where, ", first COMMAND"}));
    if (staged && (!stage.done || stage.error || stage.waits != 0))
      violation($sformatf("%s: staging write %s after %0d wait states, expected OKAY with none",
                          where, response(stage), stage.waits));
    if (answered(second, right_behind ? BEHIND_WAITS : ALONE_WAITS, right_behind ? BEHIND_WAITS : WAITING_WAITS,
                 where)) begin
      waits = second.waits;
      check_effect(second_bits, second, where);
    end
  endtask

  task automatic test_command_waits();
    access_t     a;
    logic [31:0] status;
    logic [31:0] firsts  [6] = '{CLEAR, SNAPSHOT, CLEAR, SNAPSHOT, CLEAR, CLEAR};
    bit          staged  [6] = '{0, 0, 0, 1, 1, 1};
    logic [31:0] seconds [6] = '{SEGMENT, CANCEL, SNAPSHOT, SEGMENT, CANCEL, SNAPSHOT};
    int          counts  [GAPS + 1][BEHIND_WAITS - ALONE_WAITS + 1];
    int          alone = 0, pairs = 0;
    foreach (counts[g, w]) counts[g][w] = 0;
    stage_far_segment();

    // One COMMAND at a time
    for (int phase = 0; phase < PHASES; phase++) begin
      string where = $sformatf("alone, phase %0d", phase);

      // A switch count of 0 lies behind, so the set switches late at once
      // and stops the guard events of the reset's model
      write_switch('0);
      command_alone(SEGMENT, phase, a);
      if (answered(a, ALONE_WAITS, ALONE_WAITS, {"late SEGMENT ", where})) begin
        settle();
        read(ADDR_STATUS, status);
        if (status[ST_PENDING] || !status[ST_LATE])
          violation($sformatf("late SEGMENT %s: STATUS %h, expected PENDING clear and LATE set", where, status));
      end
      command_alone(CLEAR, phase, a);
      if (answered(a, ALONE_WAITS, ALONE_WAITS, {"CLEAR ", where})) check_effect(CLEAR, a, {"CLEAR ", where});

      write_switch(SWITCH_COUNT);
      command_alone(SEGMENT, phase, a);
      if (answered(a, ALONE_WAITS, ALONE_WAITS, {"SEGMENT ", where})) check_effect(SEGMENT, a, {"SEGMENT ", where});
      command_alone(CANCEL, phase, a);
      if (answered(a, ALONE_WAITS, ALONE_WAITS, {"CANCEL ", where})) check_effect(CANCEL, a, {"CANCEL ", where});
      command_alone(SNAPSHOT, phase, a);
      if (answered(a, ALONE_WAITS, ALONE_WAITS, {"SNAPSHOT ", where})) check_effect(SNAPSHOT, a, {"SNAPSHOT ", where});
      alone += 5;
    end

    // Two COMMANDs, the second waiting for the first's handshake or not
    for (int gap = -1; gap < GAPS; gap++)
      for (int phase = 0; phase < PHASES; phase++)
        foreach (firsts[p]) begin
          int waits;
          command_pair(firsts[p], staged[p], seconds[p], gap, phase, waits);
          if (waits >= ALONE_WAITS && waits <= BEHIND_WAITS) counts[gap + 1][waits - ALONE_WAITS]++;
          pairs++;
        end

    $display("command_waits: %0d COMMANDs alone, %0d pairs", alone, pairs);
    for (int gap = -1; gap < GAPS; gap++)
      $display("command_waits: second COMMAND %s the first, OKAY with %0d wait states %0d, with %0d %0d, with %0d %0d, with %0d %0d",
               gap_name(gap), ALONE_WAITS, counts[gap + 1][0], ALONE_WAITS + 1, counts[gap + 1][1],
               ALONE_WAITS + 2, counts[gap + 1][2], ALONE_WAITS + 3, counts[gap + 1][3]);
  endtask

  // ========================================================================
  // hresetn inside a handshake
  // ========================================================================

  // A master that hresetn resets drives an idle data bus, so a command word
  // taken after the fall reads 0. Only fabric_request_edge sets
  // idle_in_reset. The other fabric runs keep the cut word on the bus, so
  // that a word taken late there still carries the cut command.
  bit idle_in_reset = 0;

  always @(negedge hresetn) if (idle_in_reset) hwdata = '0;

  // The cut command's address phase is taken at H0, an edge of the given
  // phase, and hresetn falls offset ns later. It is low across one hclk
  // edge and released 1 ns after it, so that the next edge takes the
  // address phase of the second command.
  task automatic fabric_reset(input logic [31:0] cut_bits, input real offset, input int phase,
                              output access_t cut);
    align(phase, 1);
    fork
      access(1, ADDR_COMMAND, cut_bits, cut);
      begin
        @(posedge hclk);
        #(offset);
        hresetn = 1'b0;
      end
    join
    if (!cut.cut) @(posedge hclk);
    #1;
    hresetn           = 1'b1;
    first_after_reset = 1;
    first_reset_name  = "hresetn";
  endtask

  task automatic fabric_cut(input logic [31:0] cut_bits, input real offset, input int phase,
                            input logic [31:0] next_bits, output access_t cut, output access_t next);
    fabric_reset(cut_bits, offset, phase, cut);
    access(1, ADDR_COMMAND, next_bits, next);
  endtask

  function automatic string fabric_where(logic [31:0] cut_bits, real offset, int phase);
    return $sformatf("%s cut, hresetn %0.2f ns after H0, phase %0d",
                     cut_bits == CLEAR ? "CLEAR" : "SNAPSHOT", offset, phase);
  endfunction

  // A SNAPSHOT after the cut must copy the count of a slot of its own
  // handshake: count(m) = 8m with no load
  task automatic test_fabric_snapshot();
    logic [31:0] cuts [2] = '{CLEAR, SNAPSHOT};
    int tries = 0, cut = 0, okay = 0, error = 0, fresh = 0, stale = 0, late = 0;
    foreach (cuts[c])
      for (real offset = OFFSET_STEP / 2.0; offset < 3.0 * hclk_period; offset += OFFSET_STEP)
        for (int phase = 0; phase < PHASES; phase++) begin
          access_t     first, snap;
          logic [47:0] count;
          string       where = fabric_where(cuts[c], offset, phase);
          tries++;
          fabric_cut(cuts[c], offset, phase, SNAPSHOT, first, snap);
          if (first.cut) cut++;
          if (!snap.done) continue;
          if (snap.error) begin
            error++;
            violation($sformatf("%s: SNAPSHOT answered ERROR after %0d wait states, with no sample reset",
                                where, snap.waits));
            continue;
          end
          okay++;
          read_48(ADDR_COUNT, count);
          if (count < 48'(8 * snap.addr_slot)) begin
            stale++;
            violation($sformatf("%s: stale COUNT %s (slot %0d) after SNAPSHOT OKAY with %0d wait states, expected slot %0d to %0d",
                                where, hex48(count), count / 8, snap.waits, snap.addr_slot, snap.done_slot));
          end else if (count > 48'(8 * snap.done_slot)) begin
            late++;
            violation($sformatf("%s: COUNT %s (slot %0d) after SNAPSHOT OKAY with %0d wait states is later than its answer, expected slot %0d to %0d",
                                where, hex48(count), count / 8, snap.waits, snap.addr_slot, snap.done_slot));
          end else begin
            fresh++;
          end
        end
    $display("fabric_snapshot: %0d tries, %0d with the first command cut, %0d answered before hresetn",
             tries, cut, tries - cut);
    $display("fabric_snapshot: SNAPSHOT OKAY %0d (COUNT of its own handshake %0d, stale %0d, later than its answer %0d), ERROR %0d",
             okay, fresh, stale, late, error);
  endtask

  // A SEGMENT while PENDING after the cut must be refused
  task automatic test_fabric_segment();
    access_t     a;
    logic [31:0] status;
    int tries = 0, cut = 0, okay = 0, error = 0;
    stage_far_segment();
    command(SEGMENT, a);
    if (!a.done || a.error) violation($sformatf("first SEGMENT with PENDING clear: %s", response(a)));
    repeat (5) @(posedge hclk);
    read(ADDR_STATUS, status);
    if (!status[ST_PENDING]) begin
      violation($sformatf("STATUS %h: PENDING clear after a SEGMENT with its switch far ahead", status));
      return;
    end

    for (real offset = OFFSET_STEP / 2.0; offset < 3.0 * hclk_period; offset += OFFSET_STEP)
      for (int phase = 0; phase < PHASES; phase++) begin
        access_t first, segment;
        string   where = fabric_where(CLEAR, offset, phase);
        tries++;
        fabric_cut(CLEAR, offset, phase, SEGMENT, first, segment);
        if (first.cut) cut++;
        if (!segment.done) continue;
        if (segment.error) begin
          error++;
        end else begin
          okay++;
          violation($sformatf("%s: SEGMENT while PENDING answered OKAY after %0d wait states, expected ERROR",
                              where, segment.waits));
        end
        read(ADDR_STATUS, status);
        if (!status[ST_PENDING]) begin
          violation($sformatf("%s: STATUS %h, PENDING cleared with no switch, CANCEL or sample reset",
                              where, status));
          return;
        end
      end
    $display("fabric_segment: %0d tries, %0d with CLEAR cut, %0d answered before hresetn", tries, cut, tries - cut);
    $display("fabric_segment: SEGMENT while PENDING ERROR %0d, OKAY %0d", error, okay);
  endtask

  // A COMMAND as the first access after a one-cycle hresetn has at most 17
  // wait states at the rated clocks, and its request waits for the cut one
  // to return, so the cut handshake is over 20 cycles after the release
  localparam int CUT_RETURN = 20;

  // COUNT and EPOCH are loaded first, so that both a reset that leaves
  // them and a cut SNAPSHOT that loads them show
  task automatic test_fabric_cut_snapshot();
    int tries = 0, cut = 0, clear = 0, loaded = 0;
    epoch_slot = slot_now() + 3;
    while (slot_now() < epoch_slot + 4) @(posedge clk);
    epoch_slot = -1;

    for (real offset = OFFSET_STEP / 2.0; offset < 3.0 * hclk_period; offset += OFFSET_STEP)
      for (int phase = 0; phase < PHASES; phase++) begin
        access_t     earlier, snap;
        logic [47:0] count, epoch;
        string       where = fabric_where(SNAPSHOT, offset, phase);
        tries++;
        command_alone(SNAPSHOT, phase, earlier);
        void'(answered(earlier, 0, WAIT_LIMIT, {where, ", SNAPSHOT before the cut"}));
        settle();
        fabric_reset(SNAPSHOT, offset, phase, snap);
        if (snap.cut) cut++;
        repeat (CUT_RETURN) @(posedge hclk);
        read_48(ADDR_COUNT, count);
        read_48(ADDR_EPOCH, epoch);
        if (count == '0 && epoch == '0) begin
          clear++;
        end else begin
          loaded++;
          violation($sformatf("%s: COUNT %s and EPOCH %s %0d cycles after hresetn, expected 0",
                              where, hex48(count), hex48(epoch), CUT_RETURN));
        end
      end
    $display("fabric_cut_snapshot: %0d tries, %0d with the SNAPSHOT cut, %0d answered before hresetn",
             tries, cut, tries - cut);
    $display("fabric_cut_snapshot: COUNT and EPOCH 0 %0d, loaded %0d", clear, loaded);
  endtask

  // hresetn falls 0.95 to 0.05 ns before H1, the edge that decides to
  // raise the request, and before H2, the edge where it rises, in 0.1 ns
  // steps
  localparam real EDGE_LEAD  = 0.95;
  localparam real EDGE_STEP  = 0.1;
  localparam int  EDGE_STEPS = 10;

  // The cut SNAPSHOT, SEGMENT or TIMELOAD is followed by a SNAPSHOT in the
  // first cycle. A cut SEGMENT acted when PENDING reads 1, and a CANCEL
  // must then get OKAY, otherwise ERROR. A cut TIMELOAD shows at an epoch
  // slot as a whole load or none, and rst_n then restarts the count.
  // Without crossing delays a cut command must act where hresetn fell
  // after H1 and must not act where it fell before.
  task automatic test_fabric_request_edge();
    logic [31:0] cuts [3] = '{SNAPSHOT, SEGMENT, TIMELOAD};
    idle_in_reset = 1;
    stage_far_segment();
    write(ADDR_TLOAD, LOAD_VALUE[31:0]);
    write(ADDR_TLOAD + 12'd4, {16'd0, LOAD_VALUE[47:32]});

    foreach (cuts[c])
      for (int edge_index = 1; edge_index <= 2; edge_index++) begin
        int tries = 0, cut = 0, fresh = 0, acted = 0, none = 0;
        for (int step = 0; step < EDGE_STEPS; step++)
          for (int phase = 0; phase < PHASES; phase++) begin
            access_t     first, snap, a;
            logic [31:0] status;
            logic [47:0] count, epoch;
            longint      at;
            int          outcome = -1;
            string       seen;
            real         offset = edge_index * hclk_period - EDGE_LEAD + step * EDGE_STEP;
            string       where = $sformatf("%s cut, hresetn %0.2f ns after H0, phase %0d",
                                           command_name(cuts[c]), offset, phase);
            tries++;
            settle();
            fabric_cut(cuts[c], offset, phase, SNAPSHOT, first, snap);
            if (first.cut) cut++;
            if (!snap.done || snap.error) begin
              violation($sformatf("%s: SNAPSHOT after the cut %s after %0d wait states, expected OKAY",
                                  where, response(snap), snap.waits));
            end else begin
              read_48(ADDR_COUNT, count);
              if (count < 48'(8 * snap.addr_slot) || count > 48'(8 * snap.done_slot))
                violation($sformatf("%s: COUNT %s (slot %0d) after the SNAPSHOT that follows the cut, expected slot %0d to %0d",
                                    where, hex48(count), count / 8, snap.addr_slot, snap.done_slot));
              else
                fresh++;
            end
  
            // Whole or none
            if (cuts[c] == SEGMENT) begin
              settle();
              read(ADDR_STATUS, status);
              command(CANCEL, a);
              outcome = status[ST_PENDING];
              seen    = $sformatf("STATUS %h", status);
              if (!a.done || a.error == status[ST_PENDING])
                violation($sformatf("%s: CANCEL %s with STATUS %h after the cut SEGMENT, expected %s",
                                    where, response(a), status, status[ST_PENDING] ? "OKAY" : "ERROR"));
            end else if (cuts[c] == TIMELOAD) begin
              at         = slot_now() + 3;
              epoch_slot = at;
              while (slot_now() < at + 4) @(posedge clk);
              epoch_slot = -1;
              command(SNAPSHOT, snap);
              read_48(ADDR_COUNT, count);
              read_48(ADDR_EPOCH, epoch);
              seen = $sformatf("EPOCH %s at slot %0d", hex48(epoch), at);
              if (!snap.done || snap.error)
                violation($sformatf("%s: SNAPSHOT after the epoch slot %s", where, response(snap)));
              else if (epoch == LOAD_VALUE && count >= LOAD_VALUE + 48'(8 * (snap.addr_slot - at)) &&
                       count <= LOAD_VALUE + 48'(8 * (snap.done_slot - at)))
                outcome = 1;
              else if (epoch == 48'(8 * at) && count >= 48'(8 * snap.addr_slot) && count <= 48'(8 * snap.done_slot))
                outcome = 0;
              else
                violation($sformatf("%s: COUNT %s and EPOCH %s fit neither a load at slot %0d nor none",
                                    where, hex48(count), hex48(epoch), at));
              @(posedge clk);
              #1;
              sample_reset_fall();
              repeat (2) @(posedge clk);
              #(CLK_PERIOD / 2.0);
              sample_reset_rise();
              wait_srst_clear(status);
            end

            // Acted as the edge of the fall requires
            if (outcome == 1) acted++;
            if (outcome == 0) none++;
            if (outcome >= 0 && outcome != (edge_index == 2))
              violation($sformatf("%s: hresetn fell %s H1, but the cut %s %s (%s)",
                                  where, edge_index == 2 ? "after" : "before", command_name(cuts[c]),
                                  outcome ? "acted" : "did not act", seen));
          end
        $display("fabric_request_edge: %s, hresetn before H%0d, %0d tries, %0d cut, SNAPSHOT after it with a COUNT of its own handshake %0d%s",
                 command_name(cuts[c]), edge_index, tries, cut, fresh,
                 cuts[c] == SNAPSHOT ? "" : $sformatf(", the cut command acted %0d, not at all %0d", acted, none));
      end
  endtask

  // ========================================================================
  // rst_n around a command
  // ========================================================================

  // The command's address phase is taken at H0, an edge of the given phase.
  // rst_n falls at H0 + start and rises width ns later.
  task automatic sample_cut(input logic [31:0] bits, input real start, input real width, input int phase,
                            output access_t a);
    align(phase, 2);
    fork
      begin
        #(2.0 * hclk_period - 1.0 + start);
        sample_reset_fall();
        #(width);
        sample_reset_rise();
      end
      command(bits, a);
    join
  endtask

  // The command word is on the bus only in the data phase, so a command
  // cannot act before H1. A reset that falls after H1 may come after it
  // acted and clear its effect, which is then not required.
  function automatic bit reset_may_follow(access_t a);
    return rst_fall_at > a.addr_at + hclk_period;
  endfunction

  function automatic string sample_where(real start, real width, int phase);
    return $sformatf("rst_n low for %0.2f ns from %0.2f ns after H0, phase %0d", width, start, phase);
  endfunction

  // A TIMELOAD refused must leave no load armed
  task automatic test_sample_timeload();
    int tries = 0, okay_load = 0, okay_none = 0, error_load = 0, error_none = 0, other = 0;
    for (int s = 0; s < STARTS; s++)
      foreach (WIDTHS[w])
        for (int phase = 0; phase < PHASES; phase++) begin
          access_t     load, snap;
          logic [31:0] status;
          logic [47:0] count, epoch;
          longint      at;
          bit          loaded, plain;
          real         start = FIRST_START + s;
          string       where = sample_where(start, WIDTHS[w], phase);
          tries++;
          write(ADDR_TLOAD, LOAD_VALUE[31:0]);
          write(ADDR_TLOAD + 12'd4, {16'd0, LOAD_VALUE[47:32]});
          sample_cut(TIMELOAD, start, WIDTHS[w], phase, load);
          wait_srst_clear(status);

          // Epoch slot about 20 slots after the reset, then SNAPSHOT
          at = slot_now() + 3;
          if (at < 20) at = 20;
          epoch_slot = at;
          while (slot_now() < at + 4) @(posedge clk);
          epoch_slot = -1;
          command(SNAPSHOT, snap);
          if (!snap.done || snap.error) begin
            other++;
            violation($sformatf("%s: SNAPSHOT %s after the reset", where, response(snap)));
            continue;
          end
          read_48(ADDR_COUNT, count);
          read_48(ADDR_EPOCH, epoch);

          // Loaded, EPOCH holds the load value and COUNT counts on from it.
          // Otherwise both count from the reset.
          loaded = epoch == LOAD_VALUE &&
                   count >= LOAD_VALUE + 48'(8 * (snap.addr_slot - at)) &&
                   count <= LOAD_VALUE + 48'(8 * (snap.done_slot - at));
          plain  = epoch >= 48'(8 * (at - slot_fuzzy)) && epoch <= 48'(8 * (at + slot_fuzzy)) &&
                   count >= 48'(8 * (snap.addr_slot - slot_fuzzy)) &&
                   count <= 48'(8 * (snap.done_slot + slot_fuzzy));
          if (!load.done) begin
            other++;
          end else if (!loaded && !plain) begin
            other++;
            violation($sformatf("%s: TIMELOAD %s, then COUNT %s and EPOCH %s fit neither a load at slot %0d nor none",
                                where, response(load), hex48(count), hex48(epoch), at));
          end else if (load.error && loaded) begin
            error_load++;
            violation($sformatf("%s: TIMELOAD answered ERROR after %0d wait states, but the load was armed (EPOCH %s at slot %0d)",
                                where, load.waits, hex48(epoch), at));
          end else if (load.error) begin
            error_none++;
          end else if (loaded) begin
            okay_load++;
          end else begin
            okay_none++;
            if (!reset_may_follow(load))
              violation($sformatf("%s: TIMELOAD answered OKAY after %0d wait states, but no load was armed (EPOCH %s at slot %0d)",
                                  where, load.waits, hex48(epoch), at));
          end
        end
    $display("sample_timeload: %0d tries, OKAY with the load %0d, OKAY without it %0d, ERROR without the load %0d, ERROR with it %0d, other %0d",
             tries, okay_load, okay_none, error_none, error_load, other);
  endtask

  // A SEGMENT refused must leave PENDING clear
  task automatic test_sample_segment();
    int tries = 0, okay_set = 0, okay_clear = 0, error_set = 0, error_clear = 0, other = 0;
    stage_far_segment();
    for (int s = 0; s < STARTS; s++)
      foreach (WIDTHS[w])
        for (int phase = 0; phase < PHASES; phase++) begin
          access_t     a, segment;
          logic [31:0] status;
          real         start = FIRST_START + s;
          string       where = sample_where(start, WIDTHS[w], phase);
          tries++;
          read(ADDR_STATUS, status);
          if (status[ST_PENDING]) begin
            command(CANCEL, a);
            if (!a.done || a.error) violation($sformatf("CANCEL with PENDING set: %s", response(a)));
          end
          sample_cut(SEGMENT, start, WIDTHS[w], phase, segment);
          wait_srst_clear(status);
          repeat (10) @(posedge hclk);
          read(ADDR_STATUS, status);
          if (!segment.done) begin
            other++;
          end else if (segment.error && status[ST_PENDING]) begin
            error_set++;
            violation($sformatf("%s: SEGMENT answered ERROR after %0d wait states, but PENDING is set (STATUS %h)",
                                where, segment.waits, status));
          end else if (segment.error) begin
            error_clear++;
          end else if (status[ST_PENDING]) begin
            okay_set++;
          end else begin
            okay_clear++;
            if (!reset_may_follow(segment))
              violation($sformatf("%s: SEGMENT answered OKAY after %0d wait states, but PENDING is clear (STATUS %h)",
                                  where, segment.waits, status));
          end
        end
    $display("sample_segment: %0d tries, OKAY with PENDING %0d, OKAY without it %0d, ERROR without PENDING %0d, ERROR with it %0d, other %0d",
             tries, okay_set, okay_clear, error_clear, error_set, other);
  endtask

  // ========================================================================
  // rst_n pulses against the request
  // ========================================================================

  // H0 takes the COMMAND's address phase and H2 raises its request. K1 is
  // the first clk edge after H2, the request's synchronizer shows it at K2,
  // and the command acts at K3.
  localparam real PULSE_STEP   = 0.25;
  // K1 - H2 from 0.2 to 12.45 ns. clk edges lie on the 0.25 ns grid and
  // hclk edges 0.05 ns past it, and whole steps of stretch keep them there.
  localparam real PULSE_PHASE0 = 0.2;
  localparam int  PULSE_PHASES = 50;
  // sample_pulse lets rst_n fall from K0 to K3, 0.125 ns off the grid
  localparam real PULSE_FIRST  = PULSE_STEP / 2.0 - CLK_PERIOD;
  localparam int  PULSE_FALLS  = 150;
  localparam real PULSE_WIDTHS [4] = '{1.12, 1.5, 2.25, 3.0};

  typedef enum int {
    OUT_REFUSED,
    OUT_UNRAISED,
    OUT_ERROR_EFFECT,
    OUT_OKAY,
    OUT_OKAY_WRONG,
    OUT_NONE,
    OUTCOMES
  } outcome_t;

  // COUNT and EPOCH as last read
  logic [47:0] count_seen = '0;
  logic [47:0] epoch_seen = '0;

  // The bench's own check that the request reaches its synchronizer at K2,
  // with the names inside dut that only DTU_RESET_SKEW builds
`ifdef DTU_RESET_SKEW
  realtime req_seen_at = 0.0;

  always @(posedge dut.u_cdc.req_seen) req_seen_at = $realtime;
`endif

  // Called 1 ns after an hclk edge. The next low phase of hclk is
  // stretched so that K1 of a COMMAND started now lies phase ns after its
  // H2.
  task automatic pulse_phase(input real phase, output realtime h0, output realtime k1);
    realtime h2    = hclk_last + 4.0 * hclk_period;
    real     shift = clk_after(h2) - h2 - phase;
    if (shift < 0.0) shift += CLK_PERIOD;
    shift        = $floor(shift * 1000.0 + 0.5) / 1000.0;
    hclk_stretch = shift;
    h0 = hclk_last + 2.0 * hclk_period + shift;
    k1 = clk_after(h0 + 2.0 * hclk_period);
  endtask

  // Staged set, load value, and COUNT and EPOCH of a slot after an epoch
  task automatic pulse_setup();
    access_t a;
    stage_far_segment();
    write(ADDR_TLOAD, LOAD_VALUE[31:0]);
    write(ADDR_TLOAD + 12'd4, {16'd0, LOAD_VALUE[47:32]});
    epoch_slot = slot_now() + 2;
    while (slot_now() <= epoch_slot) @(posedge clk);
    epoch_slot = -1;
    command(CLEAR | SNAPSHOT, a);
    void'(answered(a, 0, WAIT_LIMIT, "CLEAR and SNAPSHOT ahead of the pulses"));
    read_48(ADDR_COUNT, count_seen);
    read_48(ADDR_EPOCH, epoch_seen);
  endtask

  // One COMMAND, its K1 phase ns after H2, with rst_n low for width ns
  // from start ns after H0, or after K1 with from_k1.
  //
  // ERROR must leave no effect and come with LOST exactly where the
  // request was raised, which is where rst_n fell after H0. OKAY is
  // allowed only where rst_n fell after the action edge, with LOST clear
  // and, for a SNAPSHOT, the count of a slot before the reset and the
  // epoch count of the slot ahead of the try. Neither answer may leave an
  // effect after the reset: PENDING set, or a load armed.
  task automatic pulse_try(input logic [31:0] bits, input real phase, input bit from_k1, input real start,
                           input real width, output outcome_t outcome, output string where);
    access_t     a, c;
    logic [31:0] status, after;
    logic [47:0] count, epoch;
    realtime     h0, k1, fall, action;
    longint      fall_slot = 0, fall_edge = 0, epoch_at = -1;
    bit          raised, effect = 0, wrong = 0;
    string       name = command_name(bits), seen = "";

    // An epoch slot ahead of a SNAPSHOT, so that EPOCH shows whether its
    // count is of a slot before the reset
    if (bits == SNAPSHOT) begin
      epoch_at   = slot_now() + 2;
      epoch_slot = epoch_at;
      while (slot_now() <= epoch_at) @(posedge clk);
      epoch_slot = -1;
    end

    @(posedge hclk);
    #1;
    pulse_phase(phase, h0, k1);
    fall   = from_k1 ? k1 + start : h0 + start;
    action = k1 + 2.0 * CLK_PERIOD;
    raised = fall > h0;
    where  = $sformatf("%s, K1 at H0+%0.2f, rst_n low from H0+%0.3f to H0+%0.3f", name, k1 - h0, fall - h0,
                       fall + width - h0);
    if (hclk_period != HCLK_RATED) where = $sformatf("hclk %0.1f ns, %s", hclk_period, where);
    fork
      begin
        #(fall - $realtime);
        fall_slot = slot_now();
        fall_edge = hclk_edges;
        sample_reset_fall();
        #(width);
        sample_reset_rise();
      end
      command(bits, a);
    join
`ifdef DTU_RESET_SKEW
    if (raised && (req_seen_at < k1 + CLK_PERIOD - 0.5 || req_seen_at > k1 + CLK_PERIOD + 0.5))
      violation($sformatf("%s: bench: the request's synchronizer rose at H0+%0.2f, not at K2",
                          where, req_seen_at - h0));
`endif
    wait_srst_clear(status, fall_edge + 6 > hclk_edges ? int'(fall_edge + 6 - hclk_edges) : 0);

    // Effect after the reset
    case (bits)
      SNAPSHOT: begin
        read_48(ADDR_COUNT, count);
        read_48(ADDR_EPOCH, epoch);
        seen = $sformatf("COUNT %s and EPOCH %s", hex48(count), hex48(epoch));
        if (a.done && a.error) begin
          effect = count != count_seen || epoch != epoch_seen;
          if (effect) seen = $sformatf("%s, expected %s and %s unchanged", seen, hex48(count_seen), hex48(epoch_seen));
        end else if (a.done) begin
          wrong = count < 48'(8 * a.addr_slot) || count > 48'(8 * fall_slot) || epoch != 48'(8 * epoch_at);
          if (wrong) seen = $sformatf("%s, expected slot %0d to %0d and %s", seen, a.addr_slot, fall_slot,
                                      hex48(48'(8 * epoch_at)));
        end
        count_seen = count;
        epoch_seen = epoch;
      end
      SEGMENT: begin
        repeat (4) @(posedge hclk);
        read(ADDR_STATUS, after);
        effect = after[ST_PENDING];
        seen   = $sformatf("STATUS %h", after);
        if (effect) seen = {seen, ", PENDING set after the reset"};
      end
      TIMELOAD: begin
        longint at = slot_now() + 3;
        bit     plain;
        epoch_slot = at;
        while (slot_now() < at + 4) @(posedge clk);
        epoch_slot = -1;
        command(CLEAR | SNAPSHOT, c);
        read_48(ADDR_COUNT, count);
        read_48(ADDR_EPOCH, epoch);
        count_seen = count;
        epoch_seen = epoch;
        effect = epoch == LOAD_VALUE &&
                 count >= LOAD_VALUE + 48'(8 * (c.addr_slot - at)) && count <= LOAD_VALUE + 48'(8 * (c.done_slot - at));
        plain  = epoch >= 48'(8 * (at - slot_fuzzy)) && epoch <= 48'(8 * (at + slot_fuzzy)) &&
                 count >= 48'(8 * (c.addr_slot - slot_fuzzy)) && count <= 48'(8 * (c.done_slot + slot_fuzzy));
        seen   = $sformatf("COUNT %s and EPOCH %s after an epoch at slot %0d", hex48(count), hex48(epoch), at);
        if (effect) seen = {seen, ", the load armed after the reset"};
        if (!c.done || c.error)
          violation($sformatf("%s: CLEAR and SNAPSHOT after the reset %s", where, response(c)));
        else if (!effect && !plain)
          violation($sformatf("%s: %s fit neither a load nor none", where, seen));
      end
      default: ;
    endcase

    // Judged by table 6
    if (!a.done) begin
      outcome = OUT_NONE;
      violation($sformatf("%s: %s no response", where, name));
    end else if (a.error) begin
      outcome = effect ? OUT_ERROR_EFFECT : status[ST_LOST] ? OUT_REFUSED : OUT_UNRAISED;
      if (effect)
        violation($sformatf("%s: %s answered ERROR after %0d wait states, but %s", where, name, a.waits, seen));
      if (raised && !status[ST_LOST])
        violation($sformatf("%s: %s answered ERROR without LOST (STATUS %h), but its request was raised",
                            where, name, status));
      if (!raised && status[ST_LOST])
        violation($sformatf("%s: %s answered ERROR with LOST (STATUS %h), but no request was raised",
                            where, name, status));
    end else begin
      outcome = effect || wrong ? OUT_OKAY_WRONG : OUT_OKAY;
      if (fall < action)
        violation($sformatf("%s: %s answered OKAY after %0d wait states, but rst_n fell %0.3f ns before the action edge (%s)",
                            where, name, a.waits, action - fall, seen));
      if (status[ST_LOST])
        violation($sformatf("%s: %s answered OKAY with LOST set (STATUS %h)", where, name, status));
      if (effect || wrong)
        violation($sformatf("%s: %s answered OKAY after %0d wait states with %s", where, name, a.waits, seen));
    end

    // LOST clear for the next try
    if (status[ST_LOST] && bits != TIMELOAD) begin
      command(CLEAR, c);
      if (!c.done || c.error) violation($sformatf("%s: CLEAR after the try %s", where, response(c)));
    end
  endtask

  function automatic string outcome_counts(int counts [OUTCOMES]);
    return $sformatf("ERROR with LOST and no effect %0d, ERROR without LOST %0d, ERROR with an effect %0d, OKAY %0d, OKAY with a wrong effect %0d, no response %0d",
                     counts[OUT_REFUSED], counts[OUT_UNRAISED], counts[OUT_ERROR_EFFECT], counts[OUT_OKAY],
                     counts[OUT_OKAY_WRONG], counts[OUT_NONE]);
  endfunction

  // rst_n falls within one clk period before K1, K2 or K3, so every try
  // must be refused whole with LOST. Each point of the grid of phases and
  // falls takes one command, in turn, so that each command meets every
  // phase, with falls 0.75 ns apart that move 0.25 ns at each phase.
  task automatic test_sample_pulse();
    logic [31:0] commands [3] = '{SNAPSHOT, SEGMENT, TIMELOAD};
    int          counts [3][3][OUTCOMES];
    int          tries [3][3];
    foreach (counts[c, w, o]) counts[c][w][o] = 0;
    foreach (tries[c, w]) tries[c][w] = 0;
    pulse_setup();

    for (int p = 0; p < PULSE_PHASES; p++)
      for (int f = 0; f < PULSE_FALLS; f++) begin
        outcome_t outcome;
        string    where;
        int       c      = (p + f) % 3;
        int       window = f * $size(tries, 2) / PULSE_FALLS;
        pulse_try(commands[c], PULSE_PHASE0 + p * PULSE_STEP, 1, PULSE_FIRST + f * PULSE_STEP,
                  PULSE_WIDTHS[((p + f) / 3 + p) % $size(PULSE_WIDTHS)], outcome, where);
        counts[c][window][outcome]++;
        tries[c][window]++;
      end

    foreach (commands[c])
      for (int w = 0; w < 3; w++)
        $display("sample_pulse: %s, rst_n falling before K%0d, %0d tries, %s", command_name(commands[c]), w + 1,
                 tries[c][w], outcome_counts(counts[c][w]));
  endtask

  // ========================================================================
  // rst_n against a slow fabric clock
  // ========================================================================

  // rst_n falls from the start of the address phase to three hclk periods
  // after H0, in 0.25 ns steps 0.125 ns off the grid, for a long pulse and
  // short ones. Each point takes one command and width in turn, and the
  // phase moves 0.25 ns every 12 points.
  localparam real SLOW_WIDTHS [4] = '{82.5, 1.12, 2.25, 3.7};
  localparam int  SLOW_PERIODS    = 4;

  task automatic test_slow_fabric();
    logic [31:0] commands [3] = '{TIMELOAD, SEGMENT, SNAPSHOT};
    int          falls = $rtoi(SLOW_PERIODS * hclk_period / PULSE_STEP);
    int          counts [3][2][OUTCOMES];
    int          tries [3][2];
    foreach (counts[c, l, o]) counts[c][l][o] = 0;
    foreach (tries[c, l]) tries[c][l] = 0;
    pulse_setup();

    for (int f = 0; f < falls; f++) begin
      outcome_t outcome;
      string    where;
      int       c = f % $size(commands);
      int       w = f / $size(commands) % $size(SLOW_WIDTHS);
      int       p = f / ($size(commands) * $size(SLOW_WIDTHS)) % PULSE_PHASES;
      pulse_try(commands[c], PULSE_PHASE0 + p * PULSE_STEP, 0, PULSE_STEP / 2.0 - hclk_period + f * PULSE_STEP,
                SLOW_WIDTHS[w], outcome, where);
      counts[c][w > 0][outcome]++;
      tries[c][w > 0]++;
    end

    foreach (commands[c]) begin
      $display("slow_fabric: hclk %0.1f ns, %s, rst_n low for %0.2f ns, %0d tries, %s", hclk_period,
               command_name(commands[c]), SLOW_WIDTHS[0], tries[c][0], outcome_counts(counts[c][0]));
      $display("slow_fabric: hclk %0.1f ns, %s, rst_n low for %0.2f to %0.2f ns, %0d tries, %s", hclk_period,
               command_name(commands[c]), SLOW_WIDTHS[1], SLOW_WIDTHS[$size(SLOW_WIDTHS) - 1], tries[c][1],
               outcome_counts(counts[c][1]));
    end
  endtask

  // ========================================================================
  // Wait states after a one-cycle hresetn
  // ========================================================================

  // Most wait states of the first access after a one-cycle hresetn, in
  // simulation without crossing delays
  localparam int  CUT_WRITE_WAITS   = 4;
  localparam int  CUT_COMMAND_WAITS = 13;
  // hresetn falls from 1.25 ns to eleven hclk periods after H0 of the cut
  // CLEAR, past the end of its handshake, in 2.5 ns steps
  localparam real CUT_STEP          = 2.5;
  localparam int  CUT_OFFSETS       = 88;
  localparam int  CUT_COUNTED       = 20;

  // Each point of the grid of phases and falls takes a staging write or a
  // COMMAND as the first access, in turn
  task automatic test_fabric_cut_waits();
    string names [2] = '{"staging write", "COMMAND"};
    int    limits [2] = '{CUT_WRITE_WAITS, CUT_COMMAND_WAITS};
    int    counts [2][CUT_COUNTED + 1];
    int    most [2] = '{-1, -1};
    string worst [2] = '{"", ""};
    foreach (counts[k, w]) counts[k][w] = 0;

    // A run with delays on the crossing wires gives its own limits
    void'($value$plusargs("cut_write_waits=%d", limits[0]));
    void'($value$plusargs("cut_command_waits=%d", limits[1]));

    for (int p = 0; p < PULSE_PHASES; p++)
      for (int o = 0; o < CUT_OFFSETS; o++) begin
        access_t cut, first;
        realtime h0, k1;
        int      kind   = (p + o) % 2;
        real     offset = CUT_STEP / 2.0 + o * CUT_STEP;
        string   where;
        @(posedge hclk);
        #1;
        pulse_phase(PULSE_PHASE0 + p * PULSE_STEP, h0, k1);
        where = $sformatf("%s first after hresetn falling %0.2f ns after H0 of a cut CLEAR, K1 at H0+%0.2f",
                          names[kind], offset, k1 - h0);
        fork
          command(CLEAR, cut);
          begin
            #(h0 + offset - $realtime);
            hresetn = 1'b0;
          end
        join
        if (!cut.cut) @(posedge hclk);
        #1;
        hresetn           = 1'b1;
        first_after_reset = 1;
        first_reset_name  = "hresetn";
        if (kind) access(1, ADDR_COMMAND, SNAPSHOT, first);
        else      access(1, ADDR_TLOAD, LOAD_VALUE[31:0], first);

        if (!first.done || first.error) begin
          violation($sformatf("%s: %s after %0d wait states, expected OKAY", where, response(first), first.waits));
        end else begin
          counts[kind][first.waits > CUT_COUNTED ? CUT_COUNTED : first.waits]++;
          if (first.waits > most[kind]) begin
            most[kind]  = first.waits;
            worst[kind] = where;
          end
          if (first.waits > limits[kind])
            violation($sformatf("%s: OKAY after %0d wait states, more than %0d", where, first.waits, limits[kind]));
        end
        settle();
      end

    foreach (names[k]) begin
      string spread = "";
      for (int w = 0; w < CUT_COUNTED; w++)
        if (counts[k][w] > 0) spread = $sformatf("%s, %0d: %0d", spread, w, counts[k][w]);
      if (counts[k][CUT_COUNTED] > 0)
        spread = $sformatf("%s, %0d or more: %0d", spread, CUT_COUNTED, counts[k][CUT_COUNTED]);
      $display("fabric_cut_waits: %s, wait states%s", names[k], spread);
      $display("fabric_cut_waits: %s, most %0d (limit %0d), first at %s", names[k], most[k], limits[k], worst[k]);
    end
  endtask

  // ========================================================================
  // rst_n skewed into the handshake
  // ========================================================================

  // u_cdc is forced to a copy of rst_clk_n delayed by RESET_SKEW on both
  // edges, as the layout delays it, so that the handshake can act at a clk
  // edge where the time base and the model are already in reset. Only
  // reset_skew and sample_pulse_skew apply the force. Verilator takes the
  // value of a force only when it executes, so it is repeated at every
  // change.
  // The names inside dut exist in the RTL's hierarchy but not in the
  // flattened design of the sign-off's mutant runs, so this is compiled
  // only with DTU_RESET_SKEW, which tests/handshake.mk defines.
`ifdef DTU_RESET_SKEW
  logic cdc_rst_n;
  bit   skew_forced = 0;

  always @(dut.rst_clk_n) cdc_rst_n <= #(RESET_SKEW) dut.rst_clk_n;

  always @(cdc_rst_n) if (skew_forced) force dut.u_cdc.rst_n = cdc_rst_n;
`endif

  task automatic skew_force(output bit forced);
`ifdef DTU_RESET_SKEW
    skew_forced = 1;
    force dut.u_cdc.rst_n = cdc_rst_n;
    forced = 1;
`else
    violation("built without DTU_RESET_SKEW, so u_cdc would take its reset with the time base");
    forced = 0;
`endif
  endtask

  // The COMMAND's address phase is taken at H0, an edge of the given phase.
  // Without crossing delays its request rises at H2 and it acts at A, the
  // third clk edge after H2, in the slot that the edge before A samples.
  // With reset set, rst_n falls offset ns after A and rises SKEW_RISE ns
  // after A.
  task automatic skew_command(input logic [31:0] bits, input int phase, input bit reset, input real offset,
                              output access_t a, output longint slot);
    realtime h2, action;
    longint  ahead;
    align(phase, 2);
    h2     = $realtime - 1.0 + 4.0 * hclk_period;
    ahead  = longint'($floor((h2 - clk_last) / CLK_PERIOD)) + 3;
    action = clk_last + ahead * CLK_PERIOD;
    slot   = clk_edges + ahead - 1 - slot0_edge;
    fork
      if (reset) begin
        #(action + offset - $realtime);
        sample_reset_fall();
        #(SKEW_RISE - offset);
        sample_reset_rise();
      end
      command(bits, a);
    join
  endtask

  // Once SRST reads 0: an epoch slot, then CLEAR and SNAPSHOT in one
  // COMMAND without reset, which must leave LOST clear and copy count(m)
  // and the epoch count exactly. It returns COUNT and EPOCH as read and
  // the epoch count.
  task automatic skew_reference(input int phase, input string where, output logic [47:0] count,
                                output logic [47:0] epoch, output logic [47:0] epoch_count);
    access_t     a;
    logic [31:0] status;
    longint      at, slot;
    at          = slot_now() + 3;
    epoch_slot  = at;
    epoch_count = 48'(8 * at);
    while (slot_now() <= at) @(posedge clk);
    epoch_slot = -1;

    skew_command(CLEAR | SNAPSHOT, phase, 0, 0.0, a, slot);
    read_48(ADDR_COUNT, count);
    read_48(ADDR_EPOCH, epoch);
    read(ADDR_STATUS, status);
    if (!answered(a, ALONE_WAITS, ALONE_WAITS, {where, ", CLEAR and SNAPSHOT after the reset"})) return;
    if (count != 48'(8 * slot) || epoch != epoch_count)
      violation($sformatf("%s: CLEAR and SNAPSHOT after the reset gave COUNT %s and EPOCH %s, expected %s (slot %0d) and %s (epoch slot %0d)",
                          where, hex48(count), hex48(epoch), hex48(48'(8 * slot)), slot, hex48(epoch_count), at));
    if (status[ST_LOST])
      violation($sformatf("%s: STATUS %h, LOST set after CLEAR and SNAPSHOT OKAY", where, status));
  endtask

  function automatic string skew_where(logic [31:0] bits, real offset, int phase);
    return $sformatf("%s, rst_n falling %0.3f ns after A, phase %0d", command_name(bits), offset, phase);
  endfunction

  // A command that rst_n meets before A must get ERROR. ERROR must come
  // with LOST and leave COUNT and EPOCH. OKAY must leave LOST clear, and an
  // OKAY SNAPSHOT must load count(m) and the epoch count. The CLEAR and
  // SNAPSHOT after each try find a TIMELOAD armed across the reset.
  task automatic test_reset_skew();
    logic [31:0] commands [3] = '{SNAPSHOT, SEGMENT, TIMELOAD};
    logic [31:0] status;
    logic [47:0] count, epoch, epoch_count;
    bit          forced;
    skew_force(forced);
    if (!forced) return;
    stage_far_segment();
    write(ADDR_TLOAD, LOAD_VALUE[31:0]);
    write(ADDR_TLOAD + 12'd4, {16'd0, LOAD_VALUE[47:32]});
    skew_reference(0, "before the first try", count, epoch, epoch_count);

    foreach (commands[c]) begin
      int  tries = 0, early_error = 0, early_okay = 0, late_error = 0, late_okay = 0, other = 0;
      real last_error = SKEW_FIRST, first_okay = -SKEW_FIRST;
      for (int step = 0; step < SKEW_STEPS; step++)
        for (int phase = 0; phase < PHASES; phase++) begin
          access_t     a;
          logic [47:0] now_count, now_epoch;
          longint      slot;
          real         offset = SKEW_FIRST + step * SKEW_STEP;
          string       where = skew_where(commands[c], offset, phase);
          tries++;
          skew_command(commands[c], phase, 1, offset, a, slot);
          wait_srst_clear(status);
          read_48(ADDR_COUNT, now_count);
          read_48(ADDR_EPOCH, now_epoch);

          if (!a.done) begin
            other++;
          end else if (a.error) begin
            if (offset < 0.0) early_error++;
            else              late_error++;
            if (offset > last_error) last_error = offset;
            if (!status[ST_LOST])
              violation($sformatf("%s: %s answered ERROR after %0d wait states without LOST (STATUS %h)",
                                  where, command_name(commands[c]), a.waits, status));
            if (now_count != count || now_epoch != epoch)
              violation($sformatf("%s: COUNT %s and EPOCH %s after %s ERROR, expected %s and %s unchanged",
                                  where, hex48(now_count), hex48(now_epoch), command_name(commands[c]),
                                  hex48(count), hex48(epoch)));
          end else begin
            if (offset < 0.0) early_okay++;
            else              late_okay++;
            if (offset < first_okay) first_okay = offset;
            if (offset < 0.0)
              violation($sformatf("%s: %s answered OKAY after %0d wait states, but the sample domain was in reset at A",
                                  where, command_name(commands[c]), a.waits));
            if (status[ST_LOST])
              violation($sformatf("%s: %s answered OKAY with LOST set (STATUS %h)",
                                  where, command_name(commands[c]), status));
            if (commands[c] == SNAPSHOT) begin
              if (now_count != 48'(8 * slot) || now_epoch != epoch_count)
                violation($sformatf("%s: SNAPSHOT answered OKAY with COUNT %s and EPOCH %s, expected %s (slot %0d) and %s",
                                    where, hex48(now_count), hex48(now_epoch), hex48(48'(8 * slot)), slot,
                                    hex48(epoch_count)));
            end else if (now_count != count || now_epoch != epoch) begin
              violation($sformatf("%s: COUNT %s and EPOCH %s after %s OKAY, expected %s and %s unchanged",
                                  where, hex48(now_count), hex48(now_epoch), command_name(commands[c]),
                                  hex48(count), hex48(epoch)));
            end
          end
          skew_reference(phase, where, count, epoch, epoch_count);
        end
      $display("reset_skew: %s %0d tries, rst_n before A: ERROR %0d, OKAY %0d; after A: ERROR %0d, OKAY %0d; other %0d",
               command_name(commands[c]), tries, early_error, early_okay, late_error, late_okay, other);
      $display("reset_skew: %s latest ERROR with rst_n %s ns after A, earliest OKAY %s ns after A",
               command_name(commands[c]),
               early_error + late_error > 0 ? $sformatf("%0.3f", last_error) : "none",
               early_okay + late_okay > 0 ? $sformatf("%0.3f", first_okay) : "none");
    end
  endtask

  // ========================================================================
  // Short rst_n pulses with the reset skew
  // ========================================================================

  // rst_n falls less than RESET_SKEW before a clk edge from K0 to K6, so
  // that u_cdc can still read rst_clk_n high at that edge while the time
  // base and the model are in reset. The first seven leads, 0.02 ns apart,
  // are where a pulse of 1.12 to 1.24 ns can end before the edge, and the
  // last four hold it across the edge. Every fall and rise lies on an odd
  // multiple of 5 ps, and no edge of either clock does.
  localparam int  SKEW_EDGE_FIRST  = 0;
  localparam int  SKEW_EDGES       = 7;
  localparam real SKEW_LEADS [11]  = '{1.245, 1.225, 1.205, 1.185, 1.165, 1.145, 1.125, 0.995, 0.745, 0.495, 0.245};
  localparam real SKEW_WIDTHS [5]  = '{1.12, 1.15, 1.18, 1.21, 1.24};
  localparam int  SKEW_GROUPS      = 3;

  // Falls before K0 to K2, before K3 (the action edge), and before K4 to K6
  function automatic int skew_group(int edge_index);
    return edge_index < 3 ? 0 : edge_index == 3 ? 1 : 2;
  endfunction

  // Every command meets every point of phase, edge and lead, and the
  // widths are taken in turn
  task automatic test_sample_pulse_skew();
    logic [31:0] commands [3] = '{SNAPSHOT, SEGMENT, TIMELOAD};
    string       groups [SKEW_GROUPS] = '{"K0 to K2", "K3", "K4 to K6"};
    int          counts [3][SKEW_GROUPS][OUTCOMES];
    int          tries [3][SKEW_GROUPS];
    bit          forced;
    foreach (counts[c, g, o]) counts[c][g][o] = 0;
    foreach (tries[c, g]) tries[c][g] = 0;
    skew_force(forced);
    if (!forced) return;
    pulse_setup();

    for (int p = 0; p < PULSE_PHASES; p++)
      for (int e = SKEW_EDGE_FIRST; e < SKEW_EDGE_FIRST + SKEW_EDGES; e++)
        foreach (SKEW_LEADS[l])
          foreach (commands[c]) begin
            outcome_t outcome;
            string    where;
            int       g = skew_group(e);
            real      width = SKEW_WIDTHS[(p + e + l + c) % $size(SKEW_WIDTHS)];
            pulse_try(commands[c], PULSE_PHASE0 + p * PULSE_STEP, 1, (e - 1) * CLK_PERIOD - SKEW_LEADS[l], width,
                      outcome, where);
            counts[c][g][outcome]++;
            tries[c][g]++;
          end

    foreach (commands[c])
      foreach (groups[g])
        $display("sample_pulse_skew: %s, rst_n falling less than %0.2f ns before %s, %0d tries, %s",
                 command_name(commands[c]), RESET_SKEW, groups[g], tries[c][g], outcome_counts(counts[c][g]));
  endtask

  // ========================================================================
  // Run
  // ========================================================================

  task automatic finish();
    $display("%s: %0d first accesses after a reset, %0d taken in their first cycle", test,
             first_checked, first_taken);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%s: %0d violations", test, failures);
      $display("BENCH FAIL %s: %0d violations", test, failures);
    end
    $finish;
  endtask

  initial begin
    #(RUN_LIMIT);
    violation($sformatf("run not finished after %0.0f ns", RUN_LIMIT));
    finish();
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "";
    if (hclk_period < HCLK_RATED) begin
      violation($sformatf("hclk period %0.1f ns, shorter than the rated 20 ns", hclk_period));
      finish();
    end
    if (hclk_period != HCLK_RATED && test != "slow_fabric") begin
      violation($sformatf("hclk period %0.1f ns, where this test is written for 20 ns", hclk_period));
      finish();
    end
    power_up();
    case (test)
      "fabric_snapshot":     test_fabric_snapshot();
      "fabric_segment":      test_fabric_segment();
      "fabric_cut_snapshot": test_fabric_cut_snapshot();
      "sample_timeload":     test_sample_timeload();
      "sample_segment":      test_sample_segment();
      "command_waits":       test_command_waits();
      "fabric_request_edge": test_fabric_request_edge();
      "reset_skew":          test_reset_skew();
      "sample_pulse":        test_sample_pulse();
      "sample_pulse_skew":   test_sample_pulse_skew();
      "slow_fabric":         test_slow_fabric();
      "fabric_cut_waits":    test_fabric_cut_waits();
      default:               violation($sformatf("unknown test '%s'", test));
    endcase
    finish();
  end

endmodule
