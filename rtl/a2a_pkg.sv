// ============================================================================
// a2a_pkg.sv : sizes and message formats of Dobelet-A2A
// ============================================================================

`ifndef A2A_BANKS
`define A2A_BANKS 4
`endif

package a2a_pkg;

  // Sizes
  localparam int BANKS      = `A2A_BANKS;
  localparam int SOURCES    = 4;
  localparam int PORTS      = 4;
  localparam int DESTS      = 16;
  localparam int ROWS       = 256;
  localparam int FLIT_W     = 128;
  localparam int CAPACITY   = BANKS * ROWS;
  localparam int SLOT_W     = $clog2(CAPACITY);
  localparam int CNT_W      = $clog2(CAPACITY + 1);
  localparam int NUM_BANKS  = SOURCES * BANKS;
  localparam int NUM_MACROS = 2 * NUM_BANKS;
  localparam int ROW_W      = 8;
  localparam int BANK_W     = $clog2(BANKS);
  localparam int TOTAL_W    = 13;

  // Egress credits
  localparam int CREDITS    = 16;
  localparam int CREDIT_W   = 5;

  // Scan chains per level
  localparam int SCAN_TOP    = 8;
  localparam int SCAN_BUCKET = 8;
  localparam int SCAN_SWITCH = 16;
  localparam int SCAN_ALL    = SCAN_TOP + SOURCES * SCAN_BUCKET + SCAN_SWITCH;

  // Error pulses of a bucket
  localparam int ERR_CAP   = 0;
  localparam int ERR_FULL  = 1;
  localparam int ERR_SHORT = 2;
  localparam int ERR_NOHDR = 3;

  // Count ring message fields
  localparam int MSG_DEST_LSB  = 60;
  localparam int MSG_SRC_LSB   = 56;
  localparam int MSG_LAYER     = 55;
  localparam int MSG_TOTAL_LSB = 39;
  localparam int MSG_OFF1_LSB  = 26;
  localparam int MSG_OFF2_LSB  = 13;
  localparam int MSG_OFF3_LSB  = 0;

endpackage
