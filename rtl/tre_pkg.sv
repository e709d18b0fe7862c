package tre_pkg;

  // result-ring depth, allowed from 12 to 24
  localparam int WINDOW_DEPTH = 15;

  // data path sizes
  localparam int WORD_WIDTH = 32;
  localparam int BLOCK_ROWS = 32;
  localparam int CAPTURE_DEPTH = 8;
  localparam int CAPTURE_CODE = 24;
  localparam int ENTRIES = WINDOW_DEPTH + CAPTURE_DEPTH;
  localparam int QUEUE_DEPTH = 6;
  localparam int EGRESS_FIFO_DEPTH = 3;
  localparam int ERRORS = 4;

  // bundle layout
  localparam int SLOTS = 4;
  localparam int OPERANDS = 4;
  localparam int READS = SLOTS * OPERANDS;
  localparam int SLOT_WIDTH = 40;
  localparam int BUNDLE_WIDTH = SLOTS * SLOT_WIDTH;

  // fields within a slot
  localparam int TT_LSB = 0;
  localparam int TT_WIDTH = 16;
  localparam int SRC_LSB = 16;
  localparam int SRC_WIDTH = 5;
  localparam int VALID_BIT = 36;
  localparam int EMIT_BIT = 37;
  localparam int LOAD_BIT = 38;
  localparam int LAST_BIT = 39;

  // program error numbers
  localparam int ERROR_OPERAND = 0;
  localparam int ERROR_EMIT = 1;
  localparam int ERROR_RESERVED = 2;
  localparam int ERROR_BOUNDARY = 3;

endpackage
