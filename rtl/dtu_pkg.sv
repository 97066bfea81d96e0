// ===========================================================================
// dtu_pkg.sv: sizes and constants of the delay tracking unit
// ===========================================================================

package dtu_pkg;

  // Interpolator size
  localparam int TAPS = 8;

  // Lanes and words
  localparam int LANES      = 8;
  localparam int WORD_BITS  = 16;
  localparam int OUT_BITS   = 64;
  localparam int SLOT_BITS  = 16;
  localparam int BANKS      = 4;

  // Delay buffer: eight 1 KB SRAMs as four bank pairs of 16-bit words, or
  // four 2 KB SRAMs of 32-bit words (DTU specification, section 17)
`ifdef DTU_SRAM_2K
  localparam int ROW_BITS   = 9;
  localparam int BANK_BITS  = 32;
  localparam int ROT_BITS   = 3;
`else
  localparam int ROW_BITS   = 10;
  localparam int BANK_BITS  = 16;
  localparam int ROT_BITS   = 2;
`endif

  // Model term widths: visible and kept
  localparam int TERM_BITS  = 48;
  localparam int P_KEEP     = 55;
  localparam int D1_KEEP    = 64;
  localparam int D2_KEEP    = 76;
  localparam int G1_KEEP    = 72;
  localparam int G2_KEEP    = 72;

  // Lane values
  localparam int DELAY_BITS = 20;
  localparam int OFF_BITS   = 5;
  localparam int FRAC_BITS  = 4;
  localparam int NCO_BITS   = 8;
  localparam int DW_BITS    = 14;

  // Guard bounds in samples
  localparam int D_MIN = 88;
  localparam int D_MAX = 32680;

  // Stretch list
  localparam int STRETCHES   = 4;
  localparam int STRETCH_AGE = 16384;

  // Register offsets
  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_STATUS  = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_SET     = 12'h010;
  localparam logic [11:0] REG_SWITCH  = 12'h050;
  localparam logic [11:0] REG_TLOAD   = 12'h058;
  localparam logic [11:0] REG_COUNT   = 12'h060;
  localparam logic [11:0] REG_EPOCH   = 12'h068;
  localparam int          REVISION    = 0;
  localparam logic [31:0] ID_VALUE    = 32'h4454_0000 + 256 * REVISION + TAPS;

  // Command bits
  localparam int CMD_SEGMENT  = 0;
  localparam int CMD_CANCEL   = 1;
  localparam int CMD_TIMELOAD = 2;
  localparam int CMD_SNAPSHOT = 3;
  localparam int CMD_CLEAR    = 4;
  localparam int CMD_BITS     = 5;

  // Status bits
  localparam int ST_PENDING = 0;
  localparam int ST_GUARD   = 1;
  localparam int ST_LATE    = 2;
  localparam int ST_LOST    = 3;
  localparam int ST_SRST    = 4;

endpackage
