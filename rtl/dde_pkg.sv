// Trochus-DDE package

package dde_pkg;

  // Sizes
  localparam int WAYS_DEFAULT = 16;
  localparam int SLOTS = 16;
  localparam int BEATS = 128;
  localparam int BUF_ROWS = 512;

  // Latencies in cycles, measured at the verify partition's ports
  localparam int IDX_LATENCY = 10;
  localparam int BUF_LATENCY = 7;

  // Cycles from an insert or touch to the next operation on the same bank
  localparam int IDX_RMW_GAP = 8;

  // Index operations
  localparam logic [1:0] OP_PROBE = 2'd0;
  localparam logic [1:0] OP_INSERT = 2'd1;
  localparam logic [1:0] OP_TOUCH = 2'd2;

  // Bit positions in the descriptor and result flags
  localparam int FLAG_DUPLICATE = 0;
  localparam int FLAG_SHORT = 1;
  localparam int FLAG_OVERLONG = 2;
  localparam int FLAG_MISMATCH = 3;
  localparam int FLAG_READ_ERROR = 4;
  localparam int FLAG_REPROBED = 5;

endpackage
