// ===========================================================================
// dtu_ahb.sv: AHB-Lite slave and register file
// ===========================================================================

module dtu_ahb
  import dtu_pkg::*;
(
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   scan_en,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [2:0]             hburst,
  input  logic [3:0]             hprot,
  input  logic                   hmastlock,
  input  logic                   hready,
  input  logic [31:0]            hwdata,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [8*TERM_BITS-1:0] stage_set,
  output logic [TERM_BITS-1:0]   stage_switch,
  output logic [TERM_BITS-1:0]   stage_tload,
  output logic                   cmd_start,
  output logic [CMD_BITS-1:0]    cmd_bits,
  input  logic                   cmd_done,
  input  logic                   cmd_ok,
  input  logic                   cmd_aborted,
  input  logic                   hs_busy,
  input  logic                   st_pending,
  input  logic                   st_guard,
  input  logic                   st_late,
  input  logic                   st_srst,
  input  logic [TERM_BITS-1:0]   snap_count,
  input  logic [TERM_BITS-1:0]   snap_epoch
);

  // --------------------------------------------------------------------------
  // Register words
  // --------------------------------------------------------------------------

  localparam int WORD_INDEX_BITS = 10;
  localparam int READ_INDEX_BITS = 5;

  typedef logic [READ_INDEX_BITS-1:0] read_index_t;
  typedef logic [WORD_INDEX_BITS-1:0] word_t;

  localparam word_t ID_WORD      = REG_ID[11:2];
  localparam word_t STATUS_WORD  = REG_STATUS[11:2];
  localparam word_t COMMAND_WORD = REG_COMMAND[11:2];
  localparam word_t STAGE_WORD   = REG_SET[11:2];
  localparam word_t COUNT_WORD   = REG_COUNT[11:2];
  localparam word_t EPOCH_WORD   = REG_EPOCH[11:2];
  localparam word_t COUNT_HIGH   = COUNT_WORD + word_t'(1);
  localparam word_t EPOCH_HIGH   = EPOCH_WORD + word_t'(1);

  // Eight set terms, SWITCH and TLOAD, each as LO and HI
  localparam int    STAGE_REGS  = 10;
  localparam int    STAGE_WORDS = 2 * STAGE_REGS;
  localparam word_t STAGE_END   = STAGE_WORD + word_t'(STAGE_WORDS);

  localparam logic [2:0] SIZE_WORD = 3'b010;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic                       take;
  word_t                      word;
  logic                       is_command;
  logic                       is_stage;
  logic                       readable;
  logic                       writable;
  logic                       refused;
  logic [STAGE_WORDS-1:0]     stage_select;

  assign take       = hsel & hready & htrans[1];
  assign word       = haddr[11:2];
  assign is_command = word == COMMAND_WORD;
  assign is_stage   = word >= STAGE_WORD && word < STAGE_END;
  assign readable   = word <= COMMAND_WORD || is_stage || (word >= COUNT_WORD && word <= EPOCH_HIGH);
  assign writable   = is_command || is_stage;
  assign refused    = hsize != SIZE_WORD || haddr[1:0] != 2'b00 || (hwrite ? !writable : !readable);

  for (genvar w = 0; w < STAGE_WORDS; w++) begin : g_select
    assign stage_select[w] = word == STAGE_WORD + word_t'(w);
  end

  // Ignored transfer attributes
  logic unused_attributes;
  assign unused_attributes = ^{hburst, hprot, hmastlock, htrans[0]};

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    AS_READY,
    AS_ERROR,
    AS_ERROR_END,
    AS_COMMAND,
    AS_COMMAND_WAIT
  } as_state_t;

  as_state_t                  state;
  as_state_t                  state_next;
  logic                       ready;
  logic [STAGE_WORDS-1:0]     write_select_q;
  logic                       read_q;
  read_index_t                read_word_q;
  logic                       clear_q;
  logic                       lost;
  logic                       command_bad;
  logic                       command_empty;
  logic                       stall;

  // A staging write waits while a request that hresetn cut is still high,
  // because the sample domain may copy the staging registers until it
  // acknowledges. Otherwise the bus is held for the whole command.
  assign stall = (|write_select_q) && hs_busy;

  // Cycles that end a data phase, or have none, take a new address phase
  assign ready = (state == AS_READY || state == AS_ERROR_END) && !stall;

  // Command word checks
  assign command_bad   = (|hwdata[31:CMD_BITS]) | (hwdata[CMD_SEGMENT] & hwdata[CMD_CANCEL]);
  assign command_empty = hwdata[CMD_BITS-1:0] == '0;
  assign cmd_start     = state == AS_COMMAND && !command_bad && !command_empty && !st_srst;
  assign cmd_bits      = hwdata[CMD_BITS-1:0];

  always_comb begin
    state_next = state;
    case (state)
      AS_READY, AS_ERROR_END: begin
        if (!take) begin
          state_next = AS_READY;
        end else if (refused) begin
          state_next = AS_ERROR;
        end else if (hwrite && is_command) begin
          state_next = AS_COMMAND;
        end else begin
          state_next = AS_READY;
        end
      end
      AS_ERROR: begin
        state_next = AS_ERROR_END;
      end
      AS_COMMAND: begin
        if (command_bad || (!command_empty && st_srst)) begin
          state_next = AS_ERROR;
        end else if (command_empty) begin
          state_next = AS_READY;
        end else begin
          state_next = AS_COMMAND_WAIT;
        end
      end
      AS_COMMAND_WAIT: begin
        if (cmd_done && cmd_ok) begin
          state_next = AS_READY;
        end else if (cmd_done) begin
          state_next = AS_ERROR;
        end
      end
      default: begin
        state_next = AS_READY;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state          <= AS_READY;
      write_select_q <= '0;
      read_q         <= 1'b0;
      read_word_q    <= '0;
      clear_q        <= 1'b0;
      lost           <= 1'b0;
    end else begin
      state <= state_next;

      if (ready) begin
        write_select_q <= (take && !refused && hwrite) ? stage_select : '0;
        read_q         <= take && !refused && !hwrite;
        read_word_q    <= word[READ_INDEX_BITS-1:0];
      end

      if (cmd_start) begin
        clear_q <= hwdata[CMD_CLEAR];
      end

      // LOST
      if (cmd_aborted) begin
        lost <= 1'b1;
      end else if (cmd_done && cmd_ok && clear_q) begin
        lost <= 1'b0;
      end
    end
  end

  assign hreadyout = ready;
  assign hresp     = state == AS_ERROR || state == AS_ERROR_END;

  // --------------------------------------------------------------------------
  // Staging registers
  // --------------------------------------------------------------------------

  // These have no reset, because the sample domain may be reading them
  // across a fabric reset.
  logic [STAGE_REGS*TERM_BITS-1:0] stage_all;

  for (genvar r = 0; r < STAGE_REGS; r++) begin : g_stage
    logic        lo_clk;
    logic        hi_clk;
    logic [31:0] lo_q;
    logic [15:0] hi_q;

    dtu_clock_gate u_lo_gate (
      .clk     (hclk),
      .enable  (write_select_q[2*r] & ~hs_busy),
      .scan_en (scan_en),
      .gclk    (lo_clk)
    );

    dtu_clock_gate u_hi_gate (
      .clk     (hclk),
      .enable  (write_select_q[2*r+1] & ~hs_busy),
      .scan_en (scan_en),
      .gclk    (hi_clk)
    );

    always_ff @(posedge lo_clk) begin
      lo_q <= hwdata;
    end

    always_ff @(posedge hi_clk) begin
      hi_q <= hwdata[15:0];
    end

    assign stage_all[r*TERM_BITS +: TERM_BITS] = {hi_q, lo_q};
  end

  assign stage_set    = stage_all[0 +: 8*TERM_BITS];
  assign stage_switch = stage_all[8*TERM_BITS +: TERM_BITS];
  assign stage_tload  = stage_all[9*TERM_BITS +: TERM_BITS];

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  read_index_t                stage_offset;
  logic [TERM_BITS-1:0]       stage_read;
  logic [31:0]                status;

  assign stage_offset = read_word_q - read_index_t'(STAGE_WORD);

  always_comb begin
    stage_read = '0;
    for (int r = 0; r < STAGE_REGS; r++) begin
      if (stage_offset[READ_INDEX_BITS-1:1] == 4'(r)) begin
        stage_read = stage_all[r*TERM_BITS +: TERM_BITS];
      end
    end
  end

  always_comb begin
    status             = '0;
    status[ST_PENDING] = st_pending;
    status[ST_GUARD]   = st_guard;
    status[ST_LATE]    = st_late;
    status[ST_LOST]    = lost;
    status[ST_SRST]    = st_srst;
  end

  // The revision field comes from tie cells, so that a later stepping can
  // change it in metal alone
  logic [31:0] id_word;
  logic [7:0]  revision;

  for (genvar i = 0; i < 8; i++) begin : g_revision
    dtu_tie #(
      .VALUE (ID_VALUE[8 + i])
    ) u_tie (
      .q (revision[i])
    );
  end

  assign id_word = {ID_VALUE[31:16], revision, ID_VALUE[7:0]};

  always_comb begin
    hrdata = '0;
    if (read_q) begin
      case (read_word_q)
        read_index_t'(ID_WORD):        hrdata = id_word;
        read_index_t'(STATUS_WORD):    hrdata = status;
        read_index_t'(COUNT_WORD):     hrdata = snap_count[31:0];
        read_index_t'(COUNT_HIGH):     hrdata = 32'(snap_count[TERM_BITS-1:32]);
        read_index_t'(EPOCH_WORD):     hrdata = snap_epoch[31:0];
        read_index_t'(EPOCH_HIGH):     hrdata = 32'(snap_epoch[TERM_BITS-1:32]);
        default: begin
          if (read_word_q >= read_index_t'(STAGE_WORD) && read_word_q < read_index_t'(STAGE_END)) begin
            hrdata = stage_offset[0] ? 32'(stage_read[TERM_BITS-1:32]) : stage_read[31:0];
          end
        end
      endcase
    end
  end

endmodule
