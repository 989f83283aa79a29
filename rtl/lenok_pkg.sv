// =================================================================
// lenok_pkg.sv  message fields and sizes of the slice
// =================================================================

package lenok_pkg;

  // Sizes
  localparam int NUM_BANKS      = 8;
  localparam int NUM_L2         = 16;
  localparam int LINE_BITS      = 38;
  localparam int VERSION_BITS   = 12;
  localparam int TXN_BITS       = 8;
  localparam int TAG_BITS       = 21;
  localparam int SET_BITS       = 8;
  localparam int ENTRY_BITS     = 5;
  localparam int REQ_BITS       = 64;
  localparam int RSP_BITS       = 96;
  localparam int BEAT_BITS      = 256;
  localparam int MASK_BITS      = 32;

  // Credits across the bank boundary
  localparam int REQ_QUEUE_DEPTH   = 8;
  localparam int RSP_FIFO_DEPTH    = 2;
  localparam int PULL_FIFO_DEPTH   = 5;
  localparam int REPLY_FIFO_DEPTH  = 2;

  // Request codes
  localparam logic [1:0] OP_ACQUIRE = 2'd0;
  localparam logic [1:0] OP_RELEASE = 2'd1;
  localparam logic [1:0] OP_READ    = 2'd2;
  localparam logic [1:0] OP_CLEAN   = 2'd3;

  // Response codes
  localparam logic [3:0] RSP_ACQ_CURRENT = 4'd0;
  localparam logic [3:0] RSP_ACQ_STALE   = 4'd1;
  localparam logic [3:0] RSP_REL_ACK     = 4'd2;
  localparam logic [3:0] RSP_READ_MEMORY = 4'd3;
  localparam logic [3:0] RSP_FORWARD     = 4'd4;
  localparam logic [3:0] RSP_PULL        = 4'd5;
  localparam logic [3:0] RSP_RECALL      = 4'd6;
  localparam logic [3:0] RSP_RETRY       = 4'd7;
  localparam logic [3:0] RSP_CLEAN_ACK   = 4'd8;

  // Request fields
  localparam int REQ_OP_LSB    = 0;
  localparam int REQ_SRC_LSB   = 2;
  localparam int REQ_TXN_LSB   = 6;
  localparam int REQ_LINE_LSB  = 14;
  localparam int REQ_SEEN_LSB  = 52;

  // Response fields
  localparam int RSP_OP_LSB      = 0;
  localparam int RSP_DEST_LSB    = 4;
  localparam int RSP_REQ_LSB     = 8;
  localparam int RSP_TXN_LSB     = 12;
  localparam int RSP_LINE_LSB    = 20;
  localparam int RSP_VERSION_LSB = 58;
  localparam int RSP_OWNERS_LSB  = 70;
  localparam int RSP_TAG_LSB     = 86;
  localparam int RSP_FLAG_A_BIT  = 94;
  localparam int RSP_FLAG_B_BIT  = 95;

  // Line address fields
  localparam int LINE_BANK_LSB = 6;
  localparam int LINE_SET_LSB  = 9;
  localparam int LINE_TAG_LSB  = 17;

endpackage
